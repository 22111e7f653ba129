==================================
r25 Release run of commit 739695b
==================================

r25 ran ``make signoff`` on a clean checkout of commit 739695b at 8 threads,
with the build folder under /var/cache. It builds the frozen RTL of commit
8957f53 with three flow changes after r24: a buffer beside every
residual-table address and data pin and every SRAM data output (a2fd40e),
the path split of port paths (0fbc25a), and the antenna diode of a clamp's
input net placed inside the region (739695b). Synthesis gave 109,947 cells,
and the final database was written 2 h 49 min after the start, beside a CI
run in its first 17 minutes. The floorplan table is identical to r24's.

Stages
======

The table gives each stage's own report: setup at the slow corner, hold at
the fast corner, func_on, the route and ECO rows on the stages'
extraction.

======  ========  ========  ========  ========  ===========
Stage   WNS (ns)  TNS (ns)  Hold      Overflow  DRC markers
======  ========  ========  ========  ========  ===========
repair  -0.694    -27.3     -0.341    .         .
cts     -0.953    -58.9     +0.075    .         .
groute  -1.801    -264      -0.121    0         .
route   -1.589    -89.0     -0.101    0         0
eco     -0.995    -54.5     +0.043    .         0
======  ========  ========  ========  ========  ===========

The ECO stage added 69 antenna diodes in its first round and 7 in its
second, 3 of them in the region beside a clamp, and ended with 0 router
markers and 1 antenna violation.

Sign-off
========

``signoff run signoff/pcc_demap.toml -j 8 --record`` ended as follows:

.. code-block:: text

    SIGNOFF FAIL pcc_demap (not signed off): 21 passed; failed: antenna,
    rebuilt, goals; open: bench, coverage, mutants, gatesim, slack,
    electrical; not applicable: frozen, levels, faults, record

These passed: lock, design, size, structure, placement, grid, equiv,
crossings, macros, parasitics, corners, power, constrained, clocks,
exceptions, sdc, routing, ir, lvs, rtl and drc (82 minutes). The failures
and open items are these:

- antenna: one net over the Metal4 ratio (below).
- rebuilt: the views committed at 739695b were r21's. After r25's views
  were copied to views/, ``signoff run --only rebuilt`` passed 7 of 7
  (runs/r25/rebuilt.txt).
- goals: only the stale pending row of the die-area goal, which the die of
  4.772e6 um2 meets. The row has been removed.
- slack, electrical: below. Hold is met in every mode (+0.008 ns at the
  worst).
- bench, gatesim, coverage, mutants: the listed miss test=residual.

The excerpt is in runs/r25/signoff.txt and the history in runs/signoff.csv.

Setup
=====

The sign-off's worst setup path at the slow corner is the same in func_on
and func_off:

.. code-block:: text

    -1.0814 ns  u_canceller.u_delay_loop.path_valid[0]_reg/Q to
                u_canceller.u_delay_loop.product_rr_low[23]_reg/D
                func_on: 156 of 19239 endpoints miss, by 44.54 ns in all
                func_off: 132 of 19236 endpoints miss, by 34.02 ns in all

The path split on the ECO database (runs/r25/path_split.txt) gives 34 cell
stages and 7.35 ns of cells for it. path_valid selects the high or low half
of each of four operands, and the selected half enters a Booth product in
the same cycle. In r24 these paths met and were not among the worst 20. The
second family is the one that r24 missed on:

.. code-block:: text

      #    slack  launch capture   skew   port  cells  wires bufs stages distance  start -> end
      1   -0.995   3.526   3.129 -0.397  0.000  7.351  0.127   14   34    118.9  path_valid[0] -> product_rr_low[23]
      6   -0.745   3.690   3.178 -0.512  3.650  3.145  0.185   10   19   2241.6  pwr_iso_en -> dem_smp_data[23]

The capture registers of the pwr_iso_en paths are clocked 0.51 ns before the
mean clk_core arrival, from which the port's external delay counts. A probe
on a copy of r25's ECO database gave each of the 13 clock leaves of the
sample path's 34 output registers a delay cell and a buffer (about 0.7 ns at
the slow corner), repaired hold, rerouted and extracted. The worst
dem_smp_data endpoint went from -0.745 to -0.04 ns, and the registers' hold
stayed met after 47 hold buffers (runs/r25/skew_probe.tcl and
skew_probe.txt). The output ports' setup was not reported on the probe's
extraction. An estimate on the global-route database, before any delay, gave
them 1.46 ns and the registers' inputs from other registers 2.08 ns. The
probe is not part of the flow, and no sign-off ran on it.

Electrical
==========

The residual-table address pins of r24 (0.873 ns against 0.595 ns) pass
with their pin buffers. Seven LLR data inputs of bank 1's low word (worst
A_DIN[7], 0.659 ns) are over slew at the slow corner, since the LLR data
inputs have no pin buffer, and bank 0's high-word A_DOUT[18] drives
76.5 fF against 64 fF. Its pin buffer is one of 12 of the 272 that later
repair passes removed.

Antenna
=======

net53172, the VDD_SW input of the scan-output clamp u_iso_scan._9_, is over
the Metal4 cumulative ratio (215.6 against 200). The ECO stage put its diode
into the region's lowest row, as commit 739695b does for every clamp input,
and there the diode no longer protects the clamp's gate. The structure
check passes, where in r24 it failed on a diode beside a clamp.

Own checks
==========

``make final-checks`` ran in full on the routed database (excerpt in
runs/r25/own_checks.txt): structure PASS, scan shift PASS with the
canceller on and off, four-state runs A and B PASS, with the echo back to -13.2 dB after
power-up in run A.

Figures
=======

checks/figures on the sign-off's report:

==========================  =============================  ===========
Figure                      r25                            Limit
==========================  =============================  ===========
Utilization, routed         54.3%                          53% +/- 1
Power at the workload       179.66 mW                      none
Drop VDD, 1.0x / 1.25x      0.414% / 0.518% (4.97 mV)      1.6% / 2%
Drop VDD_SW, 1.0x / 1.25x   0.942% / 1.178% (11.3 mV)      1.6% / 2%
Drop VSS, 1.0x / 1.25x      1.403% / 1.754% (16.8 mV)      1.6% / 2%
==========================  =============================  ===========

The utilization is outside its target, so checks/figures failed and the
make target ended with an error after the sign-off. A die of about
4.89e6 um2, inside the die-area goal, would give 53%.

Next steps
==========

- Setup: register the operand halves of the delay loop's products before
  the Booth multipliers (an RTL change after freeze), and give the sample
  path's output registers a later clock as the probe did.
- Electrical: a pin buffer on every LLR data input, with every pin buffer
  kept through later repair passes.
- Antenna: a buffer in the region beside a clamp in place of its diode.
- Utilization: a core of about 3,060 x 1,530 um.
