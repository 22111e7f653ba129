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

The picture (made by `make picture`) is the global placement of run r02:
cell outlines, the SRAMs and the TopMetal1 grid, with the VDD_SW region in
the upper part.

## Status

The block is not signed off. This revision is a trial: full RTL, model,
testbench, constraints and the flow through global placement. Detailed
placement still fails, and routing, clock trees, scan stitching and the full
sign-off are not run yet. The figures below come from the runs named in the
table, on the commit that carries this README.

| Item | State |
|---|---|
| Specification, interface, review table | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| Reference model and cases | model/, tests/cases/ (generated, checked by `make model`) |
| RTL | every unit of the specification, LANES = 2 |
| Testbench | tb/pcc_demap_tb.sv, 12 runs, all pass (`signoff run --only lock,design,bench`) |
| Constraints | constraints/ for func_on, func_off and shift |
| Flow | synthesis, floorplan, scan flip-flops, power grid and global placement pass; detailed placement fails (r02) |
| Sign-off | lock, design and bench pass, mutants open (24 of 30); the early run (sdc, constrained, exceptions) passes on the global placement; the rest is not run |

## Targets against results

Each figure names the run that gave it. Runs are recorded in runs/.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells | about 30,000 (16,000 VDD_SW, 14,000 VDD) | 113,458 (77,737 VDD_SW, 35,721 VDD) | r01 |
| MAC lanes | 2 or 4, nearest the cell estimate | 2 | r01 |
| Core clock, placed setup WNS, slow corner | no worse than -0.36 ns at 7.299 ns | not measured: detailed placement fails | r02 |
| Throughput | 4 cycles a sample | 4.000 (bench_cycles_per_sample, workload run) | bench |
| rx to dem_smp latency | 16 cycles at most | 12, checked in every bench run | bench |
| Utilization | 53% | 45.6% at global placement, before tree and repair | r02 |
| Outline | 2:1 | 2,979 x 1,489 um core, sized from r01 by the specification's rule | r02 |
| Static IR drop per rail | 1.6% at workload power | not run | |

The block is about 3.8 times the cell estimate. The record r01 gives the
units and the causes, and the specification (section 2.1) the counts.

## Open

- Mutants: 24 of 30 caught against a bar of 26 (signoff/pending lists the
  survivors). The synthetic runs do not compare LLR values, which leaves the
  residual path weakly tested. Coverage is not in CI yet.
- Detailed placement fails on 260 cells (r02), so there is no placed timing.
- The area is far above the estimate (r01).
- The residual estimator reads 3 to 23 dB below the true residual in the
  model's own cases, so the residual weighting is weak.
- Scan chains, clock trees, routing, GDS, power, IR drop, DRC and LVS are not
  run.

## Tools

The project needs these tools on PATH: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and make, with
the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`.

## Test

The CI test command is

    make ci

It checks the model's generated cases against their generator, runs
`signoff run signoff/pcc_demap.toml --only lock,design,bench,mutants`, runs the flow
through global placement (the placement stage stops on an unconstrained
endpoint, a constraint that names nothing, or a combinational loop) and runs
`signoff run --early` on the global placement. The placed-design check
(`make check`) has been seen to fail on the global placement, which still
holds cells in SRAM keep-outs. It needs detailed placement, which still
fails, so it is not in CI yet, and `make check-faulty` (the check on a copy
with a turned SRAM) has not been run. On a
clean checkout of commit 29ee1b5, CI took 18.2 minutes.
