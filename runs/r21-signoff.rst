==================================
r21 Sign-off of the new flow
==================================

The routed and repaired database of r21 (flow of commit 0db04ff, RTL of
1cca910, record r20) was signed off by ``signoff run signoff/pcc_demap.toml
-j 8 --record`` with the limits of commit c088c1c (110,000 cells, the
die-area goal). The run took 67 minutes, 66 of them in drc. The excerpt is in
r21/signoff.txt.

Verdict
=======

SIGNOFF FAIL. Every failure except the die-area goal is a pending row of r19
under which nothing failed any more. The checks that r19 failed are compared
below.

=================  ====================================  ====================================
Check              r19                                   r21
=================  ====================================  ====================================
size               101,080 cells against 90,000          pass (bar now 110,000)
antenna            68 nets over the ratio                pass
grid               2,000 VSS pins cut off                pass
ir                 VDD_SW 1.89%, VSS not measured        pass (VDD 0.57%, VDD_SW 0.81%, VSS 1.18%)
rtl                590 registers without a partner       pass
electrical         13 pins over slew, 13 over cap        4 over slew (0.619 ns against 0.595 ns), 13 over cap (79.3 fF against 64 fF)
slack, setup       -1.770 ns, 792 endpoints, -752 ns     -1.355 ns, 786 endpoints, -588 ns
slack, hold        -0.041 ns                             pass (+0.067 ns)
clocks             243 ps at typical, 8 pins             174 ps at typical, 5 pins
drc, lvs           pass                                  pass
goals              (no outline goal)                     die 4.587e6 um2 below 4.77e6 um2
=================  ====================================  ====================================

The grid, the Metal5 straps, the kept register names, the port buffers and
the ECO stage of record r20 each closed the class they were written for.
signoff/pending drops the rows of size, antenna, grid, ir and rtl, and
carries electrical, slack, clocks and the die-area goal with r21's figures.

Setup
=====

``make path-split`` (flow/path_split.tcl) splits the 20 worst clk_core
endpoints on the ECO stage's extraction (r21/path_split.txt). These are its
first rows, with the clock network delays at both registers, the sum of cell
arcs (clock-to-output included) and of wire arcs, the repair buffers on the
path and the distance between the registers:

.. code-block:: text

     #    slack  launch capture   skew   crpr  cells  wires bufs stages distance
     1   -1.234   3.706   3.118 -0.588  0.158  7.357  0.125   11   32    311.3
     2   -1.204   3.679   3.265 -0.414  0.195  7.575  0.123   10   32   1055.8
     3   -1.178   3.706   3.280 -0.426  0.259  7.611  0.133   14   35    309.8
     7   -1.158   3.679   3.281 -0.398  0.158  7.550  0.116    8   30   1048.2
    18   -1.107   3.706   3.436 -0.270  0.195  7.621  0.144   15   36    305.0

Every path starts at g_lane[0]'s update registers (b_coef, update_common_low)
and ends at the coefficient store's probe_value or g_coef[*].value
registers. Three causes add up:

- Clock. The capture registers arrive 0.27 to 0.59 ns before the launch
  registers. The launch side passes the domain gate and a lane gate, the
  capture side the domain gate alone or a coefficient gate. At 3.1 to 3.7 ns
  of insertion, the 5% OCV costs about 0.2 ns more after pessimism removal.
- Placement. Each path carries 7 to 15 repair buffers, and registers stand
  up to 1.1 mm apart. The lanes' cells spread over 1.7 mm in x
  (r21/unit_spread excerpt below), and their clock gates sit 600 um from
  their registers on average.
- Depth. The paths have 29 to 36 cell stages. Without its repair buffers a
  path holds 5.2 to 5.5 ns of logic, against 6.67 ns left of the period after
  clock-to-output budget, setup and uncertainty.

.. code-block:: text

    unit                                  cells      x50      y50   x10..x90 / y10..y90
    u_canceller.g_lane\[0\].u_mac_lane     8978     2352     1276   1179..2907 / 1068..1397
    u_canceller.g_lane\[1\].u_mac_lane     9097     2384     1147   1193..2798 / 958..1453
    u_canceller.u_coef_store               5168     1846     1329   1585..2161 / 1170..1457

Clock tree
==========

r21/clock_sinks.txt gives the arrival at every register and SRAM clock pin
per clock, region and clock gate. clk_core arrives between 0.86 and 4.26 ns
(mean 3.77 ns), and the canceller's sinks between 2.11 and 3.98 ns.

The clock-pin slew miss (174 ps at typical, u_canceller.active_ge_sum
registers) has its cause in the region's groups. The net clknet_7_111_0 is
driven by a tree buffer at y = 590 um, below the region, and reaches two
registers and a leaf buffer 800 um up in it. The tree stage adds a buffer to
the VDD_SW group only when every load lies in the group, and the tree's
dummy loads (clkload*) drive nothing, so they never join, and neither does
any buffer above one. Such buffers stay on VDD and are legalized below the
region. Run on r21's tree database, a repeater for each tree net that
reaches region loads more than 100 um away was needed on 308 nets.

Fixes in the next run
=====================

Commits e5c974a and after carry every fix that these figures justify, for
run r22:

- Outline. A first sizing for 53% routed (growth of 1.31 from synthesis to
  routing, r21) gave a 3,069.6 x 1,534.7 um core, whose stitched placement
  filled only 44.8% (about 51% routed at r21's growth of 1.131 from there).
  The core is now fixed at 3,024 x 1,512 um, the smallest 2:1 core on the
  row grid whose die (4.772e6 um2) meets the goal. Its stitched placement
  fills 48.4% (about 55% routed at r21's growth): the same netlist placed
  1.743 mm2 of cells on the first outline and 1.846 mm2 on this one.
- Grid. On both outlines pdngen stopped with PDN-0179, first where a core
  ground strap crossed the region's edge, then where a region strap lay on
  a replica SRAM's own Metal5 stripe. Both grids now choose their strap rows
  clear of these.
- Clock. The tree's dummy loads join the group with their driver, and tree
  buffers whose other loads lie in the group join it, so that the
  canceller's tree grows inside the region. A repeater inside the region
  takes any remaining far loads of a buffer on VDD. Every functional clock
  gate stands at the centre of its sinks, and trunk buffers are placed every
  200 um in place of 100 um.
- Electrical. A buffer is placed beside each residual-table data input and
  each LLR data output.

The pipeline cut of the coefficient update (one register stage) is
prepared apart from this run and is not in r22.
