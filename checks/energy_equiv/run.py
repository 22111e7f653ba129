#!/usr/bin/env python3
# ============================================================================
# run.py
# Exhaustive check of the delay loop's tap energy
# ============================================================================
"""Runs the tap energy logic of rtl/delay_loop.v (the Booth square's
carry-save tree, the merge of its four words and the prefix adder) over all
2^24 values of tap_value and compares it with re * re + im * im modulo 2^24.
With --faulty, the copy under test leaves the ones row out of the square's
last carry-save level, and the check must then fail."""

import argparse
import os
import re
import subprocess
import sys


def extract_function(source, name):
    match = re.search(r"^    function \[[0-9:]+\] " + name + r";", source, re.M)
    if not match:
        sys.exit(f"energy_equiv: function {name} not found")
    end = source.find("endfunction", match.start())
    if end < 0:
        sys.exit(f"energy_equiv: function {name} has no end")
    return source[match.start():end + len("endfunction")]


def extract_energy(source):
    first = "    assign square_re = booth_square(energy_re);"
    last = "    assign energy       = energy_total[23:0];"
    start = source.find(first)
    end = source.find(last)
    if start < 0 or end < 0:
        sys.exit("energy_equiv: the energy assignments were not found")
    return source[start:end + len(last)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/delay_loop.v")
    parser.add_argument("--scratch", default="build/energy_equiv")
    parser.add_argument("--faulty", action="store_true")
    args = parser.parse_args()

    source = open(args.rtl).read()
    square = extract_function(source, "booth_square")
    prefix = extract_function(source, "prefix_sum")
    energy = extract_energy(source)
    if args.faulty:
        bad = "sum_e   = sum_d ^ carry_d ^ ones;"
        if bad not in square:
            sys.exit("energy_equiv: the faulty copy's line was not found")
        square = square.replace(bad, "sum_e   = sum_d ^ carry_d;")

    bench = f"""module energy_equiv;
{square}
{prefix}
    reg         [23:0] tap_value;
    wire signed [11:0] energy_re = tap_value[23:12];
    wire signed [11:0] energy_im = tap_value[11:0];
    wire        [47:0] square_re;
    wire        [47:0] square_im;
    wire        [23:0] energy_sum;
    wire        [23:0] energy_carry;
    wire        [23:0] merge_sum;
    wire        [23:0] merge_carry;
    wire        [38:0] energy_total;
    wire        [23:0] energy;
{energy}
    wire signed [47:0] product = energy_re * energy_re + energy_im * energy_im;
    wire        [23:0] expected = product[23:0];
    longint errors;
    initial begin
        errors = 0;
        for (int value = 0; value < (1 << 24); value++) begin
            tap_value = value[23:0];
            #1;
            if (energy !== expected) begin
                if (errors < 5) $display("tap_value %h: energy %h, expected %h", tap_value, energy, expected);
                errors++;
            end
        end
        $display("ENERGY %s: %0d values, %0d differ", errors == 0 ? "PASS" : "FAIL", 1 << 24, errors);
        $finish;
    end
endmodule
"""
    os.makedirs(args.scratch, exist_ok=True)
    with open(os.path.join(args.scratch, "energy_equiv.sv"), "w") as out:
        out.write(bench)
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2", "--Mdir",
                            os.path.join(args.scratch, "obj"), "--top-module", "energy_equiv",
                            os.path.join(args.scratch, "energy_equiv.sv")],
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-2000:], build.stderr[-2000:])
        sys.exit("ENERGY FAIL: the bench did not build")
    run = subprocess.run([os.path.join(args.scratch, "obj", "Venergy_equiv")], capture_output=True, text=True,
                         timeout=600)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("ENERGY", "tap_value"))]
    print("\n".join(lines))
    if run.returncode != 0 or not lines or not lines[-1].startswith("ENERGY PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
