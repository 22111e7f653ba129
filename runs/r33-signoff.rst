=================================================
r33 Tag repair laid out from synthesis, sign-off
=================================================

r33 lays out the sample path's tag repair (commit 8f44a43: tag_seen and
last_tag keep their state through every reset) with every stage from
synthesis, in a clean checkout at 8 threads, and signs it off at commit
1c7bb7b, which commits its views.

The repair
==========

tag_seen was cleared while rst_core_n and rst_ring_n were both asserted,
while last_tag kept following the samples presented. A sample presented
during both resets, or both resets between the two samples of a symbol,
left the first sample taken afterwards to start phase 0 whatever its tag, so
the canceller paired the second sample of one symbol with the first of the
next until the next canceller reset. test=resets now holds four such cases
(commit 6689328). On df9c146's RTL it fails with 133 mismatches (121
samples that leave echo, phase 1 at -8.5 to -9.2 dB against -33 dB on phase
0, and PTR reading 470 for 469), and on 8f44a43's RTL it passes. The four-state
runs A, B and C pass on r33's synthesized netlist and on its routed one.

Layout
======

The change to one register's reset gave a different synthesized netlist
(108,822 cells against r31's 109,154), and with it a different placement and
clock tree. Each stage's own report (setup at the slow corner, hold at the
fast corner, func_on):

======  ========  ========  ========  =========  =======  ========  ========
Stage   r33 WNS   r33 TNS   r33 hold  Overflow   DRC      r31 WNS   r31 TNS
======  ========  ========  ========  =========  =======  ========  ========
repair  -0.236    -3.94     -0.273    .          .        +0.004    0
cts     -0.473    -22.9     +0.078    .          .        -0.016    -0.047
groute  -0.931    -196      +0.014    0          .        -0.894    -201
route   -0.517    -33.7     -0.053    .          0        -0.934    -14.3
eco     -0.504    -23.2     +0.059    .          0        +0.044    0
corner  -0.564    -26.0     +0.078    .          0        +0.035    0
======  ========  ========  ========  =========  =======  ========  ========

The corner rows are the eco-corner stage's database on its own extraction
with the sign-off's settings (r31's column there is r32's). After the ECO
stage 99 endpoints missed setup, all in the canceller: write_value of the
second MAC lane (28), the delay loop's tap_value (22), energy_held (9) and
products (20), the replica window's unread_accepted (13) and room (1), the
lane's update_common (5) and one residual-estimator product. On the worst of
them the tree clocks the capturing register 0.3 to 0.6 ns earlier than the
launching one:

==========================================  =======  =======  ======  =======
Endpoint                                    Launch   Capture  CRPR    Slack
==========================================  =======  =======  ======  =======
g_lane[1].u_mac_lane.write_value[13]        3.430    2.971    0.207   -0.504
u_delay_loop.tap_value[5]                   3.393    2.816    0.145   -0.486
u_delay_loop.energy_held[21]                3.192    2.879    0.248   -0.359
u_delay_loop.product_ri_high[21]            3.401    2.981    0.145   -0.338
u_replica_window.unread_accepted[6]         3.385    2.863    0.193   -0.172
==========================================  =======  =======  ======  =======

Clock arrivals are in ns at the slow corner on the ECO stage's extraction.
The ECO stage's sizing recovered 0.013 ns and the eco-corner stage's
0.005 ns.

Trial r33b: clock delays on early capture registers
---------------------------------------------------

In a copy of r33's build, the eco-corner stage was given a step before its
sizing that moves a failing register's clock pin onto a new net behind a
delay cell and a buffer from its leaf, when the register's own output paths
have room, and otherwise pushes the register at the end of its worst output
path. Three versions moved 104, 80 and 90 registers on 44, 34 and 41 new
nets. runs/r33/clock_delay_trial.patch holds the last version, against
flow/eco_corner.tcl of commit 8f44a43, and is not part of the flow. The
worst endpoint stayed at -0.579 to -0.583 ns before sizing: tap_value[5]
needs 0.61 ns, its outputs into energy_held were short by 0.25 ns, and the
chain through energy_held holds less room than the two need together. The
trial also gave registers with room of several ns a delay of 1.3 ns, which
the hold repair would then have to pay for. It was stopped before its
reroute, and r33 went to the sign-off as built.

Sign-off
========

The sign-off of r33 (68 min at 8 checks at a time, drc at 3,734 s) ended
as follows (runs/r33/signoff.txt):

.. code-block:: text

    SIGNOFF FAIL pcc_demap (not signed off): 23 passed; failed: power, ir,
    slack; open: bench, coverage, mutants, gatesim; not applicable: frozen,
    levels, faults, record

slack fails on setup at the slow corner in func_on and func_off, -0.5645 ns
from u_canceller.u_delay_loop.product_apply_reg to tap_value[5], with 100
endpoints missing by 25.98 ns in all, as the eco-corner stage reported.
Hold is met in every mode and corner (+0.0755 ns). crossings (16 of 16),
equiv, rtl, drc, lvs, routing, antenna, electrical (28 of 28), clocks (24
of 24), rebuilt (7 of 7) and the rest passed. bench passes 15 of 16 items
and gatesim 22 of 24, with every run but test=residual passing on the
synthesized and final netlists from three random starts and from all ones.
The cell area is 2.114e6 um2 against r32's 2.016e6 and the wire length
7.95e6 um against 7.28e6.

power and ir reached no verdict. Their activity run of test=workload on the
final netlist, which starts from all zeros, fails from sample 30 on (8,777
mismatches, the same with seeds 2 to 7 in reruns of the sign-off's binary):

.. code-block:: text

    MISMATCH core edge 1462 ring edge 267: dem_smp 00f_09e134, model
    00f_09e131, case sample 30

The synthesized netlist holds no tag_seen register. The register has no
reset and can only be set, so synthesis took its unknown power-up value as
1 and removed it, which equiv and rtl accept, since an unknown of the RTL
matches either value. The netlist therefore compares the first sample after
power-up with last_tag's power-up value. From all zeros that value equals
the workload's first tag (0), so the canceller starts a symbol later than
the bench expects. The RTL runs pass, and gatesim's random starts and all
ones give a last_tag that differs from 0. The
behaviour after power-up is the one interface 2.1 gives, but the bench's
workload case does not allow for it. checks/figures stops on the ir check's
missing verdict, so r33 has no figures for utilization, power or IR drop.

make final-checks passed: structure, scan shift with the canceller on and
off (its faulty copy failing as it must), and four-state runs A, B and C on
the routed netlist.

Open after r33
==============

- Setup misses by about 0.56 ns on the canceller's early-clocked registers.
  r31's stages met setup on r31's netlist after the ECO stage. A fix belongs
  in the clock tree stage or in the placement of the delay loop and the MAC
  lanes, since sizing after routing and the trial's clock delays did not
  reach it.
- power and ir have no verdict while the workload run from all zeros starts
  a symbol late. Either tag_seen becomes a register that synthesis keeps,
  or the bench presents a sample before the first one it judges, so that
  the first phase does not rest on a power-up value. Both need a new run
  or a bench change that was not made here.
- bench, gatesim, mutants and coverage stay open on test=residual alone.
- Pin shapes of the LEF abstract moved with the new netlist (views of
  commit 1c7bb7b against a28a466, for example a west-edge pin from y = 367.82
  to 374.54 um).
