===============================
pcc_demap integration notes
===============================

1 Design
========

pcc_demap is the paired-carrier canceller and soft APSK demapper of the
receive channel, hardened as one flat block in IHP SG13G2. It takes the
received samples and the replica symbols on its west edge and returns cleaned
samples and LLRs on its east edge. A 144-bit through bus crosses it from west
to east. The canceller runs on the switched supply VDD_SW in a region along
the north edge, and every other part on VDD. Ports, registers and transfer
rules are given in *pcc_demap interface*, and the design in *pcc_demap
specification*.

The views for chip integration are built by ``make views`` from the routed
database into build/views. They are listed below. The abstract and the timing
models are committed under views/, and sign-off holds them equal to the ones
built.

==================================  ==================================================
File                                Content
==================================  ==================================================
pcc_demap.gds                       layout, supply pins labelled VDD, VDD_SW and VSS
pcc_demap.lef                       abstract, committed as views/pcc_demap.lef
pcc_demap_MODE_CORNER.lib           timing model of func_on or func_off at slow,
                                    typical or fast, committed under views/
pcc_demap.v                         netlist without supplies and fill cells
pcc_demap_supplies.v                netlist with supply connections and fill cells
pcc_demap_CORNER.spef               parasitics of slow, typical and fast
pcc_demap_MODE.sdc                  constraints of func_on, func_off and shift
pcc_demap.upf                       power intent
integration_tables.rst              the tables of this document marked as printed
==================================  ==================================================

The parasitics are extracted with the flow's rules, which are nominal only,
and every capacitance is scaled by 1.12 at the slow corner and 0.88 at the
fast corner, as sign-off does. Each timing model is written in a session of
its own with only its corner's libraries, and with no driving cell on the
clock ports, so that no arc counts a driver's delay. The func_off models
differ from the func_on ones in the arcs of pwr_iso_en, which the mode holds
at 1, and of rst_core_n.

The figures below come from run r28, the routed block of the RTL frozen at
commit ea9a8bb (*pcc_demap specification*, section 15), built by ``make
signoff`` steps with the flow of commit 0352a9a (runs/r28-signoff.rst). Its
slack, electrical and clock figures come from an early sign-off of those
three checks on the final database, which the full sign-off confirmed
(setup +0.021 ns, hold +0.040 ns). Run r29, one clean checkout of commit
73e911c through the whole of ``make signoff``, built the same databases byte
for byte and gave the same sign-off (runs/r29-signoff.rst). r28 has a new outline, a core of 3,009.12 x
1,504.44 um with margins of 30.24 um on every side, and its die of 4.804 mm2
lies inside the specification's goal of 4.77 to 4.95 mm2. Every table marked
as printed is written by ``make views`` (flow/views.tcl and
flow/views_tables.py) into build/views/integration_tables.rst and is
regenerated with the layout. Run r31 lays out the repaired resets
(runs/r31-signoff.rst) with the same outline, pins and supply taps, and its
printed tables of the clock insertion delay, the through-bus registers and
the abstract's obstructions replace r28's below. Run r32 resizes four of
r31's cells on the sign-off's parasitics (runs/r32-signoff.rst), and its
printed tables equal r31's. The figures in the text stay r28's unless they
name r31 or r32. The outline of r28 is printed as follows.

=============  ===============================  ==========
Item           Box (um)                         Area (um2)
=============  ===============================  ==========
Die            0.00 0.00 to 3069.60 1564.92     4803678
Core           30.24 30.24 to 3039.36 1534.68   4527040
VDD_SW region  30.24 604.80 to 3039.36 1534.68  2798121
=============  ===============================  ==========

2 Supplies and taps
===================

The block has three supply nets. VDD and VDD_SW are 1.2 V nominal (1.08 V at
the slow corner, 1.32 V at the fast corner), and VSS is shared by both
domains and continuous across the region boundary. The block contains no
power switch. VDD_SW is switched outside the block, and the clamps that hold
the canceller's outputs sit on VDD.

Each supply enters on TopMetal2 taps, which are the only TopMetal2 shapes of
the block. VDD and VSS have six taps each along the south edge and VDD_SW four
along the north edge, each tap over one TopMetal1 strap of its net. Their
centres in r28 are printed below, numbered from the west.

