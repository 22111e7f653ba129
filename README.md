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

The picture (flow/picture.py on run r25's final DEF, with fill) shows the
routed block of release 1.0: the four replica SRAMs at the north-west, the
residual table at the west and the four LLR SRAMs in one row along the south
edge at its east end. doc/pcc_demap_placed.png is r15's detailed placement.

## Status

Release 1.0 is commit 739695b, built by run r25: one `make signoff` from a
clean checkout at 8 threads (RTL frozen at 8957f53; specification, section
15). Its records are runs/release-1.0.rst and runs/r25-signoff.rst, with the
sign-off excerpt in runs/r25/signoff.txt. The later commits change records,
documents, the committed views and signoff/pending, and no input of the
layout.

The block is not signed off. The release run's sign-off ended SIGNOFF FAIL with 21
checks passed, drc and lvs among them. antenna failed on one net. rebuilt
failed on the views committed at 739695b, which were r21's, and passes 7 of
7 on r25's views, committed since. goals failed only on a stale pending row
for the die-area goal, which the die meets (the row has been removed).
bench, coverage, mutants, gatesim, slack and electrical stayed open on their
pending rows. checks/figures failed on utilization, 54.3% against
53% +/- 1.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells | about 30,000 (16,000 VDD_SW, 14,000 VDD), the first estimate; bar 110,000 since RTL freeze | 109,947 synthesized (record r01 gives the causes) | r25 |
| MAC lanes | 2 or 4, nearest the cell estimate | 2 | r01 |
| Setup, slow corner | met in func_on, func_off, shift | -1.081 ns in func_on (156 endpoints, TNS -44.54 ns) and func_off (132 endpoints, TNS -34.02 ns), the delay loop's Booth products; shift met | r25 sign-off |
| Hold | met | met in every mode and corner (+0.008 ns) | r25 sign-off |
| Clock-pin slew | 150 ps at typical | met (clocks passes) | r25 sign-off |
| SRAM pin slew and load | Liberty limits | 7 LLR data inputs over slew (0.659 ns against 0.595 ns), 1 LLR data output over load (76.5 fF against 64 fF) | r25 sign-off |
| Antennas | none | 1 net (Metal4 ratio 215.6 against 200, at a clamp input) | r25 sign-off |
| Routing, DRC, LVS | clean | 0 router markers; drc passes (3 of 3), lvs passes (11 of 11) | r25 sign-off |
| Throughput | 4 cycles a sample | 4.000 (bench_cycles_per_sample) | r25 sign-off (bench) |
| rx to dem_smp latency | 16 cycles at most | 12, checked in every bench run | r25 sign-off (bench) |
| Die area | 4.77e6 to 4.95e6 um2 | 4.772e6 um2 (3,064.32 x 1,557.36 um) | r25 |
| Utilization | 53% +/- 1 routed | 54.3% routed (cells, taps and macros), outside the target | r25 sign-off (checks/figures) |
| Static IR drop, 1.0 x workload | 1.6% per rail | VDD 0.41%, VDD_SW 0.94%, VSS 1.40% | r25 sign-off |
| Static IR drop, 1.25 x workload | 2% per rail | VDD 0.52%, VDD_SW 1.18%, VSS 1.75% | r25 sign-off (checks/figures) |
| Power at the workload | none stated | 179.66 mW | r25 sign-off |
| Residual estimate | +/-4 dB within reach (specification, section 7.2) | -1.15 to +0.96 dB in 7 reads (test=backpressure, test=power_cycle) | r25 sign-off (bench) |

## Closed

- Coefficient-store setup (r21: -1.355 ns on 786 endpoints): a register
  stage in the coefficient update (specification, section 3.5).
- The adaptation term's product (r23: -1.59 ns at placement): formed by
  shift and add over eight cycles.
- Clock tree: canceller tree buffers and their dummy loads join the region,
  clock gates stand at their sinks' centre; clock-pin slew passes.
- Electrical misses of r21 and r24 at the residual table (data inputs,
  addresses) and of r21 at the LLR data outputs.
- Die-area goal; grid, ir (three rails), rtl, size, lvs, routing, equiv,
  crossings, structure.
- Delay loop after power-up (settling sum, specification 5.1): the
  power_cycle run with 400 more samples passes bit for bit.
- Own checks on r25's routed design (`make final-checks`): structure, scan
  shift with the canceller on and off, four-state runs A and B (echo back
  to -13.2 dB after power-up).
- Hand-off views built by `make views` from r25's final database; LEF and
  Liberty committed in views/.

## Open

- Setup, -1.081 ns in func_on and func_off (r25). The delay loop selects
  each operand's half and multiplies it in one cycle (7.35 ns of cells).
  These paths met in r24, where pwr_iso_en into dem_smp_data missed by
  0.690 ns. Those paths still miss by up to 0.745 ns on r25's ECO
  extraction, their capture registers clocked 0.5 ns before the mean
  arrival that the port budget counts from. A probe on r25's database
  that clocks those 34 registers about 0.7 ns later brings them to
  -0.04 ns (runs/r25-signoff.rst). Three attempts on setup are recorded
  (r21 tree, r23 and r24 RTL cuts), and the remaining causes have their
  next steps in the record.
- Utilization: 54.3% routed against 53% +/- 1 (r25). A die of about
  4.89e6 um2, still inside the die-area goal, would bring it to 53%.
- Clock insertion delay: 3.46 ns mean at the sinks at the slow corner
  (r25), not below 3 ns.
- Electrical: the LLR data inputs have no pin buffer, and later repair
  passes removed 12 of the 272 pin buffers.
- Antenna: one clamp input, whose diode the ECO stage now puts in the
  region (commit 739695b, which fixed r24's structure failure), where it no
  longer protects the clamp's gate.
- Bench: test=residual (a reflection beyond the 8 taps) fails at -8.9 dB
  against +/-3 dB, out of the estimator's stated reach, and stays a listed
  miss in signoff/pending, for bench and gatesim. Mutants and coverage run
  only when every bench run passes, so both stay open (28 of 30 and 18 of
  20 caught, coverage 5 of 5, on the earlier bench). Four surviving mutants
  have arguments, not proofs (doc/design_review.rst, section 3.1).
- No placement guide for the MAC lanes and the coefficient store, and the
  layout picture does not draw the region.
- Through-bus stages stand at the east end, not at one and two thirds.
- Banners of seven RTL files and two flow scripts keep an older layout.

| Item | Where |
|---|---|
| Specification, interface, design review | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| Integration notes | doc/integration.rst |
| Reference model and cases | model/, tests/cases/ (generated, checked by `make model`) |
| RTL | rtl/, LANES = 2 |
| Testbench | tb/pcc_demap_tb.sv, 12 runs |
| Constraints | constraints/ for func_on, func_off and shift, with constraints/pcc_demap_func_tree.sdc for the bounds that count from the built tree |
| Flow | flow/, synthesis to GDS by make, ECO stage in the chain |
| Hand-off views | `make views`: GDS with supply labels, LEF abstract, Liberty for func_on and func_off at three corners (one corner a session), netlists with and without supplies, SPEF per corner, SDC per mode, UPF; LEF and Liberty committed in views/ |
| Run records | runs/, table in runs/runs.rst, sign-off history in runs/signoff.csv |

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
On a clean checkout of commit 739695b, with an empty HOME, CI passed in
about 17 minutes beside a layout run. With the failing bench run, the
sign-off in CI ends SIGNOFF PARTIAL with bench, coverage and mutants open on
their pending rows.

`make signoff` rebuilds every result through the GDS, then runs
`make final-checks` (the own checks of the routed design: structure, scan
shift and the four-state runs on the routed netlist), `make views`, the
whole sign-off with `--record` (runs/signoff.csv) and checks/figures
(utilization and IR drop per rail from the sign-off's report). Each stage
redoes only when the content of its inputs changed. From a clean checkout
at 8 threads (flow/settings.mk), r25 wrote its final database after
2 h 49 min, beside a CI run, and its sign-off started 22 minutes later.
The sign-off took 1 h 24 min at 8 checks at a time, 82 minutes of it drc.
