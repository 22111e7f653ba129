# pcc_demap

pcc_demap is the paired-carrier canceller and soft APSK demapper of a
satellite-terminal modem's receive channel, in IHP SG13G2 at 137 MHz. The
canceller (adaptive replica filter with normalized LMS, Doppler rotator and
coarse-delay loop over a 1,024-symbol replica window) runs on the switched
supply VDD_SW in a region against the north edge. The sample path, the
16APSK/32APSK max-log demapper, the LLR ping-pong buffer, the register ring
and a 144-bit through bus run on VDD. The block is planned at about 30,000
cells and 10 SRAMs, flat.

No layout exists yet, so there is no layout picture.

## Status

This revision is an early trial. It holds the port list, the constraints by
mode, the wrappers and the first always-on units. It is not signed off.

| Item                                   | State                                            |
|----------------------------------------|--------------------------------------------------|
| Port list and top level                | written (rtl/pcc_demap.v)                        |
| Interface specification                | doc/interface.rst                                |
| Review table                           | doc/design_review.rst                            |
| Power intent                           | upf/pcc_demap.upf                                |
| Constraints (func_on, func_off, shift) | constraints/, not yet read by a timer            |
| Wrappers, through bus, sample path     | written, lint only                               |
| Canceller, demapper, LLR buffer, ring  | open: not written                                |
| Specification (doc/specification.rst)  | open                                             |
| Reference model                        | open                                             |
| Testbench                              | open                                             |
| Synthesis, floorplan, placement flow   | open                                             |
| Sign-off                               | open: only lock passes; design and bench pending |

## Targets against results

No target has a measured result yet.

| Target                          | Limit                  | Result | Run |
|---------------------------------|------------------------|--------|-----|
| Core clock, slow corner         | 7.299 ns               | none   |     |
| Throughput                      | 4 cycles a sample      | none   |     |
| Static IR drop per rail         | 1.6% at workload power | none   |     |
| Utilization                     | 53%                    | none   |     |

## Tools

The project needs these tools on PATH: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and make, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Test

The CI test command is

    make ci

which runs `signoff run signoff/pcc_demap.toml --only lock,design,bench`.
Open items stand in signoff/pending.