======  ===  =========  =======  =======  ===========
Net     Tap  Layer      X        Y        Size (um)
======  ===  =========  =======  =======  ===========
VDD     0    TopMetal2  277.04   32.24    30.0 x 12.0
VDD     1    TopMetal2  806.24   32.24    30.0 x 12.0
VDD     2    TopMetal2  1259.84  32.24    30.0 x 12.0
VDD     3    TopMetal2  1789.04  32.24    30.0 x 12.0
VDD     4    TopMetal2  2318.24  32.24    30.0 x 12.0
VDD     5    TopMetal2  2771.84  32.24    30.0 x 12.0
VSS     0    TopMetal2  314.84   48.24    30.0 x 12.0
VSS     1    TopMetal2  844.04   48.24    30.0 x 12.0
VSS     2    TopMetal2  1297.64  48.24    30.0 x 12.0
VSS     3    TopMetal2  1826.84  48.24    30.0 x 12.0
VSS     4    TopMetal2  2356.04  48.24    30.0 x 12.0
VSS     5    TopMetal2  2809.64  48.24    30.0 x 12.0
VDD_SW  0    TopMetal2  494.39   1504.46  30.0 x 12.0
VDD_SW  1    TopMetal2  1099.19  1504.46  30.0 x 12.0
VDD_SW  2    TopMetal2  1855.19  1504.46  30.0 x 12.0
VDD_SW  3    TopMetal2  2611.19  1504.46  30.0 x 12.0
======  ===  =========  =======  =======  ===========

Below the taps the grid (flow/pdn.tcl) has Metal1 rails along the rows, and
Metal5 and TopMetal1 straps of each net over its own domain. Strap widths,
pitches and offsets are given in *pcc_demap specification*, section 14.2. The
widths found in r28's database are printed below.

======  =========  ==========  ========
Net     Layer      Width (um)  Segments
======  =========  ==========  ========
VDD     Metal5     2.20        63
VDD     TopMetal1  12.00       40
VDD_SW  Metal5     2.20        49
VDD_SW  TopMetal1  12.00       41
VSS     Metal5     2.20        113
VSS     TopMetal1  20.00       126
======  =========  ==========  ========

In the GDS and the abstract each net is one pin, with every tap as a shape of
it. The chip must connect every tap of a net, because the static drop of
section 10 was measured with all of them fed.

3 Power sequence
================

The power controller drives pwr_iso_en synchronously to clk_core and
pwr_sw_rst_n asynchronously. pwr_iso_en changes only while the ring is idle,
with no frame sent and not yet returned. The canceller is switched off in the
order given below (*pcc_demap interface*, section 4.3).

====  =====================  =====================================================
Step  Event                  Condition
====  =====================  =====================================================
1     ring idle              no frame in the block
2     pwr_iso_en rises       the clamps hold at once, the canceller's clk_core
                             gate closes 1 clk_core cycle later and its
                             clk_ring gate within 3 clk_ring cycles
3     pwr_sw_rst_n falls     at least 1 clk_core cycle after step 2
4     VDD_SW off             after step 3
====  =====================  =====================================================

Ring traffic may resume when CANC_ON reads 0, at most 4 clk_ring cycles after
step 2. A symbol returned on dem_sym from step 2 on is demapped with r = 0.

Power-up is the reverse, as given below.

====  =====================  =====================================================
Step  Event                  Condition
====  =====================  =====================================================
1     VDD_SW on              pwr_iso_en high and pwr_sw_rst_n low, until the
                             rail has settled
2     pwr_sw_rst_n rises     after the rail has settled
3     ring idle              no frame in the block
4     pwr_iso_en falls       at least 8 clk_core cycles after step 2
5     ring traffic           at least 4 clk_ring cycles after step 4
====  =====================  =====================================================

The 8 clk_core cycles of step 4 cover the release path of the canceller reset
in power_control.v. The request catch and the request synchronizer take two
stages each, the hold and delay registers one each, and the canceller's
clk_core reset synchronizer two more. The release then reaches clk_ring,
where two synchronizer stages, the hold register and the canceller's clk_ring
reset synchronizer take 5 clk_ring cycles. The ring keeps the bound of 4
clk_ring cycles of the power-down at power-up too, which covers the 3 cycles
in which the canceller's clk_ring gate opens. The canceller's node rejoins the
ring at an empty slot after its ready has passed two more clk_ring stages,
and CANC_ON then reads 1. rep_ready rises once the canceller's clocks run and
its window has room, and the residual table is cleared in the 256 cycles that
follow the reset.

The canceller starts from its reset values, which are an operating
configuration. Any other setting of its registers must be written again after
power-up.

4 Clocks
========

