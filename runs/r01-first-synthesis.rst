=====================================
r01 First synthesis of the full RTL
=====================================

Run on commit 9490b29 with ``make synth`` (flow/synth.tcl, slow corner
Liberty, LANES = 2). The table is the output of ``flow/count_cells.py`` on
``build/pcc_demap/synth_stat.txt``.

Result
======

The block synthesizes to 113,458 cells, against an estimate of 30,000. The
canceller alone has 77,737 cells, nearly five times its estimate of 16,000,
and the always-on logic 35,721 against 14,000. Four lanes add about 25,000
cells to the canceller, so LANES = 2 is kept.

.. code-block:: text

   Unit                                        Cells   Area (um2)
   u_aon_registers                              1050        25814
   u_canceller                                 77737      1124855
     u_canceller.g_lane[0].u_mac_lane           9508       114123
     u_canceller.g_lane[1].u_mac_lane           9514       114123
     u_canceller.u_coef_store                   5816        85994
     u_canceller.u_delay_loop                  13866       164031
     u_canceller.u_nco                          5142        59220
     u_canceller.u_nlms_norm                    5982        68800
     u_canceller.u_registers                    1285        31264
     u_canceller.u_replica_window               3887       169700
     u_canceller.u_residual_est                13793       181000
     u_canceller.u_rotator                      5152        58000
   u_demapper                                  30825       393631
   u_llr_buffer                                 1243       224862
   u_noise_tracker                               893        12400
   u_residual_table                              365        64010
   u_sample_path                                 809        24000
   u_through_bus                                 288        14100

   VDD_SW (u_canceller)                        77737
   VDD (everything else)                       35721
   Total, 10 SRAMs included                   113458      1890000

Cause
=====

The estimate counted one multiplier a lane and a small amount of control. The
RTL has parallel arithmetic that runs only once a symbol slot: the four
exponential averages and the divider of the residual estimator, and the E0
and E7 energies, the early update path for taps 0 and 7 and the search
metrics of the delay loop. The demapper forms 8 exact squared distances a
cycle (two 13-bit squarers each) and its label minima, which alone is about
20,000 cells.

An area pass on the canceller shared the product g x e' between the lanes,
moved the update to three multipliers a complex product and time-shared the
squarers of the residual estimator. It saved about 4% (80,787 to 77,409
cells in a canceller-only synthesis) and stayed bit-exact against the model
in 24 runs. It is in this revision.

Not done
========

The time-sharing of the delay loop's energy and update path, a sequential
form of the residual estimator's averages, and a demapper with fewer
distances a cycle were not tried. The last one changes the specification.
