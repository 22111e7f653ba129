# ==============================================================================
# check_structure.tcl
# Clamps on VDD_SW crossings and cell supplies
# ==============================================================================

set lib_file  $::env(CELL_LIB)
set faults    0
set reported  [dict create]

proc fault {kind text} {
  global faults reported
  incr faults
  dict incr reported $kind
  if {[dict get $reported $kind] <= 10} {
    puts "FAIL  $text"
  }
}

# ------------------------------------------------------------------------------
# Clamp values by crossing
# ------------------------------------------------------------------------------

set clamp_value {
  u_iso_echo         0
  u_iso_residual     0
  u_iso_window_ready 0
  u_iso_node         0
  u_iso_scan         0
}
set iso_port pwr_iso_en

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

# Output pin functions of every cell, as Tcl expressions over v(PIN)
proc read_functions {path} {
  set functions [dict create]
  set file [open $path r]
  set cell ""
  set pin  ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$cell ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> text]} {
      set text [string map {* " && " + " || " ^ " ^ "} $text]
      regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
      dict set functions $cell $pin $text
    }
  }
  close $file
  return $functions
}

proc to_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc evaluate {expression values} {
  array set v $values
  return [expr [subst -nocommands $expression]]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_db $::env(IN_DB)
set block     [ord::get_db_block]
set functions [read_functions $lib_file]

set group  [$block findGroup VDD_SW]
set region [$block findRegion VDD_SW]
if {$group eq "NULL" || $region eq "NULL"} {
  puts "FAIL  no VDD_SW group or region in $::env(IN_DB)"
  exit 1
}
set region_box [lindex [$region getBoundaries] 0]

# The canceller's SRAMs stand fixed in the region outside the group, so they
# join the switched set by name. Buffers that repair adds join the group
# under their own names, and the crossing check catches one that drives VDD
# logic.
set switched [dict create]
set added    0
foreach inst [$group getInsts] {
  dict set switched [$inst getName] 1
  if {![string match u_canceller.* [$inst getName]]} {
    incr added
    if {$added <= 3} {
      puts "NOTE  [$inst getName] ([[$inst getMaster] getName]) is in the VDD_SW group outside u_canceller"
    }
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_canceller.* $name] && ![dict exists $switched $name]} {
    if {[$inst isBlock]} {
      dict set switched $name 1
      incr macro_count
    } else {
      fault group "$name belongs to u_canceller but not to the VDD_SW group"
    }
  }
}
puts [format "%-40s %8d" "VDD_SW cells (group)" [llength [$group getInsts]]]
puts [format "%-40s %8d" "VDD_SW cells outside u_canceller" $added]
puts [format "%-40s %8d" "VDD_SW SRAMs (by name)" $macro_count]

proc is_switched {inst} {
  global switched
  return [dict exists $switched [$inst getName]]
}

proc is_clamp {inst} {
  return [string match u_iso_* [$inst getName]]
}

proc signal_pins {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set io [$mterm getIoType]
    if {($direction eq "out" && $io in {OUTPUT INOUT}) || ($direction eq "in" && $io in {INPUT INOUT})} {
      lappend found $iterm
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Crossings out of VDD_SW
# ------------------------------------------------------------------------------

set crossing_nets 0
set clamped_nets  0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [signal_pins $net out]
  set from_switched 0
  foreach iterm $drivers {
    if {[is_switched [$iterm getInst]]} {
      set from_switched 1
    }
  }
  if {!$from_switched} {
    continue
  }
  set outside {}
  foreach iterm [signal_pins $net in] {
    if {![is_switched [$iterm getInst]]} {
      lappend outside $iterm
    }
  }
  set ports [$net getBTerms]
  if {[llength $outside] == 0 && [llength $ports] == 0} {
    continue
  }
  incr crossing_nets
  foreach bterm $ports {
    fault port "net [$net getName] from VDD_SW reaches port [$bterm getName] without a clamp"
  }
  set bypassed 0
  foreach iterm $outside {
    if {![is_clamp [$iterm getInst]]} {
      set bypassed 1
      fault bypass "net [$net getName] from VDD_SW reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] without a clamp"
    }
  }
  if {!$bypassed && [llength $ports] == 0} {
    incr clamped_nets
  }
}
puts [format "%-40s %8d" "nets leaving VDD_SW" $crossing_nets]
puts [format "%-40s %8d" "nets leaving only through clamps" $clamped_nets]

# ------------------------------------------------------------------------------
# Clamp cells
# ------------------------------------------------------------------------------

# Follows a pin back through buffers and inverters to a port, giving the port
# name and the number of inversions on the way.
proc trace_control {net} {
  global functions
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [list [[lindex $ports 0] getName] $inversions]
    }
    set drivers [signal_pins $net out]
    if {[llength $drivers] != 1} {
      return [list "" $inversions]
    }
    set inst   [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set pin    [[[lindex $drivers 0] getMTerm] getName]
    if {[is_switched $inst] || ![dict exists $functions $master $pin]} {
      return [list "" $inversions]
    }
    set function [dict get $functions $master $pin]
    set inputs   [signal_pins_of $inst in]
    if {[llength $inputs] != 1} {
      return [list "" $inversions]
    }
    set input_pin [[[lindex $inputs 0] getMTerm] getName]
    set low  [evaluate $function [list $input_pin 0]]
    set high [evaluate $function [list $input_pin 1]]
    if {$low == $high} {
      return [list "" $inversions]
    }
    incr inversions $low
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
  }
  return [list "" $inversions]
}

proc signal_pins_of {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set io [$mterm getIoType]
    if {($direction eq "out" && $io eq "OUTPUT") || ($direction eq "in" && $io eq "INPUT")} {
      lappend found $iterm
    }
  }
  return $found
}

