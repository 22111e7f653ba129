==================================
r27 Full run of the delay loop RTL
==================================

r27 ran ``make signoff`` at 8 threads in a clean checkout with the build
folder under /var/cache, on commit 08454ea for every layout stage. It builds
the RTL of commit 94273f6 (specification, section 15) with these changes
after r26:

- synthesis sorts the design after splitnets, dfflibmap and ABC and runs ABC
  in one thread (9c3235c), so that it repeats byte for byte;
- the delay loop's Booth products take their conjugate operand from a
  register, and hold their products masked by the apply bit (94273f6);
- the chains stage moves the four scan-output clamps below the region once
  their inputs come from the chains (a75ccdb);
- the ECO stage moves the sample path's output registers toward the mean
  clock arrival by what each leaf needs, in place of r26's fixed delay gate,
  and moves register clock pins off trunk nets where their slew is high
  (a75ccdb to 08454ea).

Before the sign-off began, the checkout moved to commit 3b4177f, which
renews signoff/pending from the ECO stage's reports and changes no input of
any layout stage. Synthesis gave 108,384 cells (109,947 in r26).

A second checkout of the same commit (r27b) ran the flow to the views beside
r27 at the same thread count. Every database, netlist and DEF of the two runs
is byte-identical, from synthesis to the final database; the SPEF files differ
only in their date line and the GDS files only in their time stamps. In r26,
two syntheses of the same RTL had already differed in the order of names, so
no stage after them repeated. Later, r27b's checkout moved to commit 9462a71,
whose RTL differs from 94273f6 by one comment, and its make reran synthesis
through global placement: the netlist and the databases came out
byte-identical to r27's again.

Stages
======

The table gives each stage's own report: setup at the slow corner, hold at
the fast corner, func_on, the route and ECO rows on the stages'
extraction.

======  ========  ========  ========  ========  ===========
Stage   WNS (ns)  TNS (ns)  Hold      Overflow  DRC markers
======  ========  ========  ========  ========  ===========
repair  -0.921    -20.1     -0.297    .         .
cts     -1.640    -53.8     +0.058    .         .
groute  -1.321    -219      -0.061    0         .
route   -0.979    -35.1     -0.062    0         0
eco     -1.077    -31.9     +0.046    .         0
======  ========  ========  ========  ========  ===========

