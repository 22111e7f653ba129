==============================================
r03 Detailed placement and first placed timing
==============================================

Run with ``make place`` (8 threads), then ``flow/repair.tcl`` and
``flow/check_placed.tcl`` on its database, on the RTL and synthesis of r01.
The scripts are those of the commit that adds this record, except the VDD_SW
region height, which this run took from a first estimate (below).

Detailed placement
==================

Detailed placement now succeeds. The flow adds a repair buffer or inverter to
the VDD_SW group when every load of its output lies in the group, as well as
when its driver does::

   Inserted cells joined to VDD_SW: 6075 (3335 by their loads)
   Total Placement Failures:        0

Such a buffer is an input of the switched domain and needs no clamp. The
placed-design check passes on the result and fails, as it must, on a faulty
copy with a turned LLR SRAM, a cell in a keep-out, a cell on the wrong supply
and a pin on the wrong edge::

   utilization                              47.1 %
   cells in SRAM keep-outs                     0
   VDD_SW region rows                        230
   rail on the region boundary               VSS
   cells on the wrong supply                   0
   PLACED CHECK PASS

Region height
=============

This run sized the region by the share of cell area plus the SRAM halos, which
gave 230 rows. Global placement then reported 74.6% in the region against
51.9% in the always-on band. The floorplan now solves for the row count that
gives both bands the same cell utilization of their free rows, with each
band's SRAMs and halos taken off (242 rows for this netlist). Global placement
reports 69.4% and 57.2% for it, but its region figure takes 533,000 um2 off
the region where the SRAMs, their halos and the cut rows cover 176,000. Cell
area with placement padding over the rows that remain after the grid cuts
them is 59% in the region and 57% in the band.

Placed timing
=============

Timing at the slow corner in func_on, with ideal clocks and placement
parasitics, read as follows::

   before repair_timing    WNS -15.32 ns   TNS -10,098 ns   3,415 endpoints
   after repair_timing     WNS  -5.80 ns   TNS  -6,920 ns   3,226 endpoints
   hold, fast corner       WNS  -0.43 ns   (before the clock tree)

repair_timing resized 518 cells and inserted 140 buffers, then stopped with
violations in every unit of the canceller and in the demapper. The worst
endpoints by unit after repair:

.. code-block:: text

   Unit                          Endpoints   Worst (ns)
   u_canceller.u_delay_loop            324       -5.80
   u_canceller.u_coef_store            658       -5.07
   u_sample_path                        24       -4.69
   u_canceller.u_rotator               116       -4.64
   u_canceller.u_nlms_norm              96       -4.53
   u_canceller.u_residual_est          530       -4.38
   u_canceller.u_nco                    76       -4.08
   u_demapper                          679       -4.06
   MAC lanes                           316       -3.57
   u_canceller.u_replica_window        359       -3.47
   clk_ring to clk_core (max delay)    369       -3.31

Causes read from the paths
==========================

- Fanout trees. Almost every path starts with three or four levels of
  sg13g2_buf_1, each driving eight loads over long wires (0.5 to 1.4 ns a
  level). Some come from synthesis and the rest from repair_design. The next
  run removes the synthesis buffers before global placement and keeps
  sg13g2_buf_1 out of repair, so that the trees are rebuilt from the
  placement with stronger buffers.
- Ring writes. The canceller's search and pointer-load strobes were decoded
  from the ring node's address and data registers on clk_ring, inside the
  clk_core cone of the delay loop and the replica window (12.9 ns against a
  7.299 ns bound before repair). The decode is now registered in clk_core
  behind the write toggle's synchronizer. Address and data hold still for a
  clk_ring cycle before the toggle moves, so the strobes keep their cycle.
- Isolation into the sample path. pwr_iso_en arrives 3.65 ns into the cycle
  and passed the echo clamp, the subtraction and its saturation. The
  subtraction is now finished from the echo alone and the clamped valid only
  selects between the result and the bare sample, with the same output in
  every cycle.
- Delay loop update. The entry select of the in-flight products (a six-way
  multiplexer of 62 bits in the canceller) feeds eight multipliers in the same
  cycle, 21.8 ns before repair. This needs a pipeline change that keeps the
  update delay D, and is open.
- Adders. The distance and accumulator adders map to ripple carry chains of
  a21o cells (about 0.24 ns a bit), since synthesis maps with no wire delay
  and recovers area wherever its own estimate meets 7.299 ns.
