# ==============================================================================
# floorplan_table.tcl
# Outline, region, macros and pins of a placed block
# ==============================================================================

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)

set block [ord::get_db_block]

proc box_text {box} {
  return [format "%9.2f %9.2f %9.2f %9.2f" \
    [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# Outline and region
puts [format "%-44s %s" "die (x0 y0 x1 y1, um)" [box_text [$block getDieArea]]]
puts [format "%-44s %s" "core" [box_text [$block getCoreArea]]]
set region [$block findRegion VDD_SW]
if {$region eq "NULL"} {
  puts "FLOORPLAN TABLE FAIL: no VDD_SW region"
  exit 1
}
foreach box [$region getBoundaries] {
  puts [format "%-44s %s" "VDD_SW region" [box_text $box]]
}

# Macros
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  puts [format "%-44s %s  %s" [$inst getName] [box_text [$inst getBBox]] [$inst getOrient]]
}
if {$macros != 10} {
  puts "FLOORPLAN TABLE FAIL: $macros macros, not 10"
  exit 1
}

# Signal pins by edge, as the span of each port group
set die [$block getDieArea]
array set span {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set group [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 1000} {
        set edge west; set position $y
      } elseif {$x >= [$die xMax] - 1000} {
        set edge east; set position $y
      } elseif {$y <= [$die yMin] + 1000} {
        set edge south; set position $x
      } else {
        set edge north; set position $x
      }
      set key "$edge $group"
      if {![info exists span($key)]} {
        set span($key) [list $position $position 0]
      }
      lassign $span($key) low high count
      set span($key) [list [expr {min($low, $position)}] [expr {max($high, $position)}] [expr {$count + 1}]]
    }
  }
}
foreach key [lsort [array names span]] {
  lassign $span($key) low high count
  puts [format "pins %-39s %9.2f to %9.2f um, %d pins" $key [to_microns $low] [to_microns $high] $count]
}
