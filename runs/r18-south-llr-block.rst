============================================
r18 LLR block on the south edge, full pass
============================================

From scratch by ``make final`` in build/pcc_demap with the flow of commit
5c5f359 (RTL of 1cca910, unchanged since), 14 threads, then ``make signoff``
(the own checks of the routed design, the whole ``signoff run`` with
--record, and the figures script). Changes against r16:

- Synthesis maps memories to registers word by word before generic
  synthesis, and ties the read multiplexers' undriven inputs (reads past the
  last word of a memory whose depth is no power of two) to 0.
- The LLR block stands on the core's south edge (the 2 x 2 block of r16, its
  rows facing a 50 um channel), with the east pins above it.
- In the constraints, the scan_in crossing bound into clk_ring counts from the
  core's mean clock arrival, and the shift constraints bound the core-side
  ports into and out of clk_ring registers to one shift period.
- The hold margin is 0.1 ns in the clock-tree stage (0.03 ns in r16).
- One antenna diode is placed per input port net, beside the gate nearest the
  port.
- The route stage extracts its routed wires after writing its checkpoint and
  reports timing on them.

r18a
====

The first start of r18 (synthesis without the tie of undriven inputs) was
stopped in its clock-tree stage: CI's four-state run A on its netlist failed
with 192 unknown LLR words. The read multiplexers of memories whose depth is
no power of two had undriven inputs after ``memory -nowiden``, which floated
in the netlist. Its placed result, with the same floorplan: WNS -0.023 ns,
TNS -0.039 ns, hold -0.275 ns after repair. With the inputs tied, runs A and
B pass on the new netlist, and the run was started again as r18.

Stages
======

The table gives each stage's time and result. Times are wall-clock on 14
threads, from the stage stamps.

=================  ========  ================================================
Stage              Time      Result
=================  ========  ================================================
synthesis          2.5 min   1,860,792 um2, 109,276 cells
floorplan to grid  0.5 min   core 2,963.52 x 1,481.76 um, VDD_SW 242 rows
global placement   7.5 min
placement, chains  1 min     8 chains (1,806 to 241 flip-flops)
repair             38 min    WNS -0.213 ns, TNS -11.9 ns, hold -0.337 ns
clock tree         13 min    WNS -1.007 ns, TNS -113 ns, hold +0.086 ns
routing            50 min    overflow 3,644, 3,399 markers (below)
GDS                0.5 min   final.gds
=================  ========  ================================================

Repair's worst endpoints are coefficient-store registers of the canceller
(-0.21 ns). After the tree, the worst is the residual table's write buffer
(-1.0 ns), and the mean clock arrival of clk_core is 3.41 ns at the slow
corner (registers from 3.10 to 4.02 ns) and 1.65 ns at the fast corner
(1.49 to 1.92 ns). The tree stage made 1,030 tie-high and 136 tie-low cells,
1,832 scan_en buffers in 4 levels and 1,328 hold buffers.

Routing
=======

Global routing (10 rip-up rounds) left an overflow of 3,644 (r16: 5,409),
with every congestion entry at the LLR block. Most lie in the channel between
its two rows, where the four SRAMs' 736 signal pins face each other and their
nets leave through the channel's west mouth. Detailed routing stopped with
3,399 markers (2,617 shorts and 782 spacing, with 2,568 of the shorts on
Metal4), all in the same place. The wiring is 7.99 m with 1,007,346 vias.
check_antennas found 109 nets and 134 pins over the ratio after 262 port
diodes and 1,370 SRAM diodes. They are internal nets across the block, and no
port net is among them except two rep_data bits.

On its extracted wires the route stage read setup WNS -10.17 ns, TNS
-391 ns and hold -0.163 ns. The worst setup paths are the residual table's
SRAM controls, whose nets read 0.15 to 0.41 pF
(runs/r18/setup_routed_slow.txt), although they were short at placement. The
residual SRAMs stand in the always-on band with their pins to the south, and
nets between the logic on both sides of the pair route round it. The cause is
not proven.

Excerpts: runs/r18/routing.txt, runs/r18/setup_routed_slow.txt.

The LLR channel is the cause of every routing marker. Run r19 (branch
r19-floorplan) places the four LLR SRAMs in one row on the south edge, all
facing north.

Sign-off
========

``make signoff`` ran the own checks of the routed design (structure, scan
shift with the canceller on and off, and four-state runs A and B, all of
which pass), then ``signoff run signoff/pcc_demap.toml -j 8 --record``
(started 00:44, ended 01:44, with drc alone taking 60 minutes), then the
figures script. The pending rows in force were r16's. The verdict was
SIGNOFF FAIL with 17 checks passed. The checks rtl, routing, ir, drc and
parasitics failed, and size, grid, antenna, lvs, slack, clocks and electrical
were open (pending).

- rtl: 541 of 9,267 registers differ, all through 20 RTL registers of
  g_lane[0]'s window (window[181] and on) and 9 NLMS-norm registers that
  synthesis renamed or merged. The 36 of r16 (mem_address, queue_a) are gone.
- routing: 3,399 router markers and 278 shorts, all at the LLR block.
- drc: 410 spacing errors on Metal2, Metal4 and Metal5 (M2.b, M4.b, M4.e,
  M5.b), all at the LLR block.
- parasitics: passes, but the pending row from r16 named an open that r18
  does not have, so the row fails.
- ir: VDD 1.25% (15 mV) and VDD_SW 1.77% (21.2 mV, at a clock buffer at the
  region's east end) against 1.6%. VSS was not measured, because it is not in
  one piece (the grid finding).
- slack: setup -12.22 ns (slow) and -2.84 ns (typical) on the residual
  table's SRAM controls, hold -0.131 ns (fast, 11 endpoints into the same
  SRAM) and recovery -0.98 ns from pwr_iso_en. Shift mode misses only hold,
  on the same paths, and the shift bounds of the ports pass.
- clocks: clock-pin slew up to 543 ps at typical (46 pins, the LLR capture
  registers). Port registers pass.
- electrical: up to 365 pins over slew (7.5 ns) and 171 over capacitance,
  the LLR SRAM outputs and the residual table's detoured nets.
- antenna 109 nets, grid 2,000 VSS pins and shapes cut off, lvs 2 shorts,
  size 101,080 logic cells.

Power at the workload was 179.13 mW, and utilization 53.9% (placement
check). The check lines are in runs/r18/signoff.txt. The run's recorded
figures, written by --record to runs/signoff.csv, are kept in
runs/r18/signoff.csv.