Both clocks enter on the south edge and are asynchronous to each other. Every
crossing between them passes a synchronizer or a qualified transfer. The table
gives each clock's period, pin position and register count.

========  ==========================  ===========  ================
Clock     Period                      Pin (x, um)  Registers (r31)
========  ==========================  ===========  ================
clk_core  7.299 ns (137 MHz), 40 ns   1006.08      9,036
          in shift
clk_ring  40 ns (25 MHz)              1026.24      501
========  ==========================  ===========  ================

The insertion delay from each clock port to the register clock pins is
printed below for r31, with a sharp edge at the port, on the extracted
parasitics of each corner and without derates. The timing models carry the
same figures as their minimum and maximum clock tree paths.

=======  ========  =========  =====  =====  =====
Corner   Clock     Registers  Min    Mean   Max
=======  ========  =========  =====  =====  =====
slow     clk_core  9036       2.765  3.100  3.588
slow     clk_ring  501        1.110  1.381  1.523
typical  clk_core  9036       1.782  2.000  2.326
typical  clk_ring  501        0.713  0.887  0.981
fast     clk_core  9036       1.217  1.389  1.653
fast     clk_ring  501        0.499  0.610  0.667
=======  ========  =========  =====  =====  =====

The canceller's registers sit behind domain clock gates on VDD at the region
boundary, which close while pwr_iso_en is high. Every clock gate is held open
by scan_en in shift.

The ECO stage shares every clock net of more than 8 loads, the fanout limit,
among copies of its buffer fed from the buffer's input net. In r28 this
splits one net, the filter clock of MAC lane 0 with 16 loads. The early
sign-off of r28 passes the electrical check, and no clock buffer drives more
than 8 loads.

5 Resets
========

Every reset is asserted asynchronously and released through a synchronizer in
each clock in which it is used. A pulse shorter than one clk_core cycle has
the full effect. The effects of each reset are given in *pcc_demap
interface*, section 4.1, and the inputs are listed below.

=============  ==========================================  =================================
Reset          Scope                                       Release
=============  ==========================================  =================================
rst_core_n     clk_core datapath, not the through bus      ports at the third rising edge
rst_ring_n     ring and every register value, canceller    ports at the third rising edge,
                                                           canceller at the eighth clk_core
                                                           edge
pwr_sw_rst_n   canceller, from the power controller        canceller at the eighth clk_core
                                                           edge
=============  ==========================================  =================================

The constraints bound each reset input to one clk_core period (7.299 ns) from
the port to the synchronizers, and hold is not checked on them. In test_mode
the synchronizers are bypassed, so the resets must stay high during shift.

6 Port budgets
==============

The budget of every port is given in *pcc_demap interface*, section 1.1, and
its share inside the block in *pcc_demap specification*, section 14.1. Every
input is driven by sg13g2_buf_4 and every output is loaded with 20 fF, and
the inside shares hold only for a driver at least as strong and a load no
larger.

The budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock port. The SDCs under constraints/ set each
input and output delay with a reference pin at the register whose clock
arrival lies nearest that mean at every corner. In the early sign-off of r28
the mean arrival of clk_core at the slow corner is 3.464 ns with the
sg13g2_buf_4 driver at the clock port, against 3.293 ns from a sharp edge at
the port (section 4). A chip timed with the block's timing models needs no
such reference, since the models carry the insertion delay in their arcs.

The sample path registers the clamped echo on VDD before the subtraction
(*pcc_demap specification*, section 2.2), so rx to dem_smp takes 13 cycles
(*pcc_demap interface*, section 2.3). In the sample path pwr_iso_en ends at
that echo register (u_sample_path.echo_held_data and echo_held_valid, 33
registers), and the 34 dem_smp output registers take only paths from
registers in both functional modes. The other endpoints of pwr_iso_en lie in
the residual table's write buffer, ring_skip and the power control.

The dem_smp registers therefore need no late clock. The ECO stage aims their
clock leaves at the mean clk_core arrival, with no offset and at most 0.42 ns
after it, on its own extraction at the slow corner. Every leaf of r28 already
lies within that bound, so the stage moves none, and after the stage its
extraction puts the furthest register (dem_smp_data[5]) 0.400 ns after the
mean of 3.355 ns. The early sign-off of r28 passes all 24 items of the clocks
check (port skew and clock-pin slew), with no clk_core port register more
than 0.230 ns from the mean at the slow corner.

