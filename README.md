# pcc_demap

pcc_demap is the paired-carrier canceller and soft APSK demapper of a
satellite-terminal modem's receive channel, in IHP SG13G2 at 137 MHz, as one
flat block with 10 SRAMs. The canceller rebuilds the echo of the terminal's
own transmit signal from replica symbols (1,024-symbol window, 8-tap
normalized-LMS filter at two samples a symbol, NCO and rotator, delay loop
with coarse search) and subtracts it from the 24-bit sample stream. It runs
on the switched supply VDD_SW in a region against the north edge. The sample
path, the residual table, the noise tracker, the max-log 16APSK/32APSK
demapper, the LLR ping-pong buffer, the register ring and a 144-bit through
bus run on VDD.

![Routed pcc_demap](doc/pcc_demap_routed.png)

The picture (flow/picture.py on a DEF written from run r21's route.odb) is
the routed layout before the ECO stage, without fill: the four replica SRAMs
at the north-west, the residual table at the west, and the four LLR SRAMs in
one row along the south edge at its east end, with the south pins west of
them. doc/pcc_demap_placed.png is r15's detailed placement.

## Status

The block is not signed off. The last full sign-off ran on run r21: the
flow of commit 0db04ff (RTL of commit 1cca910, frozen; specification,
section 15) from synthesis to the ECO stage's routed database, then
`signoff run signoff/pcc_demap.toml -j 8 --record` with the limits of
commit c088c1c, every check in func_on, func_off and shift at the slow,
typical and fast corners. Its record is runs/r21-signoff.rst and its excerpt
runs/r21/signoff.txt.

Verdict on r21: SIGNOFF FAIL. 20 checks pass, drc and lvs among them. Size,
antenna, grid, ir and rtl failed only as stale pending rows of r19 (nothing
failed under them), and the die-area goal failed (4.587e6 um2 against
4.77e6 to 4.95e6). Slack, clocks and electrical are open, each in
signoff/pending with r21's figure.

Since r21 the flow has changed (commits e5c974a to the current one); no run
of it has reached routing yet:

- Outline: the core is 3,024 x 1,512 um, the smallest 2:1 core on the row
  grid whose die (4.772e6 um2) meets the outline goal of 4.77e6 to 4.95e6
  um2. The stitched placement fills 48.4% of it in CI, which r21's growth
  to routing (x 1.131) puts near 55%, above the target of 53% +/- 1; on a
  3,069.6 x 1,534.7 um core it filled 44.8% (near 51%). The same netlist
  placed 1.743 and 1.846 mm2 of cells on the two outlines, so the stitched
  figure is no firm estimate: the placed check holds the die-area goal and
  at most 53%, and checks/figures holds 53% +/- 1 on the routed design. A
  routed run on this outline decides the final size.
- Grid: the core's ground Metal5 straps move by whole rows until none lies
  within a row of the region's edge, and the region's straps until they
  clear the replica SRAMs' own Metal5 stripes (pdngen stopped with PDN-0179
  on both larger outlines tried).
- Clock tree: the canceller's tree buffers join the region with the tree's
  dummy loads. In r21 the dummy loads kept 496 tree buffers on VDD below the
  region, with wires of up to 800 um into it; that is the cause of the
  clock-pin slew miss and much of the canceller's 3.7 ns insertion. Every
  functional clock gate stands at the centre of its sinks, and the trunk
  buffers are 200 um apart.
- Electrical: a buffer beside each residual-table data input and each LLR
  data output (160 pins).
- `make path-split` splits the worst setup paths into clock latency, cell
  and wire delay and distance, and gives the clock latency per clock, region
  and clock gate (runs/r21/path_split.txt, runs/r21/clock_sinks.txt).

| Item | State |
|---|---|
| Specification, interface, review table | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| Reference model and cases | model/, tests/cases/ (generated, checked by `make model`) |
| RTL | every unit of the specification, LANES = 2; frozen again at 8957f53 after changes to 1cca910: the delay loop and the residual estimator (failing bench runs), a register stage in the coefficient update (r21's setup miss) and a shift-and-add adaptation product (r23's setup miss); specification, section 15 |
| Testbench | tb/pcc_demap_tb.sv, 12 runs; 11 pass and test=residual fails, listed in signoff/pending (sign-off of r21, on the earlier bench: 16 of 16) |
| Coverage, in CI | lines and branches above 90% (coverage passes in r21) |
| Constraints | constraints/ for func_on, func_off and shift; constraints/pcc_demap_func_tree.sdc adds the bounds that count from the built tree |
| Flow | synthesis to GDS by make, ECO stage in the chain; r19 and r21 route with no marker |
| Own checks on the routed design | structure, scan shift (canceller on and off), four-state runs A and B: all pass on r19 and r21 (`make final-checks`); utilization and IR drop per rail by checks/figures |
| Full sign-off | verdict on r21 below; r18 and r19 in their records |
| Hand-off views | `make views` (flow/views.tcl): GDS with supply labels, LEF abstract, Liberty for func_on and func_off at slow, typical and fast (one corner a session), netlists with and without supplies, SPEF per corner, SDC per mode, UPF. LEF and Liberty in views/ were built from r21's final database and are held to the rebuilt ones by sign-off's rebuilt check, which fails until they are rebuilt from the next routed run |
| Integration notes | doc/integration.rst (figures of r21; its measured tables are printed by `make views`) |

