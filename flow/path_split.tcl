# ==============================================================================
# path_split.tcl
# Worst setup paths split into clock latency, cell and wire delay; clock
# latency per clock, region and clock gate; cell spread per unit
# ==============================================================================

# Environment: IN_DB (placed or routed database), SPEF (optional: routed
# parasitics; without it wires are estimated from placement), OUT_DIR,
# THREADS, PATHS (number of endpoints, default 20).

source [file dirname [info script]]/common.tcl
read_checkpoint $::env(IN_DB)

set ::MODE func_on
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/pcc_demap_func.sdc
read_sdc [file dirname [info script]]/../constraints/pcc_demap_func_tree.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]

set block [ord::get_db_block]
set group [$block findGroup VDD_SW]

proc inst_center {inst} {
  if {[string first dbBTerm $inst] >= 0} {
    set box [[lindex [$inst getBPins] 0] getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Names with brackets are stored escaped in the database.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "pin $name not found by the timer"
  }
  return $pin
}

# ------------------------------------------------------------------------------
# Worst setup paths of clk_core at the slow corner
# ------------------------------------------------------------------------------

set raw $out_dir/path_split_paths.rpt
report_checks -path_delay max -corner slow -path_group clk_core \
  -group_path_count $path_count -endpoint_path_count 1 \
  -fields {input_pin} -digits 3 > $raw

set handle [open $raw]
set lines [split [read $handle] "\n"]
close $handle

set table $out_dir/path_split.txt
set out [open $table w]
puts $out "Worst $path_count clk_core setup endpoints, slow corner, wires $wires"
puts $out "Delays in ns; launch and capture are the clock network delays at the two registers;"
puts $out "cells counts clock-to-output and every cell arc, wires every net arc; buffers is the"
puts $out "number of buffers that repair inserted on the path (names place*, wire*, rebuffer*,"
puts $out "split*); distance is the Manhattan distance between the two registers in um;"
puts $out "port is the input or output external delay where a path starts or ends at a port."
puts $out ""
puts $out [format "%3s %8s %7s %7s %6s %6s %6s %6s %6s %4s %4s %8s  %s -> %s" \
  "#" slack launch capture skew crpr port cells wires bufs stages distance start end]

set rank 0
set state idle
set parsed 0
foreach line $lines {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set state launch
    set launch_lat ""; set capture_lat ""; set crpr 0.0
    set cells 0.0; set wires_d 0.0; set buffers 0; set stages 0
    set first_pin ""; set last_pin ""; set external 0.0
    continue
  }
  if {$state eq "idle"} {
    continue
  }
  if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> d t]} {
    if {$state eq "launch"} {
      set launch_lat $d
    } else {
      set capture_lat $d
    }
    continue
  }
  if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> d t]} {
    set crpr $d
    continue
  }
  if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(input|output) external delay} $line -> d t]} {
    set external [expr {$external + $d}]
    continue
  }
  if {[regexp {data arrival time} $line] && $state eq "launch"} {
    set state capture
    continue
  }
  if {$state eq "launch" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> d t pin cell]} {
    if {$cell in {in out}} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "port $pin of the report is not in the database"
      }
      if {$first_pin eq ""} {
        set first_pin $bterm
      }
      set last_pin $bterm
      set wires_d [expr {$wires_d + $d}]
      continue
    }
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      error "instance $inst_name of the report is not in the database"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} {
      error "pin $pin of the report is not in the database"
    }
    if {$first_pin eq ""} {
      set first_pin $inst
    }
    set last_pin $inst
    if {[$iterm isOutputSignal]} {
      set cells [expr {$cells + $d}]
      incr stages
      if {[regexp {^(place|wire|rebuffer|split)\d+$} $inst_name]} {
        incr buffers
      }
    } else {
      set wires_d [expr {$wires_d + $d}]
    }
    continue
  }
  if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
    if {$launch_lat eq "" || $capture_lat eq "" || $first_pin eq ""} {
      error "path [expr {$rank + 1}] of $raw not parsed in full"
    }
    incr rank
    set period 7.299
    set capture_net [expr {$capture_lat}]
    lassign [inst_center $first_pin] x0 y0
    lassign [inst_center $last_pin]  x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    puts $out [format "%3d %8.3f %7.3f %7.3f %6.3f %6.3f %6.3f %6.3f %6.3f %4d %4d %8.1f  %s -> %s" \
      $rank $slack $launch_lat $capture_net [expr {$capture_net - $launch_lat}] $crpr $external \
      $cells $wires_d $buffers $stages $distance [$first_pin getName] [$last_pin getName]]
    set state idle
    incr parsed
  }
}
if {$parsed == 0} {
  error "no path parsed from $raw"
}
close $out
puts [read [open $table]]

