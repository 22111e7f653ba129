# ==============================================================================
# views_check.tcl
# Abstract and timing models read back and compared
# ==============================================================================

set lef_file  $::env(LEF)
set lib_files $::env(LIBS)
set errors    0

proc fail {message} {
  global errors
  puts "ERROR $message"
  incr errors
}

# ------------------------------------------------------------------------------
# Abstract with the kit's technology
# ------------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef_file

set master "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster pcc_demap] ne "NULL"} {
    set master [$lib findMaster pcc_demap]
  }
}
if {$master eq "NULL"} {
  puts "ERROR $lef_file holds no macro pcc_demap"
  exit 1
}
set width  [$master getWidth]
set height [$master getHeight]

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name  [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  lappend signal_pins $name
  foreach box $boxes {
    if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
      fail "signal pin $name does not reach an edge"
    }
  }
}
if {[lsort $supply_pins] ne {VDD VDD_SW VSS}} {
  fail "supply pins are [lsort $supply_pins], expected VDD VDD_SW VSS"
}

set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $obstructed} {
    fail "no obstruction on $layer"
  }
}
puts [format "%s: %d signal pins, supplies %s, obstructions on %s" $lef_file \
  [llength $signal_pins] [lsort $supply_pins] [lsort -unique $obstructed]]

# ------------------------------------------------------------------------------
# Timing models in OpenSTA, against the abstract's pins
# ------------------------------------------------------------------------------

foreach lib_file $lib_files {
  set handle [open $lib_file]
  set liberty [read $handle]
  close $handle
  if {![regexp {library \((\S+)\)} $liberty -> library_name]} {
    fail "$lib_file names no library"
    continue
  }
  read_liberty $lib_file
  set names [lmap pin [get_lib_pins $library_name/pcc_demap/*] {get_name $pin}]
  # Bus pins are listed beside their bits.
  set bits [lmap name $names {expr {[lsearch -exact $names "$name\[0\]"] >= 0 ? [continue] : $name}}]
  set missing [lmap name $signal_pins {expr {$name in $bits ? [continue] : $name}}]
  set extra   [lmap name $bits {expr {$name in $signal_pins ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$lib_file: [llength $missing] abstract pins missing ([lrange $missing 0 4]), [llength $extra] pins not in the abstract ([lrange $extra 0 4])"
  }
  set arcs [llength [regexp -all -inline {timing_type} $liberty]]
  if {$arcs == 0} {
    fail "$lib_file has no timing arc"
  }
  puts [format "%s: %s, %d pins, %d arcs" $lib_file $library_name [llength $bits] $arcs]
}

if {$errors} {
  puts "views check: $errors errors"
  exit 1
}
puts "views check: abstract and [llength $lib_files] timing models agree"
