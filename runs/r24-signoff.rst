==========================================
r24 Sign-off of the refrozen RTL (8957f53)
==========================================

r24 ran ``make signoff`` on a clean checkout of commit 8957f53 at 8 threads,
with the build folder under /var/cache. Synthesis gave 109,947 cells, and the
routed database was written 1 h 51 min after the start. The machine was
stopped while the sign-off's drc, goals, levels and faults checks were still
running, so the run has no verdict line and no report.json. Its build folder
did not survive, and every figure below was read from the logs and the
stages' reports during the run.

Stages
======

The table gives each stage's own report: setup at the slow corner, hold at
the fast corner, func_on, the route and ECO rows on the stages' extraction.

======  ========  ========  ========  ========  ===========
Stage   WNS (ns)  TNS (ns)  Hold      Overflow  DRC markers
======  ========  ========  ========  ========  ===========
repair  -0.594    -13.9     -0.278    .         .
cts     -1.239    -35.4     +0.062    .         .
groute  -1.321    -196      -0.091    0         .
route   -1.002    -33.7     -0.098    .         0
eco     -0.843    -26.2     +0.051    .         0
======  ========  ========  ========  ========  ===========

The die is 3,064.32 x 1,557.36 um (4.772e6 um2), inside the goal of 4.77e6
to 4.95e6 um2. The ECO stage ended with 0 router markers and 0 antenna
violations.

Sign-off
========

These checks passed: lock, design, size, placement, structure, antenna,
equiv, grid, crossings, parasitics, corners, macros, constrained,
exceptions, sdc, power, routing, ir, lvs and rtl. The ir check's log gave
0.42% on VDD, 0.86% on VDD_SW and 1.38% on VSS. The following failed or
stayed open:

- rebuilt: the committed views were those of r21.
- clocks: only its stale pending row failed, because the clock-pin slew at
  typical now passes.
- gatesim: test=residual fails on the synthesized and the final netlist, as
  on the RTL, and had no pending row.
- electrical (open): 11 residual-table address pins over slew at the slow
  corner (worst A_ADDR[5], 0.873 ns against 0.595 ns) and 2 data outputs
  over load (residual table A_DOUT[15] at 86.9 fF, replica bank 1 A_DOUT[1]
  at 71.25 fF, against 64 fF).
- slack (open): setup -0.690 ns at the slow corner in func_on, 24
  endpoints, TNS -12.39 ns. func_off and shift met setup, and hold was met
  in every mode.
- bench, coverage and mutants (open): test=residual reads -8.9 dB, and the
  two others wait for every bench run to pass.

drc, goals, levels and faults were not reached.

Setup
=====

flow/path_split.tcl (fixed in commit 0fbc25a for paths that start at a
port) split the worst paths on the ECO database. Each one starts at the port
pwr_iso_en on the south edge (x = 986 um) and ends in the sample path's
output register dem_smp_data, about 2.2 mm away, through the echo clamp and
the limit comparators.

.. code-block:: text

      #    slack  launch capture   skew   port  cells  wires bufs stages distance
      1   -0.843   3.793   3.370 -0.423  3.650  3.266  0.184    9   18   2249.6
      2   -0.806   3.793   3.372 -0.421  3.650  3.237  0.183    9   18   2315.4

The port's 3.65 ns external delay counts from the mean clk_core arrival of
3.793 ns, and the capture registers, on the ungated tree from the port, are
clocked 0.36 to 0.42 ns before it. Cells and wires take 3.45 ns, where the
port's inside budget is 3.43 ns before derate (specification, section 14.1).
Half of the miss is the capture clock, and half the distance from the port.

Own checks
==========

``make final-checks`` stopped at its path split, which could not split a
path that starts at a port. The own checks were run by hand on the routed
database with the same commands (excerpt in runs/r24/own_checks.txt):

- structure: FAIL. antenna_diode_1_39, added by the ECO stage's first diode
  round beside a clamp in a VDD row, sits on a net from VDD_SW. Commit
  739695b puts such a diode into the region's lowest row.
- scan shift: PASS with the canceller on and off.
- four-state runs: A and B PASS, with the echo back to -13.2 dB after
  power-up.

Fixes after r24
===============

- Commit a2fd40e puts a buffer beside every residual-table address and data
  pin and every SRAM data output.
- Commit 739695b places the antenna diode of a clamp's input net inside the
  region.
- Commit 0fbc25a lets the path split start at a port.

Run r25 takes them. The setup path from pwr_iso_en is left to it unchanged.