# Every combination of values for a list of pins
proc combinations {pins} {
  set result [list {}]
  foreach pin $pins {
    set next {}
    foreach values $result {
      lappend next [concat $values [list $pin 0]] [concat $values [list $pin 1]]
    }
    set result $next
  }
  return $result
}

set clamp_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_clamp $inst]} {
    continue
  }
  incr clamp_count
  set family [lindex [split $name .] 0]
  if {![dict exists $clamp_value $family]} {
    fault clamp "$name belongs to no crossing of the clamp table"
    continue
  }
  set want [dict get $clamp_value $family]
  if {[is_switched $inst]} {
    fault clamp "$name sits in VDD_SW, not on VDD"
  }
  set master  [[$inst getMaster] getName]
  set outputs [signal_pins_of $inst out]
  if {[llength $outputs] != 1 || ![dict exists $functions $master [[[lindex $outputs 0] getMTerm] getName]]} {
    fault clamp "$name ($master) has no single output with a Liberty function"
    continue
  }
  set function [dict get $functions $master [[[lindex $outputs 0] getMTerm] getName]]

  # Sort the inputs into the isolation control, the canceller's signal and others
  set control  {}
  set data     {}
  set others   {}
  foreach iterm [signal_pins_of $inst in] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault clamp "$name/$pin is unconnected"
      continue
    }
    set source [trace_control $net]
    set from_switched 0
    foreach driver [signal_pins $net out] {
      if {[is_switched [$driver getInst]]} {
        set from_switched 1
      }
    }
    if {[lindex $source 0] eq $iso_port} {
      lappend control $pin [lindex $source 1]
    } elseif {$from_switched} {
      lappend data $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $control] != 2} {
    fault enable "$name ($master) is not enabled by $iso_port through buffers alone"
    continue
  }
  # Until the chains are stitched the canceller's scan outputs are tied off on
  # VDD, so a clamp may see no VDD_SW input. It is noted, and its function is
  # still checked on the tied input.
  if {[llength $data] == 0 && [llength $others] == 1} {
    puts "NOTE  $name ($master) clamps [[[$inst findITerm [lindex $others 0]] getNet] getName], which is not driven from VDD_SW"
    set data   $others
    set others {}
  }
  if {[llength $data] != 1} {
    fault clamp "$name ($master) has [llength $data] inputs from VDD_SW, not 1"
    continue
  }
  lassign $control control_pin inversions
  set active [expr {$inversions % 2 == 0 ? 1 : 0}]

  # Isolated: the clamp value whatever the canceller and other inputs do
  foreach values [combinations [concat $data $others]] {
    set out [evaluate $function [concat [list $control_pin $active] $values]]
    if {$out != $want} {
      fault value "$name ($master) gives $out, not $want, with $iso_port high ($values)"
      break
    }
  }

  # Not isolated: the canceller's signal passes unchanged
  foreach values [combinations $others] {
    foreach level {0 1} {
      set out [evaluate $function [concat [list $control_pin [expr {1 - $active}] [lindex $data 0] $level] $values]]
      if {$out != $level} {
        fault value "$name ($master) does not pass its input with $iso_port low"
        break
      }
    }
  }
}
puts [format "%-40s %8d" "clamp cells" $clamp_count]
if {$clamp_count == 0} {
  fault clamp "no clamp cells u_iso_* in the design"
}

# ------------------------------------------------------------------------------
# Supplies and placement
# ------------------------------------------------------------------------------

set checked 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set want   [expr {[is_switched $inst] ? "VDD_SW" : "VDD"}]
  # A fill cell holds no logic and takes the supply of the band it stands in.
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$inst isPlaced]} {
    set fill_box [$inst getBBox]
    set want [expr {[$fill_box yMin] >= [$region_box yMin] ? "VDD_SW" : "VDD"}]
  }
  set powers 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net  [$iterm getNet]
    set pin  [[$iterm getMTerm] getName]
    set goal [expr {$type eq "POWER" ? $want : "VSS"}]
    if {$net eq "NULL"} {
      fault supply "$name/$pin is on no supply net"
    } elseif {[$net getName] ne $goal} {
      fault supply "$name/$pin is on [$net getName], not $goal"
    }
    if {$type eq "POWER"} {
      incr powers
    }
  }
  if {$powers == 0} {
    fault supply "$name ([[$inst getMaster] getName]) has no power pin"
  }
  if {![$inst isPlaced]} {
    fault place "$name is not placed"
    continue
  }
  set box     [$inst getBBox]
  set inside  [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
    && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
  set overlap [expr {[$box xMax] > [$region_box xMin] && [$box xMin] < [$region_box xMax]
    && [$box yMax] > [$region_box yMin] && [$box yMin] < [$region_box yMax]}]
  if {$want eq "VDD_SW" && !$inside} {
    set outside [expr {max([$region_box xMin] - [$box xMin], [$box xMax] - [$region_box xMax],
      [$region_box yMin] - [$box yMin], [$box yMax] - [$region_box yMax])}]
    fault place [format "%s is on VDD_SW but reaches %.2f um out of the region" $name [to_microns $outside]]
  } elseif {$want eq "VDD" && $overlap} {
    set above [expr {[$box yMax] - [$region_box yMin]}]
    fault place [format "%s is on VDD but reaches %.2f um into the region" $name [to_microns $above]]
  }
  incr checked
}
puts [format "%-40s %8d" "instances checked for supply and place" $checked]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

dict for {kind count} $reported {
  puts [format "%-40s %8d" "violations: $kind" $count]
}
if {$faults > 0} {
  puts "STRUCTURE FAIL ($faults violations)"
  exit 1
}
puts "STRUCTURE PASS"
exit 0
