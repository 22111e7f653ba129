==============================================
r31 Layout of the reset and delay-loop repairs
==============================================

r31 lays out the RTL with the five reset and delay-loop repairs and the shift
constraints of the clk_ring chains' scan ports:

- The canceller's domain clock enables follow pwr_iso_en alone, and the ring
  node sits out the clk_ring cycle after every isolated cycle, so rst_core_n
  no longer cuts canceller-node frames (rtl/power_control.v,
  rtl/ring_skip.v).
- rep_ready is cleared at once by the caught canceller reset request.
- pwr_sw_rst_n resets the canceller's clk_ring side at once, and a release
  flag holds that side in reset until the clk_core side has been in reset, so
  the count starts at the eighth clk_core edge for every pulse length.
- The sample path's tag_seen survives rst_core_n alone, so a reset inside a
  symbol keeps the phases (rtl/sample_path.v).
- A delay-loop step pending at a search start or a reload is dropped and no
  longer sets DL_STEP (rtl/delay_loop.v).
- Shift times scan_in[3], scan_in[7], scan_out[3] and scan_out[7] on
  clk_ring, setup and hold (constraints/pcc_demap_shift.sdc).

Runs
====

r30 ran ``make signoff`` in a clean checkout of 7c16d6f, the repairs alone.
Its repair stage read -1.629 ns with ideal clocks on tap_value into the delay
loop's energy_held, a ripple path of 32 cells after synthesis (6.36 ns
unplaced, against 5.98 ns at dfe06d0). The run was stopped at the clock-tree
stage. Commit e5d815d forms the tap energy from carry-save trees and the
prefix adder (5.81 ns unplaced), and checks/energy_equiv compares it with
re x re + im x im over all 2^24 tap values.

r31 ran ``make final`` in a clean checkout of e5d815d at 8 threads and was
stopped in its ECO stage, after the route stage. Its clock-tree database, timed in shift on placement
parasitics, met hold from scan_in[3] by only +0.184 ns and missed it from
scan_in[7] by 0.113 ns at the fast corner, since the ECO stage repairs hold
in func_on only. The ECO stage of commit f2e0bba adds a delay gate beside the
first scan flip-flop of chains 3 and 7. r31b, a checkout of f2e0bba with
r31's stage outputs copied in, found every stage up to route unchanged by its
content hashes and ran the ECO and final stages (the ECO stage's first start
at 7262109 stopped on a stray word in a comment line). r31c, a checkout of
2776db1 (testbench and documents only after f2e0bba) with r31b's outputs,
ran ``make views``. The views went into commit 641791f, and r31c, brought to
641791f, ran the sign-off with ``--record``, ``make final-checks`` beside it
and checks/figures.

The stage figures are printed below (slow corner, func_on, the route and ECO
rows on the stages' own extraction, hold at the fast corner).

======  ========  ========  ========  ========  ===========
Stage   WNS (ns)  TNS (ns)  Hold      Overflow  DRC markers
======  ========  ========  ========  ========  ===========
repair  +0.004    0         -0.280    .         .
cts     -0.016    -0.047    +0.086    .         .
groute  -0.894    -201      -0.097    0         .
route   -0.934    -14.3     -0.084    0         0
eco     +0.044    0         +0.053    .         0
======  ========  ========  ========  ========  ===========

After routing, the worst paths ran from u_residual_table.result_bank_reg into
u_demapper.residual_low (-0.934 ns, a mux2_1 driving 0.168 pF), as in r28.
The ECO stage added 49 and 7 antenna diodes and the 2 scan-input delay
gates, resized 59, 42 and 19 cells, inserted 21 buffers and 119 hold
buffers, and ended with 0 router markers. 109,154 cells were synthesized.

Sign-off
========

The sign-off of r31c (62 min 48 s at 8 checks at a time, drc at 3,750 s)
ended as follows (runs/r31/signoff.txt):

.. code-block:: text

    SIGNOFF FAIL pcc_demap (not signed off): 24 passed; failed:
    crossings, slack; open: bench, coverage, mutants, gatesim; not
    applicable: frozen, levels, faults, record

drc, lvs, routing, electrical (28 of 28), clocks (24 of 24), rebuilt (7 of 7,
on the views committed at 641791f), equiv, rtl, ir, power and goals passed.
Setup misses by 0.012 ns (setup_slack_ns -0.012184) on one endpoint at the
slow corner in func_on and func_off, u_canceller.u_delay_loop.product_rr_low[7]
into tap_value[22]. Hold is met in every mode and corner (+0.055 ns, fast
corner). In shift, hold from scan_in[3] and scan_in[7] is +0.508 and
+0.274 ns at the fast corner, behind the ECO stage's delay gates, and the
output hold of scan_out[3] and scan_out[7] is +0.768 and +0.434 ns, all now
timed on clk_ring. crossings failed on 4 items: the new release flag
(core_release_n into u_release_sync) had no entry, and the entries for
core_delay_n and for pwr_iso_en into the clk_ring reset matched nothing.
Commit 43831d6 updates them, and ``signoff run --only crossings`` on r31's
database at that commit passes 16 of 16. bench passes 15 of 16 items and
gatesim 22 of 24, open on test=residual alone, and mutants and coverage do
not run while it fails. The mean clock arrival at the slow corner is 3.259 ns
(3.558 ns in r29), and 109,073 cells were synthesized as the sign-off counts
them.

checks/figures passed: utilization 52.6%, 173.32 mW at the workload, and
static IR drop of 0.372%, 0.857% and 1.389% on VDD, VDD_SW and VSS (0.465%,
1.072% and 1.736% at 1.25 times the workload). ``make final-checks`` passed:
structure, scan shift with the canceller on and off, and four-state runs A,
B and C on the routed netlist.

Testbench runs against dfe06d0
==============================

The four added checks run inside three of the sign-off's twelve runs, its
bound on the bench. Built with dfe06d0's RTL and this testbench, test=resets
fails with 342 mismatches (phase 1 left at -8.5 dB after rst_core_n inside a
symbol, and SEARCH_LAG 07fe against 07ff with a step pending at the search
start), test=ring fails on frames whose header came back replaced (frame 4207,
header 0004, did not return), and test=backpressure fails on rep_ready high at
the first three clk_core edges after a short rst_ring_n pulse and on PTR one
or two below its value after the short pwr_sw_rst_n pulses. Each check also
runs alone (+test=core_reset_ring, reset_pulse, core_reset_phase and
step_drop, not in the sign-off's list), and on dfe06d0's RTL these fail with
8,013, 959, 148 and 3 mismatches. Every run passes on the repaired RTL but
test=residual, the listed miss.

Open after r31
==============

- Setup misses by 0.012 ns on one endpoint at the slow corner. The ECO
  stage's own timing read +0.044 ns on nominal parasitics. The sign-off
  times the slow corner with 1.12 times the extracted capacitance, and round
  1b's margin of 0.05 ns does not cover that on this path. A sizing round
  with the sign-off's scaling, as a scripted stage on the routed database,
  is the next step.
- bench, gatesim, mutants and coverage stay open on test=residual alone.