At the repair stage, with ideal clocks and placement parasitics, every
clk_core path between registers met (an OpenSTA session on the repair
database: the delay loop's worst product at +0.01 ns), and only the paths
from pwr_iso_en into the sample path's output registers missed (-0.92 ns).
r26's repair stage had read -0.843 ns on the delay loop.

The route stage left 59 nets over the antenna ratio. The ECO stage added 60
diodes in its first round and 3 in its second, put back the 17 pin buffers
that the clock-tree stage's repair had removed (400 after it) and inserted
100 hold buffers. It ended with 0 router markers and 0 antenna violations.
Its setup repair stopped after 313 passes with the worst path at
-1.082 ns, having resized 46 cells.

Sign-off
========

``signoff run signoff/pcc_demap.toml -j 8 --record`` ended as follows:

.. code-block:: text

    SIGNOFF FAIL pcc_demap (not signed off): 22 passed; failed: clocks,
    electrical, rebuilt; open: bench, coverage, mutants, gatesim, slack;
    not applicable: frozen, levels, faults, record

These passed: lock, design, size, structure, placement, equiv, antenna,
crossings, grid, parasitics, corners, power, macros, exceptions, constrained,
sdc, routing, ir, lvs, rtl, drc and goals. The failures and open items are these:

- rebuilt: the views committed at 3b4177f were r26's. With r27's views
  committed (9462a71), ``signoff run --only rebuilt`` passed 7 of 7 on the
  build folder of r27b (runs/r27/rebuilt.txt), which shows that a new run of
  the commit rebuilds the committed views.
- clocks: all 24 items pass, port skew and clock-pin slew among them. Only
  the pending row that r27's ECO report had led to keep fails, and it has
  been removed.
- electrical: below.
- slack: below. Hold is met in every mode.
- bench, gatesim, coverage, mutants: the listed miss test=residual.

The excerpt is in runs/r27/signoff.txt and the history in runs/signoff.csv.

Setup
=====

The sign-off's worst setup path at the slow corner, func_on:

.. code-block:: text

    -0.96599 ns  pwr_iso_en to u_sample_path.dem_smp_data[19]_reg/D
                 24 of 19,272 endpoints miss, by 19.23 ns in all

func_off (pwr_iso_en held high) and shift meet setup. Every other path
group meets, the paths from pwr_iso_en into u_ring_skip.stage_data (bounded
to one core period) at +0.43 ns on the sign-off's extraction, after -0.69 ns
on the ECO stage's own.

All 20 worst endpoints of the path split (runs/r27/path_split.txt) start at
pwr_iso_en: half a period of input delay (3.65 ns), 3.3 to 3.5 ns of cells
in 16 to 19 stages with 7 to 10 repair buffers, over 2.2 to 2.6 mm from the
pin at the south edge (x = 1,007 um) through the echo's clamps near the east
end of the region's boundary into the 24-bit subtraction of the echo from
the sample. The capture registers are clocked 0.30 to 0.44 ns before the
port's reference register once derates are applied, and a port path takes
no reconvergence credit. The ECO stage's setup repair found nothing to gain
on them (313 passes, the worst at -1.082 ns).

The delay loop, r26's worst family at -0.834 ns, meets: none of its
endpoints is among the sign-off's or the path split's worst, and with ideal
clocks at the repair stage its worst product read +0.01 ns.

r26 met the pwr_iso_en paths only because its later clock put these
registers 1.147 ns after the mean, which the port budgets forbid. They
cannot meet by clocking alone within 0.5 ns of the mean. Two fixes remain:

- The echo's output register moved behind its clamp, onto VDD, so that the
  clamp feeds a register and pwr_iso_en no longer passes the subtraction.
  This changes the RTL (canceller, pcc_demap and the crossing table of the
  interface) and needs its own review and bench runs.
- A shorter clock insertion delay (3.25 ns mean at the slow corner), which
  shrinks the 5% derate on these paths.

Electrical
==========

electrical fails on fanout alone, in every mode and corner: two clock pins
drive more than Liberty's 8 loads.

.. code-block:: text

    clkbuf_0_u_canceller.g_lane[0].u_mac_lane.clk_filter/X   16 loads
    clkbuf_leaf_170_clk_core_regs/X                          9 loads

Clock tree synthesis left the first, a root buffer of lane 0's filter clock
(r26's tree had none). The ECO stage made the second, when it moved a
register's clock pin (0.153 ns of slew at the slow corner, just over its
limit of 0.15 ns) from a trunk net onto the nearest leaf, which already drove
8. Commit 1842df3 gives the ECO stage a step that copies the buffer of any
clock net over 8 loads and shares its loads, and moves a pin only above
0.17 ns and only onto a leaf with room. Run on a copy of r27's routed
database at 4 threads, that ECO stage left no clock net over 8 loads
(largest 8), 0 router markers and 0 antenna violations, setup at -1.069 ns
and hold at +0.046 ns. Commit be4e61e reverts it on main, so that main's
flow stays r27's until a full run builds the change.

Clocks
======

At the start of the ECO stage the sample path's 34 output registers stood
0.38 to 0.49 ns after the mean clock arrival of the port budgets (3.296 ns at
the slow corner, routed parasitics). The stage moved the registers of 12
leaves that were later than 0.42 ns onto a buffer fed one or two levels up
the tree, which its own timing put 0.27 to 0.41 ns after the mean
(runs/r27/eco_clock_move.txt). After the stage's extraction the furthest,
dem_smp_tag[4], stood 0.500 ns after the mean, and the sign-off passes port
skew at every corner. One register clock pin moved from a trunk net to a
leaf (see Electrical).

Own checks
==========

``make final-checks`` ran in full on the routed database: structure PASS,
scan shift PASS with the canceller on and off, four-state runs A and B PASS.
``make formal`` (the operand register's induction proof) passes on the RTL,
and CI passed on commit 5ac7797 with an empty HOME in 19 minutes beside the
layout runs.

Figures
=======

checks/figures on the sign-off's report passed:

==========================  =============================  ===========
Figure                      r27                            Limit
==========================  =============================  ===========
Utilization, routed         51.0% (fails)                  53% +/- 1
Power at the workload       173.28 mW                      none
Drop VDD, 1.0x / 1.25x      0.384% / 0.480% (4.61 mV)      1.6% / 2%
Drop VDD_SW, 1.0x / 1.25x   0.876% / 1.095% (10.5 mV)      1.6% / 2%
Drop VSS, 1.0x / 1.25x      1.454% / 1.817% (17.4 mV)      1.6% / 2%
==========================  =============================  ===========

checks/figures fails on utilization alone: 51.0% of the core against
53% +/- 1, where r26 read 53.3% on the same core. The sign-off's cell area
fell from 2.118e6 to 2.013e6 um2, and synthesis gives 1,563 fewer cells. The
die-area goal of 4.77e6 to 4.95e6 um2 leaves a core of about 3,024 x
1,512 um (die 4.772e6 um2), where the same occupancy reads about 52.0%. That
change has not been run. Hold is met at +0.039 ns, and power is 173.28 mW
(179.56 mW in r26).

Timing of the run
=================

Synthesis started at 09:46 and the final database was written at 11:44,
1 h 58 min for every stage at 8 threads beside r27b. The own checks and the
views took 23 minutes, and the sign-off 1 h 19 min at 8 checks at a time (its
drc line came at 4,722 s).
