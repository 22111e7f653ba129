==================================================
r20 and r21 Grid joined, register names, ECO stage
==================================================

Both runs start from scratch by ``make signoff`` in a checkout of branch r20,
8 threads, RTL of 1cca910. r20 was stopped in its route stage. r21 is r20
with the scan_en tree fixed, run again from the clock-tree stage. Against r19
the flow changes as follows.

- Power grid. Each VSS TopMetal1 strap of the region is joined to the core
  strap below it, Metal5 straps run mid-row in both grids (one of each net
  every ten rows), and the TopMetal1 straps are 12 um (VDD, VDD_SW) and
  20 um (VSS) wide, their via stacks still 12 cuts (specification,
  section 14.2).
- Synthesis. It runs ``memory -nowiden -nordff`` and maps the lane tap
  registers before opt_dff, so that every RTL register keeps a partner.
- A buffer at every switching port (repair stage).
- The south pins end 20 um west of the LLR row's halo.
- The leaf buffer of each replica SRAM's clock joins the region's group.
- The ECO stage is in the chain to ``make final``.

r19's grid fault
================

r19's VSS TopMetal1 straps of the region were joined to the core by stubs
10 um long, centred on the boundary (584.68 to 594.68 um), while the core's
straps end at 582.75 um, so no stub touched a core strap. The region's
ground was cut off in metal from every tap. check_power_grid on r19's pdn.odb,
before any cell is placed::

    [WARNING PSM-0038] Unconnected shape on net VSS at (20.160um, 589.460um) - (2983.680um, 589.900um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

On the new grid the same check reads "All shapes on net VSS are connected".
Each region strap is now joined from the core strap's end to its own start,
and the stage stops if a region strap has no core strap below it.

Drop along the rows
===================

The drop was estimated with OpenROAD's analyze_power_grid, one activity
(0.2) on every net, slow corner, fed at the taps, on placed databases
without fill or tree. Only the ratios between databases count, since
sign-off's figures come from the workload. The table gives the estimated drop
of each net.

=========  ==========  ================================  ================
Net        r19 placed  wide straps, no Metal5 (trial)    r20, with Metal5
=========  ==========  ================================  ================
VDD        2.88%       7.10% (one clock gate)            1.96%
VDD_SW     4.09%       3.40%                             1.27%
VSS        cut off     4.26% (one tie cell)              4.30% (same cell)
=========  ==========  ================================  ================

Without Metal5 the VDD_SW drop ran from 5 to 36 mV across the width and
hardly changed with the height, so the drop builds up along the rows between
the straps under the taps, and wider TopMetal1 straps alone did little.
The worst VSS cell is a tie cell, which the uniform activity loads unlike
any workload. Away from it VSS stays under 17 mV in the estimate. Metal5's
routing resource fell from 1,111,151 to 961,556 (global route), and its
usage rose from 25.9% to 30.2%.

Register names
==============

In r19 the rtl check found 590 registers whose next states differed, through
two causes in synthesis. ``memory_dff`` merged the NLMS table's address
register (norm_mantissa) into the table's read port, and ``memory_map`` rebuilt
it as 9 unnamed flops behind the table (synth.log: "merged address FF to
cell"). ``opt_dff`` turned lane 1's a_tap[0], whose value is the lane number,
into a constant, and that register enables lane 1's update clock gate, so
every register behind it was unpaired. With -nordff and the tap registers
mapped first, the check passes on the floorplan of the new netlist (7 of 7
items, with 288 of 29,103 points resting on the random runs). Synthesis gives
108,537 cells and 1,854,545 um2 (r19: 109,276 and 1,860,792). The 16
registers of the window's word 11 are never read with LANES = 2 and are
removed, as before; the check passes with them unpaired.

ECO stage on r19
================

flow/eco.tcl ran on r19's routed database outside the chain, with its own
extraction before and after. The table gives the figures on both sides.

==================  =========  ===========
Figure              r19 route  after ECO
==================  =========  ===========
setup WNS (slow)    -1.641 ns  -1.615 ns
setup TNS (slow)    -687.6 ns  -677.9 ns
hold WNS (fast)     -0.068 ns  +0.052 ns
antenna nets        68         0
router markers      0          0
==================  =========  ===========

Round 1 placed 69 diodes, resized 137 cells for setup and 49 for slew, and
added 26 slew and 38 hold buffers, with every existing cell held, and 701
nets were rerouted. Round 2 placed 5 diodes on the new wires and rerouted 5 nets.
A first version that allowed pin swaps read -1.220 ns before rerouting and
-1.793 ns after, because a swapped net no longer matches its SPEF. The stage took
25 minutes.

r20
===

The stages of r20 gave the figures below.

=================  ==============================================
Stage              Result
=================  ==============================================
synthesis          1,854,545 um2, 108,537 cells
repair             WNS -0.765 ns, TNS -376.5 ns, hold -0.339 ns
clock tree         WNS -1.031 ns, TNS -530.2 ns, hold +0.081 ns
global route       overflow 0, WNS -1.366 ns, TNS -1,031 ns
detailed route     0 markers after 36 minutes
=================  ==============================================

The own checks of the routed design were run on r20's repair database,
whose netlist is the first with the port buffers. Structure passes (82 nets
leave the region, each through a clamp), the scan shift passes with the
canceller on and off, and the four-state runs A (5,501 cycles) and B pass.
Each faulty copy fails. The four replica SRAM leaf buffers joined the region.
Repair and the tree stage read 0.5 to 1.1 ns better than r19 on the same
coefficient-store paths.

The run was stopped in check_antennas, after 20 minutes on one net. The
repair stage's new buffer at the scan_en port left the port net with one
load, so the tree stage built no scan_en tree, and the buffer drove all
9,244 scan-enable pins through one routed net. The tree stage now follows
the port buffer (1,841 buffers in 5 levels on that run's repair database).

r21
===

r21 reruns r20 from the clock-tree stage with that fix (commit df92e01).
The tree stage built 1,841 scan_en buffers in 5 levels and 6 on test_mode,
split the tie nets into 1,032 tie-high and 136 tie-low cells, joined the
four replica SRAM leaf buffers to the region, and added 1,446 hold buffers.
After it, setup read -1.078 ns (TNS -505.9 ns, 1,099 endpoints before
repair, the coefficient store) and hold +0.081 ns. The stages gave the
figures below.

==============  ============================================================
Stage           Result
==============  ============================================================
clock tree      WNS -1.078 ns, TNS -505.9 ns, hold +0.081 ns
global route    overflow 0 (Metal5 usage 30.9%)
detailed route  0 markers after 23 minutes, wire 8.00 m, 1,052,157 vias
route, own      setup -1.275 ns, TNS -553.4 ns (coefficient store),
extraction      hold -0.282 ns at the fast corner (input-port registers
                such as u_sample_path.in_data)
antennas        89 nets over the ratio (check_antennas), left to the ECO
==============  ============================================================

The ECO stage then placed 90 diodes, repaired slew (24 buffers, 91 cells
resized), resized 461 cells for setup and added 124 hold buffers, with every
existing cell held, and rerouted 1,731 nets with no marker. Its second round
placed 5 diodes and rerouted 5 nets. The table compares the figures before and
after the ECO stage.

================  =========  =========
Figure            route      after ECO
================  =========  =========
setup WNS (slow)  -1.275 ns  -1.234 ns
setup TNS (slow)  -553.4 ns  -540.5 ns
hold WNS (fast)   -0.282 ns  +0.044 ns
antenna nets      89         0
router markers    0          0
================  =========  =========

The final stage and the sign-off of r21 had not run when this record was
written. runs/r21/route.txt holds the route and ECO stages' lines.
