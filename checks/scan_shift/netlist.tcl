# ============================================================================
# netlist.tcl
# Netlists and bench tables for the scan shift check
# ============================================================================

read_db $::env(CHAINS_DB)

set block [ord::get_db_block]
set work  $::env(WORK_DIR)

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\[string map {\\\[ \[ \\\] \]} $name] "
}

write_verilog $work/netlist.v

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set chains {}
set table [open $::env(CHAINS_TXT) r]
set order [open $work/chain_order.vh w]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line] chain group position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "chain $chain: no instance $name"
  }
  puts $order "check_flop($chain, $position, dut.[verilog_name $name].Q);"
  dict lappend chains $chain $inst
}
close $table
close $order

# ----------------------------------------------------------------------------
# Canceller outputs
# ----------------------------------------------------------------------------

# Every output of a VDD_SW cell that has a load off the group goes unknown.
set group  [$block findGroup VDD_SW]
set forces [open $work/canceller_outputs.vh w]
set count  0
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set crossing [expr {[llength [$net getBTerms]] > 0}]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
        set crossing 1
      }
    }
    if {$crossing} {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $pin]} {
        error "cannot force pin $pin of [$inst getName]"
      }
      puts $forces "force dut.[verilog_name [$inst getName]].$pin = 1'bx;"
      incr count
    }
  }
}
close $forces
puts "Canceller outputs forced unknown: $count"

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------

# The middle flop of chain 5 loses its scan input.
set chain    [dict get $chains 5]
set broken   [lindex $chain [expr {[llength $chain] / 2}]]
[$broken findITerm SCD] disconnect
puts "Faulty copy: SCD of [$broken getName] left open"
write_verilog $work/netlist_faulty.v