The early sign-off of r28 meets setup and hold in all three modes at every
corner. In func_on the worst path from pwr_iso_en ends at
u_sample_path.echo_held_data[6]_reg/D, with a setup slack of +0.381 ns at the
slow corner, +1.547 ns at the typical corner and +2.235 ns at the fast corner.
At the typical and fast corners these paths head the clk_core group of the
setup report. At the slow corner they are not among the five paths that the
report prints for each group, and the figure is taken from the sign-off's
slack table of every endpoint. func_off holds pwr_iso_en at 1, so no setup
path starts there. The least setup slack of the block is +0.021 ns, inside
MAC lane 0 of the canceller at the slow corner in func_on and func_off, and
the least hold slack is +0.040 ns at the fast corner. In the sign-off of r32
the least setup slack is +0.036 ns, in the delay loop at the slow corner in
func_on and func_off, and the least hold slack is +0.055 ns at the fast
corner.

The SDC of each mode in build/views is the committed one as sign-off reads it,
resolved to plain commands on the slow corner's parasitics, so that it needs
no script of the sign-off. The bounds that count from the clock's mean
arrival (pwr_iso_en and scan_in into clk_ring) appear there as numbers, taken
at the slow corner, where they are tightest.

7 Pin map
=========

Signal pins sit on Metal3 on the west and east edges and on Metal2 on the
south edge, each 0.72 um deep from the edge and 0.2 um wide, at a pitch of
0.84 um or more. The north edge carries no signal pin. The ports of r28 are
printed below by edge, from the south end of the west and east edges and from
the west end of the south edge.

=====  ==============  ====  ======  =======  =======
Edge   Port            Bits  Layer   From     To
=====  ==============  ====  ======  =======  =======
west   bus_in_data     128   Metal3  367.92   488.04
west   bus_in_side     15    Metal3  377.16   479.64
west   bus_in_valid    1     Metal3  428.40   428.40
west   rx_data         24    Metal3  567.00   593.88
west   rx_tag          9     Metal3  569.52   594.72
west   rx_valid        1     Metal3  581.28   581.28
west   rep_data        16    Metal3  775.32   789.60
west   rep_valid       1     Metal3  778.68   778.68
west   rep_ready       1     Metal3  787.92   787.92
east   bus_out_data    128   Metal3  296.52   416.64
east   bus_out_side    15    Metal3  297.36   309.12
east   bus_out_valid   1     Metal3  342.72   342.72
east   llr_last        1     Metal3  447.72   447.72
east   llr_data        32    Metal3  448.56   474.60
east   llr_valid       1     Metal3  475.44   475.44
east   llr_ready       1     Metal3  476.28   476.28
east   dem_sym_data    24    Metal3  507.36   536.76
east   dem_sym_valid   1     Metal3  508.20   508.20
east   dem_sym_tag     9     Metal3  509.04   515.76
east   dem_sym_ready   1     Metal3  516.60   516.60
east   dem_sym_last    1     Metal3  517.44   517.44
east   dem_smp_data    24    Metal3  567.00   594.72
east   dem_smp_tag     9     Metal3  567.84   574.56
east   dem_smp_valid   1     Metal3  575.40   575.40
south  ring_in_data    16    Metal2  932.16   963.84
south  ring_out_valid  1     Metal2  933.12   933.12
south  ring_out_data   16    Metal2  934.08   948.48
south  ring_in_valid   1     Metal2  949.44   949.44
south  pwr_iso_en      1     Metal2  984.00   984.00
south  pwr_sw_rst_n    1     Metal2  984.96   984.96
south  rst_core_n      1     Metal2  1004.16  1004.16
south  rst_ring_n      1     Metal2  1005.12  1005.12
south  clk_core        1     Metal2  1006.08  1006.08
south  clk_ring        1     Metal2  1026.24  1026.24
south  scan_in         8     Metal2  1027.20  1033.92
south  scan_out        8     Metal2  1034.88  1211.52
south  test_mode       1     Metal2  1207.68  1207.68
south  scan_en         1     Metal2  1208.64  1208.64
=====  ==============  ====  ======  =======  =======

8 Scan and test mode
====================

Scan is full, with 8 chains, each in one supply and one clock. The chains
of r28, as its scan stage (flow/scan_chains.tcl) reports them, are listed
below.

=====  =========  ========  ======
Chain  Supply     Clock     Length
=====  =========  ========  ======
0      VDD_SW     clk_core  1888
1      VDD_SW     clk_core  1887
2      VDD_SW     clk_core  1887
3      VDD_SW     clk_ring  241
4      VDD        clk_core  1121
5      VDD        clk_core  1121
6      VDD        clk_core  1120
7      VDD        clk_ring  259
=====  =========  ========  ======

