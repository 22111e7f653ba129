#!/usr/bin/env python3
# ============================================================================
# make_mutant.py
# Mutant copy of the residual estimator for the proof
# ============================================================================

import sys

EDITS = {
    # error_power_first also written by the phase-1 sample
    "power_first": [
        ("        if (error_stage & ~error_stage_phase) begin\n",
         "        if (error_stage) begin\n"),
    ],
    # Bad input: error_power_first written by the phase-1 sample only
    "power_first_phase1": [
        ("        if (error_stage & ~error_stage_phase) begin\n",
         "        if (error_stage & error_stage_phase) begin\n"),
    ],
    # event_x loaded in every cycle
    "event_x": [
        ("        if (symbol_event) begin\n"
         "            event_tag      <= symbol_tag;\n"
         "            event_x        <= symbol_x;\n",
         "        event_x <= symbol_x;\n"
         "        if (symbol_event) begin\n"
         "            event_tag      <= symbol_tag;\n"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in EDITS:
        sys.exit("usage: make_mutant.py SOURCE COPY " + "|".join(sorted(EDITS)))
    source, copy, edit = sys.argv[1:]

    with open(source) as handle:
        text = handle.read()

    # The copy is a module of its own beside the original
    edits = [("module residual_est (\n", "module residual_est_mutant (\n")] + EDITS[edit]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"make_mutant.py: {edit}: pattern found {count} times in {source}, expected once:\n{old}")
        text = text.replace(old, new)

    with open(copy, "w") as handle:
        handle.write(text)


main()
