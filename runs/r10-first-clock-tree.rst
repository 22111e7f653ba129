=============================
r10 First clock tree, a trial
=============================

flow/cts.tcl was run once, by hand, on the repaired database of r08 (6
threads), to try the stage before the placement meets timing. Its result is
not a basis for routing.

What the stage did
==================

- The two domain clock gates moved to the middle of the region's south edge,
  on VDD, and the canceller's subtrees were built behind them.
- The SRAM clock pins left their nets during the build and then joined the
  nearest leaf of their clock's register tree with fewer than eight sinks.
  The replica window's SRAMs landed 64 to 175 um from their leaf drivers and
  the residual table's 150 and 169 um. The LLR banks' clock gates drive only
  their two SRAMs, so those nets got no tree (up to 306 um of wire).
- Tree buffers joined the VDD_SW group by their loads (1,117), and 682
  always-on tree buffers that the builder had dropped inside the region moved
  below it before legalization, which then succeeded.
- After re-reading the constraints with the built tree, setup repair and hold
  repair (816 endpoints, 1,072 hold buffers) ran at both corners.

Result
======

::

   setup, slow corner    WNS -12.90 ns   TNS -3,304 ns
   hold, fast corner     WNS  +0.014 ns
   setup skew, clk_core  2.72 ns (an LLR SRAM at 5.75 ns against a register at 3.26 ns)

Setup is far worse than before the tree. The worst endpoints are a MAC lane's
update registers, with arrivals of 21 to 23.5 ns. The insertion delay of 3 to
6 ns across the 2,979 um core and the unbuffered LLR bank clocks explain part
of it. The paths were not read further in this session. The tree needs a
latency and skew target of its own, and the LLR bank clocks need buffering,
before the stage is judged again.