## Sign-off of r21

| Check | Verdict on r21 | Pending row now |
|---|---|---|
| lock, design, bench (16 of 16), coverage, structure, equiv, crossings (17 of 17), placement, macros, power, corners, constrained, exceptions, sdc, gatesim (24 of 24), routing, drc, lvs, mutants, parasitics | pass | |
| size, antenna, grid, ir, rtl | pass; failed only as stale pending rows of r19 | removed |
| goals | die 4.587e6 um2 below 4.77e6 um2 | yes |
| electrical | 4 pins over slew (residual-table data inputs, 0.619 ns against 0.595 ns), 13 over capacitance (LLR data outputs, 79.3 fF against 64 fF) | yes |
| slack | setup -1.355 ns at the slow corner, 786 endpoints, TNS -588 ns; hold passes (+0.067 ns) | yes |
| clocks | clock-pin slew 174 ps at typical against 150 ps on 5 pins | yes |

checks/figures on r21's report: utilization 56.8% routed, power 188.53 mW at
the workload, IR drop VDD 0.57%, VDD_SW 0.81%, VSS 1.18% (limit 1.6%). The
own checks of r21's routed design pass (structure; scan shift with the
canceller on and off; four-state runs A and B).

## Targets against results

Each figure names the run that gave it. Runs are recorded in runs/.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells | about 30,000 (16,000 VDD_SW, 14,000 VDD), the first estimate | 108,537 synthesized (the size bar is 110,000 since RTL freeze; record r01 gives the causes) | r20, r21 |
| MAC lanes | 2 or 4, nearest the cell estimate | 2 | r01 |
| Routed setup, slow corner | met | -1.355 ns, 786 endpoints (MAC-lane update registers into the coefficient store) | r21 sign-off |
| Routed hold, fast corner | met | +0.067 ns | r21 sign-off |
| Routing | no marker | 0 markers, global-route overflow 0 | r21 |
| Antennas | none | none | r21 sign-off |
| Throughput | 4 cycles a sample | 4.000 (bench_cycles_per_sample, workload run) | bench |
| rx to dem_smp latency | 16 cycles at most | 12, checked in every bench run | bench |
| Utilization | 53% +/- 1 routed | 56.8% routed on the old outline | r21 sign-off |
| Die area | 4.77e6 to 4.95e6 um2 | 4.587e6 um2 (old outline); the floorplan now gives 4.772e6 um2 | r21 sign-off |
| Static IR drop per rail | 1.6% at workload power | VDD 0.57%, VDD_SW 0.81%, VSS 1.18% | r21 sign-off |
| Power at the workload | none stated | 188.53 mW | r21 sign-off |

## Open

- Setup at the slow corner (r21 sign-off -1.355 ns, 786 endpoints): the MAC
  lanes' update registers into the coefficient store's probe and
  coefficient registers. The split of the 20 worst paths (runs/r21-signoff.rst)
  gives three causes: 0.27 to 0.59 ns of clock skew against the path, 7 to 15
  repair buffers with registers up to 1.1 mm apart, and 29 to 36 cell stages.
  The tree fixes above address the first. The RTL of 8957f53 registers the
  coefficient update in each lane before the store (specification, section
  3.5), which leaves the store's inputs +4.644 ns with ideal clocks on the
  synthesized netlist and the new in-lane path +1.453 ns. Run r23 takes it
  through layout. A placement guide for the lanes and the store is not
  written.
- Clock-pin slew (r21: 174 ps at typical on 5 pins) and the electrical misses:
  fixed in the flow since r21, not yet measured by a run.
