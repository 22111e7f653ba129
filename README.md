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

The picture (flow/picture.py on build/pcc_demap/final.def of run r16) is the
routed layout with fill: the four replica SRAMs at the north-west, the
residual table at the west, and the LLR block at the south-east corner,
where every routing violation of r16 lies. doc/pcc_demap_placed.png is r15's
detailed placement.

## Status

The block is not signed off. The first full pass ran: run r16 took r15's
repaired database (RTL of commit 1cca910, unchanged since) through the clock
tree, global and detailed routing, fill and GDS with the flow of commit
c329521, and the whole `signoff run` was started on it, every check in
func_on, func_off and shift at the slow and fast corners. The checks that
had ended fail on the routed layout (figures below, misses in
signoff/pending); drc and seven others had not ended at this commit. The own checks of the routed design pass. The
routed design is not clean: 6,765 routing markers remain, all of them around
the LLR SRAM block, whose east pins stood beside it, and the wires detoured
there give the worst setup paths (-11.0 ns). Run r17 moves the LLR block to
the core's south edge and the east pins above it, and maps memories word by
word; it is committed on the branch r17-flow and has reached the clock-tree
stage, not routing. The RTL is not frozen.

| Item | State |
|---|---|
| Specification, interface, review table | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| Reference model and cases | model/, tests/cases/ (generated, checked by `make model`) |
| RTL | every unit of the specification, LANES = 2; not frozen |
| Testbench | tb/pcc_demap_tb.sv, 12 runs, all pass (r16 sign-off: bench 16 of 16) |
| Coverage, in CI | lines and branches above 90% (r16 sign-off: coverage passes) |
| Constraints | constraints/ for func_on, func_off and shift; constraints/pcc_demap_func_tree.sdc adds the bound that counts from the built tree |
| Flow | synthesis to GDS by make (r16); detailed routing ends with 6,765 markers around the LLR block |
| Own checks on the routed design | structure, scan shift (canceller on and off), four-state runs A and B: all pass on r16 (`make final-checks`) |
| Full sign-off | run on r16; failed checks listed below, drc and others not ended at this commit |

## Sign-off of r16

`signoff run signoff/pcc_demap.toml -j 4 --record` on build/pcc_demap after
`make final` of run r16 (flow of commit c329521, bench of 720d7b2), beside
`make final-checks`: the two parts of `make signoff`, run side by side. A
check that failed stands in signoff/pending with its figure.

The run started at 18:42 and had not ended when this README was written
(20:15): the checks below had their verdicts; drc and the rest were still
running. Runtimes are the command's, with four checks at a time.

| Check | Verdict on r16 | Pending row |
|---|---|---|
| lock, design, bench (16 of 16), coverage, structure, equiv, crossings (17 of 17), placement, macros, power, corners, exceptions, constrained, sdc | pass | |
| size | 101,270 logic cells against 90,000 | yes |
| antenna | 96 nets over the ratio | yes |
| grid | 1,001 VSS fill-cell shapes at the west core edge read as cut off | yes |
| lvs | 10 of 11: one short of VDD, VSS and a signal net by the LLR block | yes |
| parasitics | one net of 127,700 with no or partial parasitics (an open) | yes |
| electrical | up to 149 pins over slew or capacitance, around the LLR block | yes |
| slack | 41 of 60 items: setup -11.02 ns (slow), hold -0.55 ns (fast), shift -13.1 ns | yes |
| clocks | 14 of 24: through-bus port registers up to 1.55 ns from the mean arrival, clock-pin slew up to 233 ps at typical | yes |
| mutants, gatesim, rtl, drc, routing, ir, goals, record | not ended at this commit | |

The own checks of the routed design (`make final-checks` on r16's
final.odb): structure passes (325,860 instances checked, 82 nets leaving the
region, each through a clamp), scan shift passes with the canceller on and
off, and the four-state runs A (5,501 cycles) and B pass; each check's
faulty copy fails.

Excerpts: runs/r16/setup_func_on_slow.txt, runs/r16/hold_func_on_fast.txt
and runs/r16/routing.txt. The static IR drop per rail and the power figures
come with the ir check, which had not ended.

## Targets against results

