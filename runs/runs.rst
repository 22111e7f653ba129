=============
pcc_demap runs
=============

Each run that decided something has a record in this folder. The table lists
them in order. A dash marks a figure that the run did not reach.

====  ==============================  =========  ========  ========  ======  ========  =====  ===========  =======
Run   Purpose                         Stage      WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Area (um2)   Cells
====  ==============================  =========  ========  ========  ======  ========  =====  ===========  =======
r01   first synthesis, LANES = 2      synthesis  \-        \-        \-      \-        \-     1,890,000    113,458
r02   first placement                 global     \-        \-        \-      \-        \-     2,438,750    113,458
====  ==============================  =========  ========  ========  ======  ========  =====  ===========  =======

Area is the area of all instances, SRAMs included. r02 reached global placement
only. Its detailed placement fails, so it has no timing figures.