- Die area: fixed in the floorplan since r21, not yet measured by a run.
- Views: built from r21's database, whose outline is no longer the flow's;
  the rebuilt check of the next sign-off fails until they are rebuilt and
  committed. The views' slow SPEF gives WNS -1.524 ns on r21 against the
  sign-off's -1.355 ns, and the SDC written per mode carries no comments, so
  the reasons for the exceptions stand only in constraints/. The outcomes
  that doc/interface.rst gives where requests meet (coefficient store,
  pointer changes at a boundary, status read after a clear) come from the
  RTL and have no bench run, except the residual table's.
- Delay loop after power-up: fixed in the specification (section 5.1), the
  model and the RTL. After power-up the loop used to retreat while the
  coefficients still converged from zero, and never stepped back (-8.8 dB
  of echo left against -15 dB). It now holds until a settling sum of MU
  reaches 8,192 after every coefficient clear (four adaptation time
  constants); the run test=power_cycle,extra_samples=400 passes, bit for bit
  against the model. An earlier reading of a 1 to 3 LSB difference after the
  step came from a model that did not know that the replica window's first
  three reads find their symbols missing; there is none. The loop still
  cannot undo a genuine wrong step.
- Residual estimator: it now adds an adaptation term, MU x error power /
  (512 x echo power), to its slope of error power against echo power; the
  model's cases read -3.5 to +2.2 dB of the true residual, and the
  specification (section 7.2) states +/-4 dB from 2,048 slots after the echo
  is valid. The bench run test=residual still fails (-8.9 dB against
  +/-3 dB): its reflection lies beyond the filter's 8 taps, which the
  specification now places outside the estimator's reach (the noise
  tracker's sigma2 takes it). The run stays in, listed in signoff/pending.
- With the coefficient write register, the three changes after the first
  freeze take the synthesized count to 110,179 (run r23); the RTL is frozen
  again at 8957f53 (specification, section 15).
- Mutants and coverage: both checks run only when every bench run passes,
  so both are open while test=residual fails (coverage passed 5 of 5 on the
  earlier bench in r21's sign-off). On the bench without them, 28 of 30 and 18
  of 20 are caught; the canceller's clk_ring reset released one cycle early
  is now caught by the node's rejoin edge. Four survive, each with an
  argument and not a proof in doc/design_review.rst, section 3: the two
  residual-estimator mutants (equivalent at any legal sample spacing), a
  coefficient clock gate on the inverted clock (no read falls in a
  coefficient's write cycle), and a status-request synchronizer stage
  without reset (visible only as an unknown value, which Verilator does not
  show).
- The bench now sets test_mode (test=resets: a transfer at the first edge
  after each reset release with the synchronizers bypassed), reaches a
  residual-table read in the cycles around a write to the same tag (old entry
  up to the write's cycle, new one after; interface, section 3.2), and
  releases each reset alone in mid-traffic with an access in the first
  cycle it allows. Scan outputs carry no chain in RTL, so their release is
  checked only by the scan shift on the netlist.

## Tools

The project needs these tools on PATH: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with read_slang, Icarus Verilog,
OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and make, with
the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`.

## Test

The CI test command is

    make -j 3 ci

It checks the model's generated cases against their generator and runs
`signoff run signoff/pcc_demap.toml --only lock,design,bench,mutants,coverage`.
Beside it, the flow runs through synthesis, placement and scan stitching (the
global placement stage stops on an unconstrained endpoint, a constraint that
names nothing, or a combinational loop), then `signoff run --early` on the
stitched placement, the placed check (`make check`) and its faulty copy
(`make check-faulty`: a turned SRAM, a cell in a keep-out, a pin on the wrong
edge and a cut chain), the structure check (`make structure`) and the scan
shift simulation (`make scan-shift`), each of which also runs its own faulty
copy, and the four-state runs A and B on the synthesized netlist
(`make fourstate`).
On a clean checkout of commit a4f19b6, with an empty HOME, CI passed in
about 25 minutes beside a layout run (14 minutes on an idle machine for
commit 251e3e2). With the failing bench run, signoff-fast ends
SIGNOFF PARTIAL with bench, coverage and mutants open on their pending rows. `make signoff` rebuilds every result through the GDS, then runs
`make final-checks` (the own checks of the routed design: structure, scan
shift and the four-state runs on the routed netlist), the whole sign-off with
`--record` (runs/signoff.csv) and checks/figures (utilization and IR drop
per rail from the sign-off's report); each stage redoes only when the
content of its inputs changed. From a clean checkout, `make final` took
1 h 53 min on 14 threads (r18) and 2 h 7 min on 8 threads beside another
run (r19, the setting in flow/settings.mk); the sign-off took about an hour
at 8 checks at a time, most of it drc.