Chain n runs from scan_in[n] to scan_out[n]. The test controller of the chip
hooks them up as follows:

- test_mode is static, high for the whole test. It bypasses the reset
  synchronizers from the reset ports and releases the scan outputs, which are
  held at 0 while test_mode is low.
- scan_en is high in shift and holds every clock gate open. Both clocks shift
  at 40 ns, with 16 ns budgets at every port.
- rst_core_n, rst_ring_n and pwr_sw_rst_n stay high during shift, since they
  also reset flip-flops of the always-on chains.
- Chains 0 to 3 leave the region through clamps on VDD, so they shift only
  with the canceller powered and pwr_iso_en low. With the canceller off, only
  chains 4 to 7 shift, and scan_out[3:0] read 0.

9 Through bus
=============

bus_out_data, bus_out_valid and bus_out_side equal bus_in_data, bus_in_valid
and bus_in_side of two clk_core cycles earlier, in every cycle. The bus has no
handshake and no reset, and no reset, change of pwr_iso_en or power state of
the canceller interrupts it. Its registers sit in VDD rows and run on the
ungated clk_core. Their cell centres in r31 are printed below, in um.

======  =========  ================  ==============
Stage   Registers  X                 Y
======  =========  ================  ==============
stage1  144        2852.9 to 3031.0  285.4 to 557.5
stage2  144        2878.1 to 3030.7  285.4 to 550.0
======  =========  ================  ==============

In r31, as in r26 to r28, the placer puts both stages at the east end
(*pcc_demap specification*, section 11.2). The latency stays at two cycles,
but the input segment crosses almost the whole width within its inside share
of 4.48 ns. In scan the bus registers belong to the always-on clk_core
chains.

10 Static IR drop
=================

The block's limit is a static drop of 2% per rail at 1.25 times the peak
workload, which is 1.6% (19.2 mV at 1.2 V) at the workload's own power. The
limit counts from the block's taps. The chip's drop from its supply to these
taps adds to it, so the chip must hold its own drop within its total budget
less the block's 2%. In the sign-off of r28 the block drew 173.00 mW at the
workload (*pcc_demap specification*, section 14.2), and the drop per rail
was as follows.

======  =========  =======  =====================
Rail    Drop (mV)  Drop     At 1.25 x the workload
======  =========  =======  =====================
VDD     4.65       0.39%    0.49%
VDD_SW  10.4       0.86%    1.08%
VSS     17.0       1.42%    1.77%
======  =========  =======  =====================

The drop was computed with every tap fed at the rail's voltage, and the
1.25 x column scales the drop with the current.

11 Keep-outs
============

The abstract obstructs every routing layer from Metal1 to TopMetal1 over the
area that the block's shapes cover. These obstructions are printed below for
r31. They end 29.61 um below the north edge of the die, where the block has
no shape.

=========  ===================
Layer      Box (um)
=========  ===================
Metal1     0 0 3069.6 1535.31
Metal2     0 0 3069.6 1535.31
Metal3     0 0 3069.6 1535.31
Metal4     0 0 3069.6 1535.31
Metal5     0 0 3069.6 1535.31
TopMetal1  0 0 3069.6 1535.31
=========  ===================

TopMetal2 carries only the taps, so the abstract leaves it open. Chip wiring
on TopMetal2 may cross the block, clear of the taps by the layer's spacing,
and reaches the taps on TopMetal2 alone, since no layer lies above it. Inside
the outline, the SRAMs and their 20 um halos are the block's own keep-outs
and need nothing from the chip.

12 What the chip provides
=========================

The chip must provide the following:

- VDD and VSS at all six taps each along the south edge, and VDD_SW at all
  four taps along the north edge, on TopMetal2, with its own drop to the taps
  within its budget less the block's 2%.
- A switch for VDD_SW outside the block, and a power controller on clk_core
  that keeps the sequences of section 3.
- clk_core at 137 MHz and clk_ring at 25 MHz, asynchronous to each other,
  timed against the insertion delays of section 4, and both at 40 ns in
  shift.
- Reset inputs that assert asynchronously, reach the synchronizers within one
  clk_core period and stay high in shift.
- Inputs driven no weaker than sg13g2_buf_4 and outputs loaded with 20 fF at
  most, within the budgets of section 6 in every mode.
- The scan hookup of section 8, with test_mode static.
- Routing that keeps clear of the obstructions of section 11.
