# ==============================================================================
# parasitics.tcl
# Routed parasitics of the slow and fast corners
# ==============================================================================

# The platform's setRC.tcl gives the cut layers 2 ohm (0.4 and 0.22 ohm on
# TopVia1 and TopVia2) for its wire estimates, and that value stays in every
# checkpoint, so an extraction of a checkpoint as read uses it. The kit's
# technology LEF gives each cut 22 ohm (Cont), 20 ohm (Via1 to Via4), 4 ohm
# (TopVia1) and 2.2 ohm (TopVia2), and the sign-off extracts with these.
set ::kit_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The extraction rules are nominal only. The slow and fast corners scale
# every capacitance by 1.12 and 0.88, as the sign-off does, by the unit in
# the SPEF's header.
set ::corner_cap_scale {slow 1.12 fast 0.88}

# Extract the block with the kit's cut resistances, its capacitances scaled
# by FACTOR in the values themselves, and return the SPEF's path. The
# database's own cut resistances are restored afterwards. Extraction leaves
# wires that the detailed router then refuses (DRT-1010, non-orthogonal
# wires at pin patches), so a session that routes after it must not extract
# first.
proc extract_kit {spef {factor 1.0}} {
  global platform_dir
  set tech  [ord::get_db_tech]
  set saved {}
  dict for {name ohms} $::kit_cut_ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "cut layer $name not found"
    }
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  if {$factor != 1.0} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
  }
  write_spef $spef
  dict for {name ohms} $saved {
    [$tech findLayer $name] setResistance $ohms
  }
  return $spef
}

# A copy of SPEF whose capacitance unit is scaled by FACTOR
proc scaled_spef {spef factor copy} {
  set in   [open $spef]
  set out  [open $copy w]
  set done 0
  for {set count 0} {!$done && $count < 100 && [gets $in line] >= 0} {incr count} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $factor PF"
      set done 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$done} {
    error "$spef has no line '*C_UNIT 1 PF' to scale"
  }
  return $copy
}

# Read the scaled copies of a nominal SPEF into the slow and fast corners.
proc read_corner_parasitics {spef} {
  global out_dir
  dict for {corner factor} $::corner_cap_scale {
    set copy [scaled_spef $spef $factor $out_dir/[file rootname [file tail $spef]]_$corner.spef]
    read_spef -corner $corner $copy
    file delete $copy
  }
}
