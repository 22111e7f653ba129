==========================================
r13 to r15 Runs with the placement changes
==========================================

Three runs from scratch through ``make`` with the flow of commit 8cfa10c and
later (timing-driven global placement, legalization by band, side pins in
their band, rebuffer chains removed after setup repair), 8 threads. Timing is
at the slow corner in func_on with placement parasitics and ideal clocks
before the tree, and hold is at the fast corner. The table lists the runs.

====  ========  ==========================================  ===========  ==========  ==========
Run   Commit    RTL                                         Stage        WNS (ns)    TNS (ns)
====  ========  ==========================================  ===========  ==========  ==========
r13   85c3d19   command decode fix only                     stopped      \-          \-
r14   7be132c   units shortened, probed coefficient held    repair       -1.36       -757
r14   7be132c                                               cts          -3.40       -944
r15   1cca910   also metric slots and pointer reload        repair       -0.036      -0.18
====  ========  ==========================================  ===========  ==========  ==========

r13 was stopped in global placement when newer RTL arrived. r14's worst
paths after repair were the delay loop's metric path (since changed in
1cca910). Its clock tree stage gave hold +0.017 ns with 817 hold buffers and
2.52 ns of setup skew at the demapper's clock gate, as in r11. r15 reached the
repair stage only.

r15
===

Synthesis gave 109,430 cells, 73,144 of them in the VDD_SW region and
36,286 on VDD. After setup repair the worst endpoints are the delay loop's
Booth product registers (-0.04 ns) and a coefficient register fed by a MAC
lane's update (-0.02 ns), and 10 endpoints miss, by 0.01 to 0.04 ns. The reset
synchronizer releases from pwr_iso_en, which missed by 0.35 ns in r09, now
meet with 0.40 ns to spare. Hold before the tree reads -0.40 ns at the fast
corner, and the clock tree stage repairs it.

Global placement took 17 minutes, the placement and scan stages 3 minutes
together, and the repair stage 69 minutes, most of it in repair_design with
the 0.6 ns transition limit.
