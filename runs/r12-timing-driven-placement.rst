======================================================
r12 Timing-driven placement and legalization by band
======================================================

Three trials on the grid of r09 (commit a14280a), each run by hand from the
database of an earlier stage, decided the placement stages of the flow.

Timing-driven global placement
==============================

flow/global_place.tcl was run on r09's power grid with ``-timing_driven``
added to ``global_placement``, then flow/place.tcl (design repair and
detailed placement), at 3 threads. The placer repairs the design itself at two
overflow points and weights the critical nets.

::

   placed, before setup repair     WNS -1.82 ns   TNS -403 ns   1,019 endpoints
   r09, after setup repair         WNS -4.47 ns   TNS -775 ns   1,279 endpoints

The worst endpoint of each unit is compared below.

===============================  ==========  ==========
Worst endpoint by unit (ns)      r09         r12
===============================  ==========  ==========
u_canceller.u_delay_loop         -4.47       -1.82
u_canceller.u_coef_store         -1.64       -0.56
u_canceller.u_nlms_norm          -1.53       -1.08
u_canceller.u_replica_window     -1.52       -0.87
u_canceller.u_nco                -1.22       -1.01
u_sample_path                    -1.21       -0.64
u_canceller.u_residual_est       -1.16       -0.25
u_canceller.u_rotator            -1.09       -0.81
u_canceller.g_lane[*]            -0.97       -0.41
u_demapper                       -0.90       -0.30
===============================  ==========  ==========

Global placement took 17 minutes against 8. Timing is at the slow corner in
func_on, with ideal clocks and placement parasitics. The flow's global
placement is timing-driven from commit 8cfa10c.

Legalization
============

Each detailed_placement call took 10 to 25 minutes. A profile of the running
placer showed 99% of the time in the annealing of group members
(``Opendp::placeGroups``, ``Opendp::anneal``), not in legalization itself.
The ``-incremental`` option did not change it (945 s). flow/place_procs.tcl now
legalizes in two passes without the group: first the always-on cells with the
switched ones held and the region blocked, then the switched cells with the
others held and the always-on band blocked, after which the group is rebuilt.
On r09's repaired database with 3,000 new buffers, the two passes took 16 s,
check_placement was clean, and no cell stood on the wrong side of the region
boundary.

ABC delay target
================

flow/synth.tcl was run with the delay target written into the ABC script
(``&nf -D``, ``upsize -D``, ``dnsize -D``) at 4,500 and 5,800 ps. Both netlists
came out within 0.6% of the area of the one without a target, with the same
cell count. ABC rates the mapped units at 7.8 to 36.7 ns with its wire-load
model, above either target, so sizing works the same in all three. The
script was left unchanged.

Other findings
==============

- Hold delay cells were not in the region's group, so the legalizer moved
  those inserted inside the canceller below the region. Record r10's worst
  paths ran through such cells (2 ns each). They now join the group like
  buffers.
- The dem_sym and dem_smp pins stood on the east edge beside the region,
  800 um above the always-on logic they serve, and dem_sym_valid reached its
  registers through 15 buffers. The floorplan now keeps the always-on side
  interfaces within the always-on band.
