=================================
r23 Adaptation product at setup
=================================

r23 ran the flow of commit 8739bc1 (the RTL with the delay-loop settling sum,
the residual estimator's adaptation term and the coefficient write register)
from a clean build folder at 8 threads. Synthesis gave 110,179 cells. The run
was stopped in the repair stage, after the figures below, because a new path
of the RTL missed setup by more than the flow can repair.

Results
=======

An OpenSTA session on the chains stage's database (placement parasitics,
ideal clocks, slow corner, func_on) gave these worst clk_core endpoints:

.. code-block:: text

    -1.59  u_canceller.u_residual_est.adaptation_dividend[35]_reg/D
    -1.48  u_canceller.u_residual_est.adaptation_dividend[36]_reg/D
    -1.36  u_canceller.u_replica_window.unread_accepted[11]_reg/D
    -1.34  u_canceller.u_replica_window.unread_written[7]_reg/D
    -1.30  u_demapper.slot_point[1].u_point_distance.low_sum[20]_reg/D

The repair stage's first line read -1.739 ns on the same endpoint:

.. code-block:: text

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1.739 | -104.3 | -256.0 | 480 | u_canceller.u_residual_est.adaptation_dividend\[35\]_reg/D

No coefficient-store endpoint is among the failing ones, so the write
register removed the paths that r21 missed by 1.355 ns.

Diagnosis and fix
=================

The adaptation term's product MU x me (29 by 8 bits) was formed in the one
cycle between the mean's update and its latch. Synthesis mapped it as an
array of 31 cell stages (8.30 ns from mu[5] to bit 35 against 6.71 ns
required). The product is needed only by the divider's second division,
more than ten cycles later, so commit 8be8716 forms it by shift and add,
one bit of MU a cycle, over the eight cycles after the latch. The quotient
that the divider takes is unchanged, and the bench stays bit-exact. The
replica-window and demapper paths were repaired to within 0.11 ns by the
same stages in r21, and are left to repair. Run r24 takes the new RTL.