Each figure names the run that gave it. Runs are recorded in runs/.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells | about 30,000 (16,000 VDD_SW, 14,000 VDD) | 109,430 synthesized (73,144 VDD_SW, 36,286 VDD) | r15 |
| Sign-off size bar | 90,000 logic cells (1.5 x 60,000) | 101,270 logic cells, buffers and ties aside: a miss | r16 sign-off |
| MAC lanes | 2 or 4, nearest the cell estimate | 2 | r01 |
| Placed setup WNS, slow corner, func_on | no worse than -0.36 ns at 7.299 ns | -0.036 ns, TNS -0.18 ns (10 endpoints) | r15 |
| Setup after the clock tree | met at sign-off | -1.47 ns, TNS -121 ns (scan_in into a clk_ring chain; functional worst -0.46 ns) | r16 |
| Routed setup, slow corner | met | -11.02 ns, 155 endpoints (an LLR SRAM write enable through detoured wires) | r16 sign-off |
| Routed hold, fast corner | met | -0.55 ns, 90 endpoints (bus_in ports into the through bus) | r16 sign-off |
| Routing | no marker | 6,765 markers, all in the LLR block area | r16 |
| Throughput | 4 cycles a sample | 4.000 (bench_cycles_per_sample, workload run) | bench |
| rx to dem_smp latency | 16 cycles at most | 12, checked in every bench run | bench |
| Utilization | 53% | 49.5% after placement and repair, before the clock tree | r07 |
| Outline | 2:1 | 2,979 x 1,489 um core, sized from the synthesized area | r15 |
| Static IR drop per rail | 1.6% at workload power | not reached (ir check not ended) | |

The block is about 3.6 times the cell estimate. The record r01 gives the
units and the causes, and the specification (section 2.1) the counts.

## Open

- LLR block congestion (r16): 5,409 units of global-route overflow and all
  6,765 routing markers lie around the LLR SRAMs, where 144 of the 249 east
  pins stood beside the block; the detours give slews up to 6.5 ns and the
  worst setup paths (an LLR SRAM write enable at -11.0 ns), and one marker
  shorts VDD to VSS (lvs). r17 (branch r17-flow) moves the block and the
  pins; its placed setup reads -1.18 ns after repair, against r15's
  -0.036 ns, not yet explained.
- scan_in ports into the first register of each clk_ring chain read
  -0.87 ns at sign-off: their crossing bound ignores the reference latency
  that their input delay counts from, as pwr_iso_en's did; the bound for
  them is in r17-flow's constraints.
- Antennas: 96 nets over the ratio on the routed wires, most of them long
  port wires into hold buffers; no antenna repair ran (on global routes one
  round did not end in 3 h 25 min, r11).
- Grid: 1,001 Metal1 VSS pin shapes of fill cells along the west edge of the
  core (x 20 to 100 um) read as cut off from the grid, although the VSS
  followpins there run the core's full width in the DEF; not explained.
- rtl check: synthesis merged the 4 x 8-bit mem_address array into two
  16-bit words and queue_a likewise, so their registers carry names that
  match the wrong RTL bits (36 registers 'differ'). r17-flow maps memories
  word by word before generic synthesis, after which the names match; not
  yet judged by the check.
- Size: 101,270 logic cells against the bar of 90,000.
- Delay loop after power-up: with 400 more samples before power-down in
  power_cycle, the loop takes a false retreat while the coefficients still
  converge from zero, and cancellation stays at -8.8 dB, because the loop
  compares only taps 0 and 7 and never steps back. The reference model does
  the same, so the fault is in the specification's loop (section 5.1); the
  committed run does not show it. In that variant the RTL's samples also
  differ from the model's by 1 to 3 LSB after the step, which no run checks
  bit for bit. Both are open.
- The residual estimator reads 3 to 23 dB below the true residual in the
  model's own cases, so the residual weighting is weak.
- Bench: no run reaches a residual-table read in the cycle after a write to
  the same tag (the interface does not fix that cycle); test_mode is never
  set. Surviving mutants: a coefficient register clocked on the falling edge,
  the canceller's clk_ring reset released one cycle early, a status-request
  synchronizer stage without reset, and two residual-estimator mutants that
  the legal sample spacing makes equivalent; none has a check.
- Nine flip-flops of the NLMS norm lose their register names in synthesis.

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
On a clean checkout of commit 0e8916b, with an empty HOME, CI passed in 26
minutes. `make signoff` rebuilds every result through the GDS, then runs
`make final-checks` (the own checks of the routed design: structure, scan
shift and the four-state runs on the routed netlist) and the whole sign-off;
each stage redoes only when the content of its inputs changed.From a clean
checkout the flow takes about 4 h 40 min on 8 threads (r15 and r16:
synthesis to repair 1 h 35 min, clock tree 53 min, routing 2 h 16 min,
GDS 1 min); the sign-off ran over 90 minutes and had not ended.
