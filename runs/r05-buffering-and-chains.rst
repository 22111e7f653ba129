===========================================
r04 to r07 Buffering, RTL paths and chains
===========================================

Four runs followed r03, each through ``make place`` and the repair stage
(flow/repair.tcl with repair_timing only) at the slow corner, func_on, ideal
clocks and placement parasitics. r07 also went through scan stitching and the
project's placed checks. The table gives each run's change and timing.

====  ====================================================  ========  ========  =========
Run   Change                                                WNS (ns)  TNS (ns)  Endpoints
====  ====================================================  ========  ========  =========
r03   first detailed placement (record r03)                 -5.80     -6,920    3,226
r04   VDD_SW region sized by free rows (242 rows)           \-        \-        \-
r05   synthesis buffers removed, no sg13g2_buf_1 in repair   -5.06     -6,079    2,887
r07   gain buffering, area and path changes, chains         -4.63     -3,061    1,880
====  ====================================================  ========  ========  =========

r04 was placed to measure the region's utilization only (record r03). r06
repeated r05 with a lower ABC delay target and gave the same netlist: ABC takes
the target only through a {D} in the script, which flow/synth.tcl does not use.
It was stopped.

A logic-depth estimate
======================

To tell logic from wire, the synthesized netlist was timed with no wires after
its synthesis buffers were removed and rebuilt by gain
(``repair_design -pre_placement -buffer_gain 4``). At that level every unit met
7.299 ns with 0.7 to 1.7 ns to spare, except the delay loop (-0.10 ns) and the
replica window (+0.02 ns through the delay loop's pointer). The placed paths
lose 4 to 6 ns more. On the placed paths of r05, stages that drive more than
50 fF take 3 to 6 ns of each path: one-drive gates and buffers driving 0.1 to
0.45 pF of wire across the canceller.

Changes between the runs
========================

- Synthesis keeps each flip-flop's register name (``rename -wire`` before
  mapping), so reports and chains name the registers.
- Global placement starts from a netlist whose synthesis buffers are removed
  and rebuilt by gain, and new buffers join the VDD_SW group by driver or by
  loads before placement.
- Always-on cells that global placement leaves inside the region move to the
  rows just below it before legalization (48 in r07).
- In the RTL, the delay loop and the residual estimator share their
  once-a-slot arithmetic (delay loop 13,322 to 10,795 cells alone,
  cycle-exact against the previous RTL in co-simulation and in the
  canceller's own harness). The ring write decode is registered in clk_core,
  the sample path selects the subtracted sample with the clamped echo valid,
  and llr_last has a reset.

r07
===

After repair, r07's worst paths are the delay loop's product registers
(-4.63 ns), fed through the canceller's six-way select of the in-flight
products. Its crossings and reset-synchronizer releases miss by up to 0.75 ns,
on the buffer tree of pwr_iso_en (0.45 pF on one buffer). Hold at the fast corner is -0.37 ns before
the clock tree.

Scan stitching (flow/scan_chains.tcl) built 8 chains by supply and clock, in
placement order::

   chain  group            length
   0-2    canceller core     1686
   3      canceller ring      241
   4-6    always-on core     1099, 1098, 1098
   7      always-on ring      259

The placed check (utilization 49.5%, keep-outs, region, supplies, pins, taps,
chains, routing layers), the structure check (82 nets leave VDD_SW, all through
the 82 clamps) and the scan shift simulation (every chain, and the VDD chains
with the canceller off) pass on r07, and each fails on its faulty copy.

r08
===

r08 repeats the repair stage on r07's stitched placement with a 0.6 ns
transition limit and a 500 um wire limit for repair_design ahead of
repair_timing, so that every long net is upsized or buffered and not only
those on the worst paths::

   repair_design    2,337 slew violations, 1,784 long wires, 5,874 buffers (+5.4% area)
   after repair     WNS -3.55 ns   TNS -1,720 ns   hold -0.33 ns

The worst endpoints are still the delay loop's product registers (-3.55 ns),
then the canceller reset synchronizers' release from pwr_iso_en (-0.43 ns)
and the ring stage's crossing (-0.12 ns).

Both runs used the RTL before the delay loop's operand registers. That change
selects the in-flight entry one cycle ahead, with a bypass for an entry written
at the same edge, and registers the products' operands. It matched the
previous RTL in 96 co-simulation runs (48 million cycles, every canceller
output every cycle, with mid-traffic resets), and five broken copies of it
failed there. Timed with no wires, the worst path into the product registers
went from -1.56 to +0.74 ns, and the worst path of the canceller became a
MAC lane's conjugate difference at -1.02 ns.

r09
===

r09 ran ``make repair`` from scratch on commit a14280a, whose RTL has the
delay loop's operand registers. It synthesizes to 110,667 cells (75,139
VDD_SW, 35,528 VDD)::

   after repair     WNS -4.47 ns   TNS -775 ns   hold -0.34 ns

TNS fell from -1,720 to -775 ns, but the worst endpoint moved one stage on, to
the delay loop's tap value (-4.47 ns): the sum of the products with the probed
coefficient, which reads coef_store across the canceller. The reset
synchronizers' release from pwr_iso_en misses by 0.35 ns and the ring stage's
crossing by 0.13 ns.
