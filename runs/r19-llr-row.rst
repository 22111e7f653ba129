======================================
r19 LLR SRAMs in one row, routed clean
======================================

From scratch by ``make final`` with the flow of branch r19-floorplan
(commit b3a805d, merged into main as 5a32bff), 8 threads, RTL of 1cca910,
then ``make signoff``. The only change against r18 is the floorplan: the four
LLR SRAMs stand in one row on the core's south edge at its east end
(x 1,196.58 to 2,983.14 um), each mirrored (MX) so that its pins face north,
and the east pins start 5 um above the row's halo. The placed check and its
faulty copy follow the new arrangement. r19 ran beside r18's routing and
sign-off, so its stage times are longer than on an idle machine.

Stages
======

The table gives each stage's time and result.

=================  ========  ================================================
Stage              Time      Result
=================  ========  ================================================
synthesis          2 min     1,860,792 um2, 109,276 cells (as r18)
global placement   10 min
placement, chains  1 min     utilization 50.0% (placed check)
repair             30 min    WNS -1.891 ns, TNS -727 ns, hold -0.356 ns
clock tree         50 min    WNS -1.577 ns, TNS -647 ns, hold +0.081 ns
routing            32 min    overflow 0, 0 markers
GDS                0.5 min   final.gds
=================  ========  ================================================

Repair's worst endpoints are the coefficient store's probe and coefficient
registers in the canceller (-1.89 ns), the same logic that read -0.21 ns in
r18 and -1.18 ns in r17. The canceller's placement differs from run to run
with the thread count and the LLR block, and these paths follow it. The
tree stage made 1,031 tie-high and 136 tie-low cells, 1,840 scan_en buffers
in 5 levels and 1,345 hold buffers.

Global routing left an overflow of 0 on every layer (r18: 3,644). Detailed
routing had 35,606 markers after the first round, 9,351 after the second and
0 at the end. The wiring is 7.87 m with 1,037,235 vias. check_antennas found
68 nets and 69 pins over the ratio (r18: 109). On its extracted wires the
route stage read setup WNS -1.641 ns and TNS -688 ns (coefficient store), and
hold -0.068 ns.

The south pins span 30 to 70% of the die's width, so those east of
x = 1,196 um (clocks, resets, scan) stand below the LLR row and reach the
core through the 22.68 um margin west of it. Not changed in this run.

Sign-off
========

``make signoff`` ran the own checks of the routed design (structure, scan
shift with the canceller on and off, and four-state runs A and B, all of
which pass), then ``signoff run signoff/pcc_demap.toml -j 8 --record``
(01:42 to 02:47, drc 62 minutes), then the figures script. The pending rows
in force were r16's. The verdict was SIGNOFF FAIL with 19 checks passed. rtl
and ir failed, and so did lvs and parasitics, only because their r16 rows no
longer matched anything (both checks find nothing). size, grid, antenna,
slack, clocks and electrical were open (pending). routing and drc pass.

- slack: setup -1.77 ns at the slow corner (792 endpoints, MAC-lane update
  products into the coefficient store) and none at typical, hold -0.041 ns at
  the fast corner (8 endpoints, replica-window SRAM data inputs). Shift mode
  meets setup, and recovery passes.
- clocks: clock-pin slew up to 243 ps at typical on 8 pins. Port registers
  pass.
- electrical: 13 pins over slew (residual SRAM data inputs, 0.867 ns against
  0.595 ns) and 13 over capacitance (LLR SRAM outputs, 81.4 fF against
  64 fF) at the slow corner.
- ir: VDD 1.20% (14.4 mV) and VDD_SW 1.89% (22.7 mV) against 1.6%. VSS was
  not measured.
- grid: 2,000 VSS pins and shapes within 20 um of the core's west edge in
  the VDD_SW region read as cut off.
- rtl: 590 registers differ, through 20 RTL registers of g_lane[0]'s window
  and 9 unnamed NLMS-norm registers (as r18).
- antenna 68 nets, size 101,080 logic cells.

Power at the workload was 183.79 mW, and utilization 56.2% (placement check).
The check lines are in runs/r19/signoff.txt, and runs/signoff.csv holds this
run's recorded figures. The pending rows committed with this record are
r19's.
