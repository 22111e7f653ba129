# ============================================================================
# views_tables.py
# Clock insertion table of the timing views
# ============================================================================
# Run as: python3 flow/views_tables.py VIEW_DIR

import pathlib
import sys

view_dir = pathlib.Path(sys.argv[1])


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


# Insertion rows: corner, clock, registers, min, mean, max
rows = []
for corner in ("slow", "typical", "fast"):
    path = view_dir / f"insertion_{corner}.txt"
    if not path.exists():
        sys.exit(f"ERROR {path} is missing")
    rows += [line.split() for line in path.read_text().splitlines() if line.strip()]
if len(rows) != 6:
    sys.exit(f"ERROR {len(rows)} insertion rows, expected 6")
print(table("Clock insertion delay from the port, without derates (ns)",
            ["Corner", "Clock", "Registers", "Min", "Mean", "Max"], rows))
