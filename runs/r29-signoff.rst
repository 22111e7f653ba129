===================================
r29 Clean rebuild of the r28 flow
===================================

r29 ran ``make signoff`` once, in a clean checkout of commit 73e911c with the
build folder under /var/cache, at 8 threads. The commit holds r28's RTL
(ea9a8bb) and flow (0352a9a), with comments changed in flow/settings.mk,
flow/eco.tcl and rtl/sample_path.v since. r28 had been built in two
checkouts, so no single clean checkout of that flow had yet run to the end.

Every database from synthesis to the final one is byte for byte r28's:
synth.v, chains.odb, repair.odb and route.odb equal those of r28's first
checkout, and eco.odb and final.odb those of its second. The two GDS files
differ only in the dates of their library and structure header records
(BGNLIB and 280 BGNSTR records). The stamps differ, since they hash the scripts,
whose comments changed. The stage figures are therefore r28's (runs/runs.rst
and runs/r28-signoff.rst).

Sign-off
========

``make signoff`` ran ``make final-checks``, ``make views``, the whole
sign-off with ``--record`` and checks/figures. The sign-off ended as
follows:

.. code-block:: text

    SIGNOFF OPEN pcc_demap (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, levels, faults,
    record

No check failed, and every check gave r28's result and figures. The 26
that passed are lock, rebuilt (7 of 7, on the views that r28 committed),
design, size, structure, placement, antenna, equiv, grid, crossings, macros,
parasitics, electrical (28 of 28), slack (60 of 60), corners, power, rtl,
clocks (24 of 24), constrained, exceptions, sdc, lvs, ir, routing, drc and
goals. Setup is +0.021 ns at the slow corner (setup_slack_ns 0.020631) and
hold +0.040 ns (0.03985). bench passes 15 of 16 items and gatesim 22 of 24,
with test=residual failing at -8.9 dB on the RTL and on both netlists, and
mutants and coverage do not run while a bench run fails. The figures that
``--record`` wrote equal those of runs/signoff.csv. The excerpt is in
runs/r29/signoff.txt.

checks/figures passed on the report, as for r28: utilization 52.4%, power
173.00 mW at the workload, and static drop of 0.388%, 0.863% and 1.415% on
VDD, VDD_SW and VSS at the workload (0.485%, 1.078% and 1.769% at 1.25
times).

Own checks
==========

``make final-checks`` passed on the routed database: structure PASS with
its faulty copy failing, scan shift PASS with the canceller on and off
(chains of 1,888, 1,887, 1,887, 241, 1,121, 1,121, 1,120 and 259 flip-flops)
with its faulty copy failing (1,456 errors), and four-state runs A and B PASS
on the routed netlist. The checkout's Makefile predates ``make
fourstate-faulty``, the synchronizer check of run B and the mutant proofs.
Those ran on commit da0da20 against the synthesized netlist, which is r29's
byte for byte: run A and run B passed, each faulty copy failed as it must
(an echo clamp bypassed in run A, the core reset cut and the canceller's
status-request synchronizer stage 2 left without reset in run B), and
``make formal`` and ``make formal-mutants-faulty`` passed. CI passed on
commit da0da20 with an empty HOME in 12 minutes, beside this run.

Timing of the run
=================

``make signoff`` started at 19:13 and wrote the final database at 21:00
(1 h 47 min at 8 threads, against 2 h 05 min for r28's first checkout). The own checks took 7 minutes, the views 9 and the
sign-off 1 h 01 min (its drc line came at 3,680 s), 3 h 04 min in all.
