=========================
pcc_demap release 1.0
=========================

Release 1.0 is commit 739695b. Run r25 built it from a clean checkout with
one ``make signoff`` at 8 threads: synthesis to GDS with the ECO stage, the
own checks of the routed design, the hand-off views and the whole sign-off
with ``--record``. The RTL is the frozen RTL of commit 8957f53. The block is
not signed off, so ``signoff run --release`` was not run. Run r25's record
(runs/r25-signoff.rst) gives the stages, causes and next steps.

1 Verdict
=========

The release run's sign-off ended SIGNOFF FAIL: 21 checks passed, antenna,
rebuilt and goals failed, and bench, coverage, mutants, gatesim, slack and
electrical stayed open on their pending rows. The table gives each check
that did not pass, with its state after the run.

==========  ==============================================  ===============
Check       On r25                                          After the run
==========  ==============================================  ===============
antenna     1 net over the Metal4 ratio (215.6 against      open, pending
            200) at a clamp input
rebuilt     the committed views were r21's                  7 of 7 pass on
                                                            r25's views
goals       stale pending row of the met die-area goal      row removed
slack       setup -1.081 ns in func_on and func_off         open, pending
electrical  7 LLR data inputs over slew, 1 LLR data output  open, pending
            over load
bench       test=residual, a listed miss                    open, pending
gatesim     test=residual on both netlists                  open, pending
coverage    waits for every bench run to pass               open, pending
mutants     waits for every bench run to pass               open, pending
==========  ==============================================  ===============

checks/figures failed on utilization (54.3% routed against 53% +/- 1) and
passed on power (179.66 mW) and the static drop of each rail.

2 Exit criteria
===============

The table gives each exit criterion with its result on run r25.

==================================  ==============================================  ========
Criterion                           Result on r25                                   State
==================================  ==============================================  ========
Sign-off in func_on, func_off and   setup misses by 1.081 ns in func_on and         open
shift                               func_off; shift meets setup; hold met in every
                                    mode
LVS clean on VDD, VDD_SW and VSS    lvs passes (11 of 11)                           met
Static IR drop per rail at 1.0x     VDD 0.41%, VDD_SW 0.94%, VSS 1.40% against      met
                                    1.6%
Static IR drop per rail at 1.25x    VDD 0.52%, VDD_SW 1.18%, VSS 1.75% against      met
                                    2%
Annotated pins of the workload run  all 455,545 pins                                met
Four-state run, final netlist       run A PASS (echo back to -13.2 dB after         met
                                    power-up, no unknown at a VDD register beyond
                                    the reference run), run B PASS
Scan shift through every chain      PASS with the canceller on and off              met
==================================  ==============================================  ========

The static drop is measured by sign-off's ir check on the workload's power
(specification, section 14.2), and the 1.25x figures are those drops scaled
by checks/figures.

3 Hand-off views
================

``make views`` built the views from r25's final database into build/views:
GDS with supply labels, the LEF abstract, Liberty models for func_on and
func_off at the slow, typical and fast corners, each in an OpenROAD session
of its own, netlists with and without supplies, SPEF per corner, SDC per
mode and the UPF. The LEF and the six Liberty files are committed in views/.
The release run compared the views committed at 739695b, which were r21's,
and its rebuilt check failed on all 7. r25's views were then copied to
views/, and ``signoff run --only rebuilt`` on r25's build passed 7 of 7.
The Liberty models' clock-to-output at dem_smp_data[0] reads 4.24, 2.69
and 1.86 ns at the slow, typical and fast corners.

4 Unchecked and open
====================

- Setup, electrical and antenna are open with their figures in
  signoff/pending. Bench, gatesim, coverage and mutants are open on the
  bench run test=residual, a listed miss.
- Utilization is 54.3% routed, outside 53% +/- 1.
- Every check of the sign-off was reached. ``signoff run --release`` was
  not run, because items are open.
- The rule that a class may stay open after three attempts is applied to
  setup: r21 (clock tree), r23 (coefficient write register) and r24
  (shift-and-add adaptation product) each removed the path they aimed at,
  and r25 found another.

