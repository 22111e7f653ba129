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

The picture (flow/picture.py on run r26's final DEF, with fill) shows the
routed block with the VDD_SW region framed in red: the four replica SRAMs at
the north-west, the residual table at the west and the four LLR SRAMs in one
row along the south edge at its east end. doc/pcc_demap_placed.png is r15's
detailed placement.

## Status

The latest full run is r26: one `make signoff` at 8 threads on commit
5c853b5, in a clean checkout (RTL frozen at 8957f53, specification, section
15; only banners changed since). It went on twice from its repair stage in
the same build folder after flow fixes that touched no earlier stage (record
runs/r26-signoff.rst, sign-off excerpt runs/r26/signoff.txt). The later
commits change records, documents, the committed views, signoff/pending and
the layout picture's script, and no input of the layout. Release 1.0 is
commit 739695b, built by run r25 (runs/release-1.0.rst).

The block is not signed off. r26's sign-off ended SIGNOFF FAIL with 21
checks passed, drc (69 minutes) and lvs among them.
antenna and electrical failed only on their pending rows, which nothing
failed under any more (the rows have been removed). rebuilt failed on the
views committed at 5c853b5, which were r25's, and passes 7 of 7 on r26's
views, committed since. clocks failed on the later clock of the sample
path's output registers and on one clock pin's slew, and is listed in
signoff/pending. slack, bench, coverage, mutants and gatesim stayed open on
their pending rows. checks/figures passed: utilization 53.3% and the
three rails' drop within their limits.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells | about 30,000 (16,000 VDD_SW, 14,000 VDD), the first estimate; bar 110,000 since RTL freeze | 109,947 synthesized (record r01 gives the causes) | r26 |
| MAC lanes | 2 or 4, nearest the cell estimate | 2 | r01 |
| Setup, slow corner | met in func_on, func_off, shift | -0.834 ns in func_on and func_off (115 endpoints, TNS -31.73 ns), the delay loop's Booth products; shift met | r26 sign-off |
| Hold | met | met in every mode and corner (+0.048 ns) | r26 sign-off |
| Clock-pin slew | 150 ps at typical | 173 ps at one pin (u_demapper.token_last[1]_reg/CLK) | r26 sign-off |
| Port register clock arrival | within 0.5 ns of the mean | 34 sample-path output registers 1.147 ns after the mean at the slow corner | r26 sign-off |
| SRAM pin slew and load | Liberty limits | met (electrical passes but for its stale pending row) | r26 sign-off |
| Antennas | none | none (antenna passes but for its stale pending row) | r26 sign-off |
| Routing, DRC, LVS | clean | 0 router markers; drc passes (3 of 3); lvs passes (11 of 11) | r26 sign-off |
| Throughput | 4 cycles a sample | 4.000 (bench_cycles_per_sample) | r26 sign-off (bench) |
| rx to dem_smp latency | 16 cycles at most | 12, checked in every bench run | r26 sign-off (bench) |
| Die area | 4.77e6 to 4.95e6 um2 | 4.866e6 um2 (3,094.56 x 1,572.48 um) | r26 |
| Utilization | 53% +/- 1 routed | 53.3% routed (cells, taps and macros) | r26 sign-off (checks/figures) |
| Static IR drop, 1.0 x workload | 1.6% per rail | VDD 0.38%, VDD_SW 0.94%, VSS 1.33% | r26 sign-off |
| Static IR drop, 1.25 x workload | 2% per rail | VDD 0.48%, VDD_SW 1.18%, VSS 1.66% | r26 sign-off (checks/figures) |
| Power at the workload | none stated | 179.56 mW | r26 sign-off |
| Residual estimate | +/-4 dB within reach (specification, section 7.2) | -1.15 to +0.96 dB in 7 reads (test=backpressure, test=power_cycle) | r26 sign-off (bench) |

## Closed

- Coefficient-store setup (r21: -1.355 ns on 786 endpoints): a register
  stage in the coefficient update (specification, section 3.5).
- The adaptation term's product (r23: -1.59 ns at placement): formed by
  shift and add over eight cycles.
- Paths from pwr_iso_en into the sample path's output registers (r25:
  -0.745 ns on the ECO extraction): met in r26 with those registers
  clocked later, at the cost of the clocks item below.
- Electrical misses of r21, r24 and r25 at the residual table and the LLR
  SRAMs: a buffer at every such pin, with the ECO stage putting back those
  that later repair removed.
- Antennas: 0 after the ECO stage's diode rounds in r26.
- Utilization and die-area goal; grid, ir (three rails), rtl, size, lvs,
  routing, equiv, crossings, structure.
- Delay loop after power-up (settling sum, specification 5.1): the
  power_cycle run with 400 more samples passes bit for bit.
- Own checks on r26's routed design (`make final-checks`): structure, scan
  shift with the canceller on and off, four-state runs A and B.
- Hand-off views built by `make views` from r26's final database; LEF and
  Liberty committed in views/.
- Banners of every source in the single ruled form; the layout picture
  frames the region.

## Open

- Setup, -0.834 ns in func_on and func_off (r26). The delay loop selects
  each operand's half and multiplies it in one cycle (7.09 ns of cells in 34
  stages, 11 to 17 of them repair buffers), and its cells spread over
  1.3 mm of the region (runs/r26/clock_sinks.txt). These paths met in r24
  and missed by 1.081 ns in r25. Attempts on setup are recorded (r21 tree,
  r23 and r24 RTL cuts, r26's later clock), and the next steps are in the
  record. A register stage before the products would add flip-flops, and
  the synthesized count stands 53 cells below the bar of 110,000.
- Clocks: the later clock that closed the pwr_iso_en paths puts the 34
  registers 1.147 ns after the mean arrival at the slow corner (limit
  0.5 ns), where the ECO stage's own extraction read 0.59 ns after its
  reference register. One clock pin reads 173 ps at typical.
- Clock insertion delay: 3.06 ns mean from the port at the slow corner
  (r26), not below 3 ns.
- Bench: test=residual (a reflection beyond the 8 taps) fails at -8.9 dB
  against +/-3 dB, out of the estimator's stated reach, and stays a listed
  miss in signoff/pending, for bench and gatesim. Mutants and coverage run
  only when every bench run passes, so both stay open (28 of 30 and 18 of
  20 caught, coverage 5 of 5, on the earlier bench). Four surviving mutants
  have arguments, not proofs (doc/design_review.rst, section 3.1).
- No placement guide for the MAC lanes and the coefficient store.
- Through-bus stages stand at the east end, not at one and two thirds.
- The scan-output clamps stay beside their port: the placement step that
  moves each clamp below the region runs before scan stitching, when their
  inputs have no driver in the region yet. r26's antennas passed without it.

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
(`make fourstate`), and the induction proof of the delay loop's operand
register (`make formal`, checks/formal_conj, with its faulty copy run once
by hand).
On a clean checkout of commit c812fa3, with an empty HOME, CI passed in
about 30 minutes beside the sign-off of a layout run. With the failing bench run, the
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
r26's stages from repair to the final database took 2 h 18 min.
