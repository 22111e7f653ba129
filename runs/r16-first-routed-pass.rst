==========================================
r16 First routed pass and full sign-off
==========================================

r15's database through repair (commit 1cca910, RTL unchanged since) taken
on through the clock tree, routing, GDS and the whole sign-off with the flow
of commit c329521, 8 threads, by ``make cts``, ``make route`` and
``make final`` in build/pcc_demap. The stages up to repair were not run
again: their input hashes equal r15's. r16t is a trial of the routing stage
on r14's clock-tree database, stopped after global routing.

Stages
======

A new step before the tree (flow/constant_nets.tcl) splits the constant
nets. The tie-high net of 7,202 reset pins became 1,029 tie cells and the
tie-low net 134, and scan_en (9,244 pins from its port) became a tree of 1,843
buffers in 5 levels. test_mode got 7 buffers. In r16t the router stopped on the unbuffered scan_en
net (GRT-0229, usage 65,535) before this step existed.

Clock tree stage (53 minutes)::

   setup, slow corner    WNS -1.47 ns   TNS -121 ns   (r14: -3.40 ns)
   hold, fast corner     WNS +0.009 ns  871 hold buffers
   worst functional      -0.46 ns, demapper point distance sums
   worst overall         -1.47 ns, scan_in[3] into the first register of a
                         clk_ring chain through its scan multiplexer

The pwr_iso_en paths into clk_ring registers read -0.19 ns with the bound of
constraints/pcc_demap_func_tree.sdc, against -3.40 ns in r14. The scan_in
ports have the same cause, because their input delay counts from the core
registers' mean arrival, which the crossing bound ignores. The bound for them
is in the next run's constraints.

Global routing (10 rip-up rounds, 3.5 minutes) left a total overflow of 5,409
(Metal2 1,842, Metal3 289, Metal4 3,026, Metal5 252). In r16t, with 50 rounds
(41 minutes), it left 5,850, every unit of it inside x 2,100 to 3,020 um,
y 50 to 400 um, which is the LLR SRAM block. With global-route parasitics the
timing read WNS -4.71 ns, TNS -489 ns and hold -0.73 ns.

Detailed routing (12 rounds, 2 hours 1 minute, 9.5 GB) left 48,803
violations after the first round, 14,058 after the second and 6,765 at the end
(5,139 shorts, 1,597 spacing and 29 cut spacing, with 6,130 on Metal4 and 589
on Metal5). All 6,765 lie in the LLR block area. The wire length is 7.79 m,
and fill added 196,752 cells. check_antennas found 96 nets and 100 pins over
the ratio, most on long port wires into hold buffers (bus_in_data[110],
ratio 290).

Cause of the LLR congestion
===========================

The 249 east pins (bus_out, llr, dem_sym, dem_smp) stood between y = 177 and
594 um, 144 of them beside the LLR block and its halo (y 63 to 390 um), whose
east SRAMs end 1 um from the core's east edge. Every wire to those pins
passes over the SRAMs, where Metal1 to Metal3 are blocked and Metal5 carries
the SRAM straps, or down the 20 um margin. r09's floorplan spread the east pins over the full
height, and r11 overflowed by 330 only. Run r17 puts the LLR block on the
core's south edge and the east pins between the block and the region.

Sign-off
========

The results of the full ``signoff run`` and of the own checks on this
database are in the README's sign-off table, with the pending rows in
signoff/pending.

r17
===

r17 ran from scratch with make on branch r17-flow (commit abbcd82), 8
threads, RTL of 1cca910. It puts the LLR block on the core's south edge with
the 249 east pins between it and the region (two Metal3 tracks between side
pins), maps memories to registers word by word before generic synthesis (so
that mem_address and queue_a keep the RTL's word names), and adds the scan_in
crossing bound. The synthesized area is 1,854,965 um2 (r15: 1,867,435). After
setup repair the timing read WNS -1.18 ns, TNS -426 ns and hold -0.36 ns
before the tree, with the worst endpoints in the delay loop's Booth products
and the coefficient store, where r15 missed by 0.04 ns. The cause is not
known yet. The run had reached
its clock-tree stage when this record was written, and has not been routed.
