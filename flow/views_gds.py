# ============================================================================
# views_gds.py
# Routed GDS with supply pins named by their nets
# ============================================================================
# Run as: klayout -zz -r flow/views_gds.py -rd in_gds=... -rd out_gds=...

import collections
import re
import sys

import pya

top = "pcc_demap"

# The grid stage labels each tap by its own pin name (VDD_tap0 and so on).
# Chip LVS joins the taps by net name, so each label takes its net's name.
layout = pya.Layout()
layout.read(in_gds)  # noqa: F821 - set by -rd
labels = collections.Counter()
for index in layout.layer_indexes():
    for shape in layout.cell(top).shapes(index).each():
        if not shape.is_text():
            continue
        match = re.fullmatch(r"(VDD|VDD_SW|VSS)_tap\d+", shape.text_string)
        if match:
            shape.text_string = match.group(1)
            labels[match.group(1)] += 1

missing = [net for net in ("VDD", "VDD_SW", "VSS") if labels[net] == 0]
if missing:
    print(f"ERROR no tap label of {', '.join(missing)}")
    sys.exit(1)
layout.write(out_gds)  # noqa: F821 - set by -rd
print(f"GDS {out_gds}: supply labels " + ", ".join(f"{net} {count}" for net, count in sorted(labels.items())))  # noqa: F821
