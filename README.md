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

The picture (flow/picture.py on run r27's final DEF, with fill) shows the
routed block with the VDD_SW region framed in red: the four replica SRAMs at
the north-west, the residual table at the west and the four LLR SRAMs in one
row along the south edge at its east end. doc/pcc_demap_placed.png is r15's
detailed placement.

## Status

The latest full run is r27: one `make signoff` at 8 threads in a clean
checkout, on commit 08454ea for every layout stage (RTL frozen at 94273f6,
specification, section 15). Before its sign-off began, the checkout moved to
commit 3b4177f, which renews signoff/pending and changes no input of the
layout (record runs/r27-signoff.rst, sign-off excerpt runs/r27/signoff.txt).
A second checkout of the same commit, r27b, ran beside it to the views, and
every database, netlist, DEF, LEF and Liberty model of the two is
byte-identical (the SPEF and GDS files differ only in their dates). The
later commits change records, documents, the committed views (r27's),
signoff/pending and one comment of rtl/delay_loop.v (the netlist stays the
same byte for byte). Commit 1842df3 changed two procedures of the ECO stage
and was tried on r27's routed database only, and be4e61e reverts it, so that
the flow of this commit builds r27's layout and views byte for byte.
Release 1.0 is commit 739695b, built by run r25 (runs/release-1.0.rst).

The block is not signed off. r27's sign-off ended SIGNOFF FAIL with 22
checks passed, drc (79 minutes), lvs and rtl among them. clocks failed only
on its pending row, which nothing failed under (removed since). rebuilt
failed on the views committed at 3b4177f, which were r26's; with r27's views
committed, it passes 7 of 7 on r27b's build. electrical failed on two clock
buffers over the fanout limit, and slack, bench, coverage, mutants and
gatesim stayed open on their pending rows. checks/figures failed on
utilization (51.0% against 53% +/- 1), and passed the three rails' drop.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells | about 30,000 (16,000 VDD_SW, 14,000 VDD), the first estimate; planned size 110,000 since RTL freeze, and the sign-off's size check allows 1.5 times that | 108,384 synthesized (record r01 gives the causes) | r27 |
| MAC lanes | 2 or 4, nearest the cell estimate | 2 | r01 |
| Setup, slow corner | met in func_on, func_off, shift | -0.966 ns in func_on (24 endpoints, TNS -19.23 ns), pwr_iso_en into the sample path's output registers; func_off and shift met | r27 sign-off |
| Hold | met | met in every mode and corner (+0.039 ns) | r27 sign-off |
| Clock-pin slew | 150 ps at typical | met (clocks passes 24 of 24 items) | r27 sign-off |
| Port register clock arrival | within 0.5 ns of the mean | met | r27 sign-off |
| SRAM pin slew and load | Liberty limits | met | r27 sign-off |
| Fanout | 8 | two clock buffers over: 16 and 9 loads | r27 sign-off |
| Antennas | none | none | r27 sign-off |
| Routing, DRC, LVS | clean | 0 router markers; drc passes (3 of 3); lvs passes (11 of 11) | r27 sign-off |
| Throughput | 4 cycles a sample | 4.000 (bench_cycles_per_sample) | r27 sign-off (bench) |
| rx to dem_smp latency | 16 cycles at most | 12, checked in every bench run | r27 sign-off (bench) |
| Die area | 4.77e6 to 4.95e6 um2 | 4.866e6 um2 (3,094.56 x 1,572.48 um) | r27 |
| Utilization | 53% +/- 1 routed | 51.0% routed (cells, taps and macros), outside the target | r27 sign-off (checks/figures) |
| Static IR drop, 1.0 x workload | 1.6% per rail | VDD 0.38%, VDD_SW 0.88%, VSS 1.45% | r27 sign-off |
| Static IR drop, 1.25 x workload | 2% per rail | VDD 0.48%, VDD_SW 1.10%, VSS 1.82% | r27 sign-off (checks/figures) |
| Power at the workload | none stated | 173.28 mW | r27 sign-off |
| Residual estimate | +/-4 dB within reach (specification, section 7.2) | -1.15 to +0.96 dB in 7 reads (test=backpressure, test=power_cycle) | r27 sign-off (bench) |

## Closed

- Delay loop setup (r26: -0.834 ns on the Booth products): the conjugate
  operand comes from a register and the products are held masked
  (commit 94273f6, design review section 6, formal check
  checks/formal_conj). In r27 these paths meet.
- Repeatable runs: synthesis sorts the design and runs ABC in one thread, so
  two checkouts of one commit give the same layout byte for byte (r27 and
  r27b), and `signoff run --only rebuilt` passes 7 of 7 on r27b's build with
  r27's views committed (runs/r27/rebuilt.txt).
- Clocks (r26: sample-path registers 1.147 ns after the mean, one clock pin
  at 173 ps): the ECO stage moves each leaf of those registers by what it
  needs, and a register pin on a trunk net moves to a leaf. clocks passes 24
  of 24 items in r27.
- Scan-output clamps below the region: the chains stage moves them once
  their inputs come from the chains.
- Coefficient-store setup (r21), the adaptation term's product (r23),
  electrical misses at the SRAM pins (r21 to r25), antennas, utilization and
  the die-area goal; grid, ir (three rails), rtl, size, lvs, routing, equiv,
  crossings, structure.
- Delay loop after power-up (settling sum, specification 5.1).
- Own checks on r27's routed design (`make final-checks`): structure, scan
  shift with the canceller on and off, four-state runs A and B.
- Hand-off views built by `make views` from r27's final database; LEF and
  Liberty committed in views/.

## Open

- Setup in func_on, -0.966 ns (r27): the paths from pwr_iso_en into the
  sample path's output registers. The port has half a period of input delay,
  and its path runs 2.35 mm through 19 stages (the echo's clamp, then the
  24-bit subtraction of the echo from the sample) with the capture clocked
  0.44 ns before the port's reference after derates. r26 met these paths
  only with those registers 1.147 ns after the mean clock arrival, which
  the port budgets forbid. The ECO stage's extraction also read -0.69 ns
  into u_ring_skip.stage_data. The next steps are in the record: the echo's
  register moved behind its clamp on VDD, so that pwr_iso_en no longer
  passes the subtraction, and a shorter clock insertion delay.
- Electrical: two clock buffers drive more than 8 loads in r27, a root buffer
  of lane 0's filter clock (16, from clock tree synthesis) and one leaf (9,
  after the ECO stage moved a register pin onto it). Commit 1842df3 has the
  ECO stage split clock nets over 8 loads and move a pin only to a leaf with
  room, which on r27's routed database leaves no net over 8. It is reverted
  on main (be4e61e) until a full run builds it.
- Utilization: 51.0% routed in r27 (53.3% in r26) on the same core. The
  sign-off's cell area fell from 2.118e6 to 2.013e6 um2, with 1,563 fewer
  synthesized cells. The
  die-area goal (4.77e6 to 4.95e6 um2) leaves room for a core of about
  3,024 x 1,512 um (die 4.772e6 um2), which would read about 52.0%, at the
  edge of 53% +/- 1. Not yet run.
- Clock insertion delay: 3.25 ns mean from the port at the slow corner
  without derates (r27), not below 3 ns.
- Bench: test=residual (a reflection beyond the 8 taps) fails at -8.9 dB
  against +/-3 dB, out of the estimator's stated reach, and stays a listed
  miss in signoff/pending, for bench and gatesim. Mutants and coverage run
  only when every bench run passes, so both stay open (28 of 30 and 18 of
  20 caught, coverage 5 of 5, on the earlier bench). Four surviving mutants
  have arguments, not proofs (doc/design_review.rst, section 3.1).
- No placement guide for the MAC lanes and the coefficient store.
- Through-bus stages stand at the east end, not at one and two thirds.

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
On a clean checkout of commit 5ac7797, with an empty HOME, CI passed in
19 minutes beside two layout runs. With the failing bench run, the
sign-off in CI ends SIGNOFF PARTIAL with bench, coverage and mutants open on
their pending rows.

`make signoff` rebuilds every result through the GDS, then runs
`make final-checks` (the own checks of the routed design: structure, scan
shift and the four-state runs on the routed netlist), `make views`, the
whole sign-off with `--record` (runs/signoff.csv) and checks/figures
(utilization and IR drop per rail from the sign-off's report). Each stage
redoes only when the content of its inputs changed, and a run repeats byte
for byte at the same thread count. From a clean checkout at 8 threads
(flow/settings.mk), r27 wrote its final database after 1 h 58 min beside its
twin r27b, and its sign-off started 23 minutes later. The sign-off took
1 h 19 min at 8 checks at a time.
