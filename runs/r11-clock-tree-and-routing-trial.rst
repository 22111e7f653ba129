=========================================
r11 Clock tree and routing trial on r09
=========================================

flow/cts.tcl and flow/route.tcl were run by hand on r09's repaired database
(RTL of commit a14280a), 6 threads, to try the stages after placement while
the RTL and the placement were being changed. The result is not a basis for
sign-off: its RTL and placement are older than the flow's.

Changes against r10
===================

- Rebuffer chains of four or more (258 cells) were removed before the tree,
  which moved WNS from -4.47 to -4.79 ns and TNS from -775 to -714 ns.
- Hold delay cells join the region's group like buffers, so the legalizer no
  longer moves those inside the canceller below the region (r10's worst paths
  ran through such cells at 2 ns each).
- The LLR banks' SRAMs keep their gated clock nets, which get their own trees.
- ``-balance_levels`` in clock_tree_synthesis.

Clock tree
==========

::

   setup, slow corner    WNS -4.27 ns   TNS -1,026 ns    (r10: -12.90 ns)
   hold, fast corner     WNS +0.009 ns  650 hold buffers (r10: 1,072)
   setup skew, clk_core  2.57 ns, a demapper register at 4.02 ns against the
                         demapper's clock gate at 1.67 ns
   clock buffers         1,447, 14 to 16 buffers deep on the two large trees

By unit, the worst endpoints after the tree are the ring stage fed by
pwr_iso_en (-4.32 ns), the delay loop's tap value (-4.27 ns, RTL since
changed), the power control (-3.96 ns) and the canceller's domain clock gate
(-3.37 ns). The last has its enable straight from the pwr_iso_en port, whose
budget counts from the registers' mean clock arrival (3.8 ns) while the
gate's clock pin sits at 0.7 ns. Commit 16fe2a3 takes the enable from a
register. The pwr_iso_en paths into clk_ring registers are bounded by the
one-period crossing delay, to which the tool adds the port's reference
latency once the tree is built (record below, open).

Global routing
==============

The layer adjustments were 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4,
Metal5). The router ended after 50 extra iterations with a total overflow of 330, all of it
around the LLR SRAM block in the south-east corner (x 2,000 to 3,000 um,
y 0 to 500 um), where several gcells along the SRAM edges have no horizontal
capacity. Usage was 40% overall (Metal2 55%, Metal3 63%). Global routing took
25 minutes. With global-route parasitics, setup read -7.27 ns and hold
-0.25 ns.

Antenna repair took over 16 minutes a round at this size. The first round
had not ended after 3 hours 25 minutes, with the profile showing the antenna
checker rebuilding each net's wire polygons, and the run was stopped there, before fill and detailed routing. Routing, GDS and the
full sign-off were therefore not reached in this session.
