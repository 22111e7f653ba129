# ==============================================================================
# synth.tcl
# Yosys synthesis of pcc_demap to SG13G2 cells
# ==============================================================================

yosys -import

# abc hangs with TERM unset and a long TMPDIR, so its scratch files go to /tmp.
set ::env(TMPDIR) /tmp
if {![info exists ::env(TERM)]} {
  set ::env(TERM) dumb
}

set top          $::env(TOP)
set out_dir      $::env(OUT_DIR)
set stdcell_lib  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set delay_ps     $::env(ABC_DELAY_PS)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Read design
# ------------------------------------------------------------------------------

set area_libs [list -liberty $stdcell_lib]
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -lib $sram_lib_dir/${sram}_slow_1p08V_125C.lib
  lappend area_libs -liberty $sram_lib_dir/${sram}_slow_1p08V_125C.lib
}
read_liberty -lib $stdcell_lib

read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Memories become registers word by word before generic synthesis, so that
# every flip-flop keeps the name of its RTL word (merged 16-bit words of two
# memories were matched to the wrong RTL bits by the sign-off's RTL check).
# Address registers stay in front of their tables (-nordff), because
# memory_dff would merge them into the read port and memory_map would rebuild
# them behind the table as unnamed flops.
yosys proc
yosys memory -nowiden -nordff
# Reads past the last word of a memory whose depth is no power of two leave
# read-multiplexer inputs undriven: they read 0, not a floating net.
yosys setundef -undriven -zero

# The SRAMs are black boxes, so keep them even where a unit leaves an output unread.
setattr -set keep 1 t:RM_IHPSG13_*

# Map the lane tap registers to library flops before generic synthesis. The
# low bits of a tap number are the lane number, and opt_dff would replace those
# unreset flops by constants that leave their RTL registers unpaired.
set tap_map $out_dir/tap_flop_map.v
set map_file [open $tap_map w]
puts $map_file {module \$_DFF_P_ (input C, input D, output Q);
  sg13g2_dfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .Q(Q), .RESET_B(1'b1));
endmodule}
close $map_file
yosys select -set tap_registers {mac_lane*/w:a_tap} {%ci1:+$dff[Q]} {mac_lane*/t:$dff} %i
yosys simplemap @tap_registers
yosys techmap -map $tap_map {mac_lane*/t:$_DFF_P_}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $top -run begin:fine
synth -top $top -run fine:check

# ------------------------------------------------------------------------------
# Map each unit
# ------------------------------------------------------------------------------

# Flip-flops keep the names of their registers, for timing reports and proofs
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:sg13g2_dfrbpq_1}

# splitnets leaves the new wires in an order that differs from run to run,
# and every later number (dfflibmap's and ABC's cells, the enumerated names)
# follows that order, so the design is sorted by name before each step that
# numbers new objects.
yosys sort
dfflibmap -liberty $stdcell_lib
opt
yosys sort

# Delay-driven mapping with gate sizing in ABC. The stock script keeps the
# adders as ripple carry (a registered 40-bit add took 6.0 ns), so the logic is
# restructured for depth (SOP balancing) before mapping.
set abc_script $out_dir/abc_delay.script
set script_file [open $abc_script w]
puts $script_file [join {
  strash
  "&get -n"
  &st
  "&if -g -K 6"
  &st
  &synch2
  "&if -g -K 6"
  &st
  &dch
  &nf
  &put
  topo
  "stime -c"
  "buffer -c"
  "upsize -c"
  "dnsize -c"
} "\n"]
close $script_file
abc -script $abc_script -liberty $stdcell_lib -D $delay_ps
yosys sort

tee -q -o $out_dir/synth_stat.txt stat {*}$area_libs -top $top

# ------------------------------------------------------------------------------
# Flatten
# ------------------------------------------------------------------------------

# Units are mapped before flattening and their cells named, so every cell keeps its instance path
# (u_canceller.u_replica_window...) that the floorplan's region query relies on.
yosys rename -enumerate -pattern _%_
flatten -separator .
opt -purge

# ------------------------------------------------------------------------------
# Ties and clean-up
# ------------------------------------------------------------------------------

setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -q -a $out_dir/synth_stat.txt stat {*}$area_libs
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
