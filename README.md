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

![Placed pcc_demap](doc/pcc_demap_placed.png)

The picture (made by `make picture`) is the detailed placement of run r07:
cell outlines, the SRAMs and the TopMetal1 grid, with the VDD_SW region in
the upper part.

## Status

The block is not signed off. The trial netlist is placed, stitched for scan
and checked, but its placed setup misses the target by 4.1 ns, so routing,
GDS and the full sign-off have not been run. The figures below come from the
runs named in the table. Run r09 used the RTL of commit a14280a, which is
the RTL of this commit. Runs r07, r08 and r10 used the RTL as it stood before
that commit's delay-loop operand registers. The flow scripts are those of
this commit.

| Item | State |
|---|---|
| Specification, interface, review table | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| Reference model and cases | model/, tests/cases/ (generated, checked by `make model`) |
| RTL | every unit of the specification, LANES = 2 |
| Testbench | tb/pcc_demap_tb.sv, 12 runs, all pass |
| Sign-off of the sources | lock, design, bench, mutants (27 of 30, control 18 of 20) and coverage (lines 99.6%, branches 98.3%) pass |
| Constraints | constraints/ for func_on, func_off and shift; the early run (sdc, constrained, exceptions) passes on the placed design |
| Flow | synthesis, floorplan, scan flip-flops, power grid, global and detailed placement, scan stitching and setup repair pass (r07) |
| Own checks | placed check, structure check and scan shift simulation pass on r07 and fail on their faulty copies; the four-state runs pass on the synthesized netlist |
| Clock trees | flow/cts.tcl tried once on r08 (r10): the tree builds and hold is met, but setup falls to -12.90 ns |
| Routing, GDS, full sign-off | scripts written (flow/route.tcl, final.tcl, gds.py), not run |

## Targets against results

Each figure names the run that gave it. Runs are recorded in runs/.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells | about 30,000 (16,000 VDD_SW, 14,000 VDD) | 110,667 (75,139 VDD_SW, 35,528 VDD) | r09 |
| MAC lanes | 2 or 4, nearest the cell estimate | 2 | r01 |
| Placed setup WNS, slow corner, func_on | no worse than -0.36 ns at 7.299 ns | -4.47 ns, TNS -775 ns, on this RTL (r09); -3.55 ns, TNS -1,720 ns, on the RTL before the delay-loop operand registers (r08) | r09, r08 |
| Throughput | 4 cycles a sample | 4.000 (bench_cycles_per_sample, workload run) | bench |
| rx to dem_smp latency | 16 cycles at most | 12, checked in every bench run | bench |
| Mutants | 26 of 30, control 14 of 20 | 27 of 30, control 18 of 20 | signoff |
| Coverage | 90% of lines and branches | 99.6% and 98.3% | signoff |
| Utilization | 53% | 49.5% after placement and repair, before the clock tree | r07 |
| Outline | 2:1 | 2,979 x 1,489 um core, sized from the synthesized area | r07 |
| Static IR drop per rail | 1.6% at workload power | not run | |

The block is about 3.7 times the cell estimate. The record r01 gives the
units and the causes, and the specification (section 2.1) the counts.

## Open

- Placed setup: -4.47 ns against -0.36 ns (r09). Timed with no wires, every
  unit but the delay loop meets the period; the placed paths lose 4 to 6 ns on
  long nets driven by small cells across the canceller. A transition limit of
  0.6 ns in the repair stage took r07's placement from -4.63 to -3.55 ns and
  its TNS from -3,061 to -1,720 ns. The worst paths are still the delay loop's
  products in r08. Their operands now come from registers (commit a14280a,
  checked cycle-exact against the previous RTL in 48 million co-simulated
  cycles). In r09, on that RTL, TNS falls to -775 ns, but the worst path
  moves one stage on, to the delay loop's tap value (-4.47 ns), which reads a
  coefficient across the canceller. The pwr_iso_en tree makes the reset
  releases miss by up to 0.35 ns.
- Four-state runs (checks/fourstate): both pass on the synthesized netlist
  of commit a14280a. Run A forces the 78 crossing bits unknown while the
  canceller is off and finds no VDD register turning unknown that the
  reference run (canceller kept on) does not show; run B finds every control
  output known after reset. They run on the synthesized netlist, not yet on a
  final one. Each was seen to fail on a faulty copy (a bypassed node-ready
  clamp, a cut reset) on the earlier netlist.
- The area is far above the estimate (r01, r07).
- The residual estimator reads 3 to 23 dB below the true residual in the
  model's own cases, so the residual weighting is weak.
- Weak spots of the bench: the synthetic runs do not compare LLR values; no
  run reaches a residual-table read in the cycle after a write to the same tag,
  nor the table clear after power-up; rep_ready is checked low but never high;
  only the search winner is observed; test_mode is never set. A second draw
  of mutants (seed 2) caught 23 of 30.
- The first clock tree (r10) has 3 to 6 ns of insertion delay and 2.72 ns
  of setup skew, with the LLR bank clocks unbuffered; setup after it is
  -12.90 ns. Routing, antenna repair, fill, GDS, power, IR drop, DRC and LVS
  are not run, since placed timing is far from met.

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
On a clean checkout of commit 42046ff, with an empty HOME, CI passed in 42
minutes on a machine that ran two other flows at the same time.