# ------------------------------------------------------------------------------
# Clock latency at the sinks, per clock, region and clock gate
# ------------------------------------------------------------------------------

# The root of a sink is the first cell above it on the clock that is not a
# buffer or inverter: a clock gate, or the port itself.
array set root_of {}
proc clock_root {net depth_var} {
  upvar $depth_var depth
  global root_of
  set depth 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] 0 0]
      }
      return [list none [$net getName] 0 0]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      incr depth
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return [list none [$inst getName] 0 0]
      }
      set net [$input getNet]
      continue
    }
    lassign [inst_center $inst] x y
    return [list gate [$inst getName] $x $y]
  }
}

# The clock of a sink is the port at the top of its tree, through buffers
# (input A) and clock gates (input CLK).
proc clock_port {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return none
    }
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
}

set sinks $out_dir/clock_sinks.txt
set out [open $sinks w]
array set stat {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock_term [$inst findITerm A_CLK]
  } else {
    set clock_term [$inst findITerm CLK]
  }
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    continue
  }
  set net [$clock_term getNet]
  set name "[$inst getName]/[[$clock_term getMTerm] getName]"
  set pin [sta_pin $name]
  set clock [clock_port $net]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match *INF* $arrival]} {
    continue
  }
  set region [expr {[$inst getGroup] eq $group ? "VDD_SW" : "VDD"}]
  lassign [clock_root $net depth] kind root rx ry
  lassign [inst_center $inst] x y
  set dist [expr {abs($x - $rx) + abs($y - $ry)}]
  foreach key [list "clock $clock" "region $clock $region" "root $clock $kind $root"] {
    if {![info exists stat($key)]} {
      set stat($key) [list 0 1e9 -1e9 0.0 0.0 0]
    }
    lassign $stat($key) n lo hi sum dsum dmax
    set stat($key) [list [incr n] [expr {min($lo, $arrival)}] [expr {max($hi, $arrival)}] \
      [expr {$sum + $arrival}] [expr {$dsum + $dist}] [expr {max($dmax, $dist)}]]
  }
}
puts $out "Clock arrival at the sinks (register CLK and SRAM A_CLK pins), slow corner, wires $wires"
puts $out "Per clock, per clock and region, per clock and root (the first cell above the sink"
puts $out "that is not a buffer: a clock gate or the port). dist is the sinks' mean and largest"
puts $out "Manhattan distance from their root gate in um."
puts $out ""
puts $out [format "%-70s %6s %7s %7s %7s %7s %8s %8s" key sinks min max spread mean dist_mean dist_max]
foreach key [lsort [array names stat]] {
  lassign $stat($key) n lo hi sum dsum dmax
  puts $out [format "%-70s %6d %7.3f %7.3f %7.3f %7.3f %8.1f %8.1f" $key $n $lo $hi \
    [expr {$hi - $lo}] [expr {$sum / $n}] [expr {$dsum / $n}] $dmax]
}
close $out

# ------------------------------------------------------------------------------
# Cell spread per unit
# ------------------------------------------------------------------------------

array set unit_x {}
array set unit_y {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_[^.]+(\.g_[^.]+\.u_[^.]+|\.u_[^.]+)?)\.} $name -> unit]} {
    continue
  }
  lassign [inst_center $inst] x y
  lappend unit_x($unit) $x
  lappend unit_y($unit) $y
}
proc percentile {values p} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(($p / 100.0) * ([llength $sorted] - 1))}]]
}
set spread $out_dir/unit_spread.txt
set out [open $spread w]
puts $out "Cells per unit: count, median x and y, and the 10th to 90th percentile box in um"
puts $out [format "%-55s %6s %8s %8s   %s" unit cells x50 y50 "x10..x90 / y10..y90"]
foreach unit [lsort [array names unit_x]] {
  set xs $unit_x($unit)
  set ys $unit_y($unit)
  puts $out [format "%-55s %6d %8.0f %8.0f   %.0f..%.0f / %.0f..%.0f" $unit [llength $xs] \
    [percentile $xs 50] [percentile $ys 50] [percentile $xs 10] [percentile $xs 90] \
    [percentile $ys 10] [percentile $ys 90]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "SRAM %-50s %.0f %.0f %.0f %.0f" [$inst getName] [to_microns [$box xMin]] \
      [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
  }
}
close $out
puts [read [open $sinks]]
puts [read [open $spread]]
