=================================
r28 Full run of the echo register
=================================

r28 built the RTL of commit ea9a8bb (specification, section 15) in a clean
checkout with the build folder under /var/cache, at 8 threads. It has these
changes after r27:

- the sample path registers the clamped echo on VDD before the subtraction
  and delays the samples one stage more, so pwr_iso_en ends at the echo
  register and rx to dem_smp takes 13 cycles (ea9a8bb, design review,
  section 7);
- the core is 3,009.12 x 1,504.44 um with margins of 30.24 um, for 53% +/- 1
  of r27's occupancy within the outline goal (ea9a8bb, specification, 11.3);
- the ECO stage aims the dem_smp registers' clocks at the mean clock arrival
  (ea9a8bb), splits clock nets over 8 loads and moves a register pin only onto
  a leaf with room (439815f, first tried on r27's routed database as 1842df3);
- the ECO stage's round 1b sizes up the setup misses on the extracted routed
  round, with no new buffers and the hold gates kept (0352a9a).

The run went in two steps. The first checkout, on commit e3916df (whose flow
is that of ea9a8bb), ran ``make final`` from synthesis to the final
database. An early ``signoff run --only slack,electrical,clocks`` on that
database read setup at -0.023 ns on 2 endpoints and passed electrical and
clocks. Round 1b was written for those 2 endpoints. A second checkout on
commit 0352a9a took a copy of the first one's stage outputs up to the route
stage, and its ``make final`` found every stage up to route current and
reran only the ECO and final stages. The records below are the second
checkout's. Its ``make views`` built the views, which commit 368f9e3 holds
with signoff/pending renewed, and on that commit the steps of ``make
signoff`` after the views ran one by one in the same build folder:
``make final-checks``, the whole sign-off with ``--record``, and
checks/figures. Synthesis gave 108,271 cells, 113 fewer than r27 with 67
more flip-flops. Where the mapping changed was not traced.

Stages
======

The table gives each stage's own report: setup at the slow corner, hold at
the fast corner, func_on, the route and ECO rows on the stages' extraction.
The rows up to route are the first checkout's, which the second one reused.

======  ========  ========  ========  ========  ===========
Stage   WNS (ns)  TNS (ns)  Hold      Overflow  DRC markers
======  ========  ========  ========  ========  ===========
repair  -0.154    -1.81     -0.343    .         .
cts     -0.214    -3.40     +0.076    .         .
groute  -1.075    -209      -0.034    0         .
route   -0.654    -9.66     -0.055    0         0
eco     -0.067    -0.125    +0.051    .         0
======  ========  ========  ========  ========  ===========

At the repair stage, with ideal clocks, the worst path ran from
u_canceller.stage_valid[1] through the delay loop's step logic into the
replica window's unread counts (-0.154 ns), and the paths from pwr_iso_en
met. r27's repair stage had read -0.921 ns on those. After routing, the worst
paths were u_residual_table.result_bank_reg into u_demapper.residual_high
(-0.654 ns) and pwr_iso_en into u_ring_skip.stage_data (-0.560 ns, bounded
to one core period from the mean clock arrival).

The ECO stage's first round added 52 antenna diodes, split one clock net
(lane 0's filter clock root, 16 loads, into two), moved two register clock
pins from trunk to leaf nets, put back 8 pin buffers, resized 51 cells for
setup and inserted 80 hold buffers. Round 1b extracted the routed round,
found 42 endpoints below its 0.05 ns margin, resized 45 cells and added 6
hold buffers. The residual path then met on the stage's extraction. Round 2
added 5 diodes. The stage ended with 0 router markers and 0 antenna
violations. Its own timing still reads -0.067 ns from pwr_iso_en into
u_ring_skip.stage_data, where the sign-off reads +1.096 ns, as in r27 (-0.69
and +0.43 ns): the stage takes the bound's mean arrival from its own
session.

Sign-off
========

``signoff run signoff/pcc_demap.toml -j 8 --record`` ended as follows:

.. code-block:: text

    SIGNOFF OPEN pcc_demap (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, levels, faults,
    record

No check failed. These passed: lock, rebuilt, design, size, placement,
structure, antenna, equiv, grid, crossings, macros, power, parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc, rtl, lvs,
ir, routing, drc and goals. The four open checks stay open on the listed
miss test=residual and nothing else: bench passes 15 of 16 items, gatesim 22
of 24 (test=residual on the synthesized and the final netlist), and mutants
and coverage run only when every bench run passes. rebuilt passes 7 of 7
with the views of commit 368f9e3. The excerpt is in runs/r28/signoff.txt
and the history in runs/signoff.csv.

Setup
=====

The sign-off's worst setup path at the slow corner is +0.021 ns, in func_on
and func_off, from u_canceller.g_lane[0].u_mac_lane.update_common_low[0]
into the lane's write register. Hold is met at +0.040 ns (fast corner).
The paths from pwr_iso_en end at the echo register: +0.381 ns at the slow
corner into u_sample_path.echo_held_data[6]_reg (the sign-off's endpoint
table). The 34 dem_smp registers take only register paths.

The path split of the ECO database (runs/r28/path_split.txt) has its 20
worst endpoints at +0.038 to +0.070 ns on the stage's extraction. Twelve of
them are demapper paths whose launch registers (distance_group) are clocked
0.57 to 0.60 ns after their captures. Two run from stage_valid[1] through the
delay loop into the replica window's counts, over 1.6 to 1.8 mm. In the
clock tree the ungated core registers sit behind a chain of 17 delay buffers
that balances them against the gated branches, and the mean clock arrival is
3.558 ns at the slow corner (runs/r28/clock_sinks.txt).

Clocks
======

The ECO stage found the dem_smp registers 0.357 to 0.400 ns after the mean
clock arrival (3.359 ns), all within its limit of 0.42 ns, and moved none
(runs/r28/eco_clock_move.txt). After the stage's extraction the furthest,
dem_smp_data[5], stood 0.400 ns after the mean of 3.355 ns.

Own checks
==========

``make final-checks`` ran in full on the routed database: structure PASS,
scan shift PASS with the canceller on and off (chains of 1,888, 1,887,
1,887, 241, 1,121, 1,121, 1,120 and 259 flip-flops), four-state runs A and B
PASS, each structure and scan check with its faulty copy failing as it must.
The four-state checks' faulty copies (a bypassed echo clamp in run A, a cut
core reset in run B) were run by hand on the synthesized netlist and failed
as they must, and run A failed on every sample with the latency set back to
12. ``make formal`` passes on the RTL, and CI passed on commit 73afdb8 with an
empty HOME beside the sign-off.

Figures
=======

checks/figures on the sign-off's report passed:

==========================  =============================  =============================  ===========
Figure                      r28                            r27                            Limit
==========================  =============================  =============================  ===========
Utilization, routed         52.4%                          51.0% (failed)                 53% +/- 1
Power at the workload       173.00 mW                      173.28 mW                      none
Drop VDD, 1.0x / 1.25x      0.388% / 0.485% (4.65 mV)      0.384% / 0.480% (4.61 mV)      1.6% / 2%
Drop VDD_SW, 1.0x / 1.25x   0.863% / 1.078% (10.4 mV)      0.876% / 1.095% (10.5 mV)      1.6% / 2%
Drop VSS, 1.0x / 1.25x      1.415% / 1.769% (17.0 mV)      1.454% / 1.817% (17.4 mV)      1.6% / 2%
Setup, slow corner          +0.021 ns                      -0.966 ns                      0
Hold                        +0.040 ns                      +0.039 ns                      0
==========================  =============================  =============================  ===========

The utilization of 52.4% lies 0.4 points inside the band, below the 52.6%
expected from r27's occupancy: the sign-off's cell area fell from 2.013e6 to
2.006e6 um2. The die is 4.804e6 um2, inside the outline goal.

Timing of the run
=================

The first checkout's ``make final`` started at 14:10 and wrote the final
database at 16:15 (2 h 05 min at 8 threads). The second checkout's ECO and
final stages took 26 minutes, its views 12 minutes, and the sign-off
1 h 04 min (its drc line came at 3,821 s) at 8 checks at a time.
