# ==============================================================================
# scan.tcl
# Scan flip-flops in place of the functional ones
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net in the netlist"
}

# Functional flip-flop and its scan equivalent with the same pins besides SCD and SCE
set scan_master {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Each scan input holds the flip-flop's own output until the chains are
# stitched, so shift leaves every register unchanged.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_master $master_name]} {
    if {[string match sg13g2_*df* $master_name] || [string match {sg13g2_dl[hl]*} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name     [$inst getName]
  set nets     {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master_name]] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

if {[llength $kept] > 0} {
  error "sequential cells without a scan equivalent:\n[join $kept \n]"
}
puts "Scan flip-flops swapped in: $swapped"

write_checkpoint scan
