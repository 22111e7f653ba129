===============================================
r32 ECO on the sign-off's parasitics, sign-off
===============================================

r32 takes r31's ECO database (the reset and delay-loop repairs, stages to
route at e5d815d, ECO stage at f2e0bba) through a new stage, eco-corner
(flow/eco_corner.tcl, commit d0e8eb9), and signs it off.

Cause of r31's setup miss
=========================

r31's ECO stage timed setup at +0.044 ns, and its sign-off missed by
0.012 ns on u_canceller.u_delay_loop.product_rr_low[7] into tap_value[22].
The ECO stage's timing and the sign-off's differ in three settings:

- The checkpoint carries the platform's cut resistances, which setRC.tcl
  sets for wire estimates: 2 ohm on Via1 to Via4 and 0.4 and 0.22 ohm on
  TopVia1 and TopVia2. The kit's technology LEF gives 20, 4 and 2.2 ohm a
  cut, and the sign-off extracts with those.
- The sign-off scales every capacitance by 1.12 at the slow corner and 0.88
  at the fast one (its SPEF's capacitance unit); the ECO stage reads one
  nominal SPEF at both corners.
- The sign-off reads the flow platform's standard-cell Liberty (revision
  0.1.3), and the flow the kit's (revision 0.1.4), which differ in their
  input capacitance ranges and in the last digits of their tables.

Timed in one OpenROAD session on r31's ECO database with the kit's cut
resistances and the slow SPEF scaled by 1.12, the endpoint read -0.0122 ns
with the platform's Liberty, as the sign-off did, and -0.168 ns with the
kit's (195 endpoints short of 0.03 ns). With the kit's Liberty, the cut
resistances and the scaling together cost this endpoint 0.212 ns against
the ECO stage's +0.044 ns, and the platform's Liberty gives 0.156 ns of it
back. r31's record named the scaling alone.

The stage
=========

flow/extract_kit.tcl extracts the ECO database with the kit's cut
resistances in a session of its own: in a first trial the stage extracted
in its own session and then routed, and the detailed router stopped on
non-orthogonal wires at pin patches (DRT-1010) on nets that no round had
touched. flow/eco_corner.tcl reads the platform's Liberty at both corners
and the extracted SPEF scaled to each, sizes cells on setup paths short of
0.03 ns with no new cells, repairs hold to 0.03 ns, reroutes the changed
nets and checks antennas. A trial that allowed buffers stopped on a net
whose global route did not reach its pins (RSZ-0074), so the stage only
sizes.

On r31's ECO database the stage found 5 endpoints short of 0.03 ns (worst
-0.012 ns) and sized 4 cells up: place32958 (sg13g2_buf_4 to buf_8), and
u_canceller.u_delay_loop._33343_ and _33355_ (nand2_1 to nand2_2) and
_33423_ (and2_1 to and2_2). Hold needed nothing (+0.055 ns). It rerouted
10 nets with 0 router violations and found 0 antenna violations, and its
own extraction afterwards reads setup +0.035 ns and hold +0.055 ns.

Runs
====

r32 is a clean checkout of d0e8eb9 with r31's build copied in (r31c, whose
stages to eco ran at e5d815d and f2e0bba). Every stage to eco was unchanged
by its content hash. The eco-corner stage ran at 8 threads in 13 minutes;
a trial at the same commit, before a comment in the stage's header was
reworded, wrote a byte-identical database. ``make views`` then built the
final database and the views, whose Liberty models went into commit a28a466
(the LEF abstract was unchanged). At a28a466, r32 ran the sign-off with
``--record``, with ``make final-checks`` beside it, and checks/figures.

======  ===========  ========  ========  ========  ===========
Stage   Timing       WNS (ns)  TNS (ns)  Hold      DRC markers
======  ===========  ========  ========  ========  ===========
eco     r31, own     +0.044    0         +0.053    0
eco     sign-off's   -0.012    -0.012    +0.055    .
corner  sign-off's   +0.035    0         +0.055    0
======  ===========  ========  ========  ========  ===========

The eco rows are r31's ECO database, timed by the ECO stage (own) and by the
eco-corner stage before its round (the sign-off's settings); the corner row
is the eco-corner stage's database on its own extraction. Setup is at the
slow corner and hold at the fast corner, func_on.

Sign-off
========

The sign-off of r32 (63 min at 8 checks at a time, drc at 3,794 s) ended as
follows (runs/r32/signoff.txt):

.. code-block:: text

    SIGNOFF OPEN pcc_demap (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, levels, faults,
    record

No check failed. slack passed 60 of 60 items: the least setup slack is
+0.0355 ns (setup_slack_ns), on the delay loop at the slow corner in func_on
and func_off, and shift keeps +4.710 ns. Hold is met in every mode and
corner, +0.0546 ns at the fast corner. In shift, hold from scan_in[3] and
scan_in[7] is +0.508 and +0.274 ns, and output hold at scan_out[3] and
scan_out[7] +0.768 and +0.434 ns, as in r31. crossings passed 16 of 16 with
the entries of commit 43831d6. drc, lvs, routing, electrical (28 of 28),
clocks (24 of 24, mean clk_core arrival 3.259 ns at the slow corner),
rebuilt (7 of 7, on the views of a28a466), equiv, rtl, ir, power and goals
passed. bench passes 15 of 16 items and gatesim 22 of 24, open on the listed
miss test=residual alone, and mutants and coverage do not run while it
fails; each has its row in signoff/pending.

checks/figures passed: utilization 52.6%, 173.32 mW at the workload, and
static IR drop of 0.372%, 0.857% and 1.389% on VDD, VDD_SW and VSS (0.465%,
1.072% and 1.736% at 1.25 times the workload), as in r31. ``make
final-checks`` passed: structure, scan shift with the canceller on and off
(its faulty copy failing as it must), and four-state runs A, B and C on the
routed netlist.

Open after r32
==============

- bench, gatesim, mutants and coverage stay open on test=residual alone, so
  the block is not signed off.
- The flow's stages before eco-corner time with the kit's Liberty and the
  checkpoint's cut resistances. They were not changed here, since a change
  to a shared script reruns every stage.
