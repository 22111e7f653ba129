==============================
r26 Full run of commit 5c853b5
==============================

r26 ran ``make signoff`` at 8 threads in a clean checkout with the build
folder under /var/cache. It builds the frozen RTL of commit 8957f53 (only
seven banners changed since, commit 711edae) with these flow changes after
r25:

- a core of 3,054.24 x 1,527.12 um (404 rows), sized from r25's routed
  occupancy for 53%, with a die of 4.866e6 um2 (db160fe);
- every clamp moved to the row below the region at its driver's x before
  detailed placement (db160fe);
- a pin buffer at each LLR data input too, 400 pin buffers in all (db160fe);
- in the ECO stage, a delay gate and a buffer on each clock leaf of the
  sample path's 34 output registers (db160fe), and pin buffers put back
  where later repair removed them (5c853b5).

The run started on commit 711edae and stopped twice in the repair stage.
The first stop (ODB-0369) came when connect_band_supplies reached a
dont_touch pin buffer, and the second (RSZ-3006) when repair_design tried to
buffer a net whose load was one. Commit 4eeb11e dropped dont_touch, and the
ECO stage's restoration of commit 5c853b5 took its place. Each time the same
build folder went on from the repair stage, since no input of the earlier
stages had changed, and the ECO stage ran with the eco.tcl of 5c853b5.
Synthesis gave 109,947 cells again, and the final database was written
2 h 18 min after the repair stage's last start.

Stages
======

The table gives each stage's own report: setup at the slow corner, hold at
the fast corner, func_on, the route and ECO rows on the stages'
extraction.

======  ========  ========  ========  ========  ===========
Stage   WNS (ns)  TNS (ns)  Hold      Overflow  DRC markers
======  ========  ========  ========  ========  ===========
repair  -0.843    -21.6     -0.296    .         .
cts     -1.227    -64.2     +0.070    .         .
groute  -1.044    -210      -0.048    0         .
route   -0.794    -49.7     -0.126    0         0
eco     -0.762    -30.0     +0.035    .         0
======  ========  ========  ========  ========  ===========

The route stage left 73 nets over the antenna ratio. The ECO stage added 74
diodes in its first round and 6 in its second, none beside a clamp, put back
the 3 pin buffers that the clock-tree stage's repair had removed (400 after
it) and inserted 142 hold buffers. It ended with 0 router markers and 0
antenna violations.

Sign-off
========

``signoff run signoff/pcc_demap.toml -j 8 --record`` ended as follows:

.. code-block:: text

    SIGNOFF FAIL pcc_demap (not signed off): 21 passed; failed: antenna,
    clocks, electrical, rebuilt; open: bench, coverage, mutants, gatesim,
    slack; not applicable: frozen, levels, faults, record

These passed: lock, design, size, placement, structure, equiv, grid,
crossings, parasitics, corners, macros, power, constrained, exceptions, sdc,
routing, ir, lvs, rtl, drc (69 minutes) and goals. The failures and open items are these:

- antenna, electrical: nothing fails under their pending rows any more, and
  the rows have been removed. The LLR data inputs have their pin buffers,
  and the ECO stage ends with every one of the 400 in place.
- rebuilt: the views committed at 5c853b5 were r25's. After r26's views
  were copied to views/, ``signoff run --only rebuilt`` passed 7 of 7
  (runs/r26/rebuilt.txt).
- clocks: below.
- slack: below. Hold is met in every mode.
- bench, gatesim, coverage, mutants: the listed miss test=residual.

The excerpt is in runs/r26/signoff.txt and the history in runs/signoff.csv.

Setup
=====

The sign-off's worst setup path at the slow corner is the same in func_on
and func_off:

.. code-block:: text

    -0.8341 ns  u_canceller.u_delay_loop.path_valid[1]_reg/Q to
                u_canceller.u_delay_loop.product_ii_low[16]_reg/D
                115 of 19239 (func_on) and 19236 (func_off) endpoints miss,
                by 31.73 ns in all

All 20 worst endpoints of the path split (runs/r26/path_split.txt) belong to
this family: 31 to 35 cell stages, 6.79 to 7.09 ns of cells, 11 to 17 repair
buffers, and a launch register clocked 0.43 to 0.46 ns after its capture
registers. The delay loop's 10,765 cells spread over x 713 to 2,057 um
(10th to 90th percentile), with the operand select far from the products.
The family missed by 1.081 ns in r25 and met in r24, so it moves with the
placement. With ideal clocks the worst path already read -0.69 ns at r25's
repair stage, so balanced clocks alone would not close it.

The ECO stage's setup repair ended after 291 passes, below its limit of
500, having taken the worst path from -0.794 to -0.706 ns by resizing 119
cells. A trial with a limit of 2,000 on r25's routed database stopped after
488 passes at r25's own slack of -0.966 ns, so the pass limit is not what
holds these paths.

Clocks
======

The later clock closed the paths from pwr_iso_en into the sample path's
output registers: none of them is among the worst. It did so by more than
the port budgets allow. At the slow corner the 34 registers sit 1.147 ns
after the mean clk_core arrival (limit 0.5 ns), at typical 0.716 ns and at
fast 0.507 ns. On the ECO stage's own extraction the same delay pair added
0.695 ns to a leaf that arrived at 3.231 ns, against a reference register at
3.341 ns, and the worst of these paths read +0.151 ns. In r25 the registers
stood 0.51 ns before the mean, and in r26 the tree delivered them near it
before the ECO stage, so the fixed delay overshot. One clock pin,
u_demapper.token_last[1]_reg/CLK, reads 173 ps at typical against 150 ps.

Clamps
======

The placement stage moved 78 clamps to the row below the region. The four
scan-output clamps were not among them: their inputs join the scan chains
only in the chains stage, after the move, so they still stand beside their
port. The antenna check passed anyway, with no diode beside a clamp.

Own checks
==========

``make final-checks`` ran in full on the routed database: structure PASS,
scan shift PASS with the canceller on and off, four-state runs A and B PASS.

Figures
=======

checks/figures on the sign-off's report passed:

==========================  =============================  ===========
Figure                      r26                            Limit
==========================  =============================  ===========
Utilization, routed         53.3%                          53% +/- 1
Power at the workload       179.56 mW                      none
Drop VDD, 1.0x / 1.25x      0.383% / 0.478% (4.59 mV)      1.6% / 2%
Drop VDD_SW, 1.0x / 1.25x   0.942% / 1.178% (11.3 mV)      1.6% / 2%
Drop VSS, 1.0x / 1.25x      1.330% / 1.662% (16.0 mV)      1.6% / 2%
==========================  =============================  ===========

Hold is met at +0.048 ns (fast corner), and the workload run annotated all
456,610 pins. The sign-off took 1 h 9 min at 8 checks at a time.

Next steps
==========

- Setup: keep the delay loop's select and its products together, or give
  the operand select a register of its own where the size bar allows it.
- Clocks: size the sample path's later clock from the arrival that the ECO
  stage measures against the mean, so that the registers stay within
  0.5 ns of it, and repair the one clock pin's slew.
- Clamps: move the clamps again after scan stitching.
