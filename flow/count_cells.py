# ==============================================================================
# count_cells.py
# Cells per unit and per supply from the synthesis report
# ==============================================================================

import re
import sys

rows = []
in_tree = False
for line in open(sys.argv[1]):
    if line.startswith("=== design hierarchy ==="):
        in_tree = True
        continue
    if in_tree:
        match = re.match(r"^(\s+)(\d+)\s+(\S+)\s+(\S+)$", line.rstrip("\n"))
        if match:
            depth = len(match.group(1))
            name = match.group(4).split("$")[-1]
            rows.append((depth, name, int(match.group(2)), float(match.group(3))))
        elif rows and not line.strip():
            break

if not rows:
    sys.exit("no design hierarchy in " + sys.argv[1])

# Each row counts the module's own cells. The top row counts everything.
total_cells, total_area = rows[0][2], rows[0][3]
names = [name for _, name, _, _ in rows[1:]]

def unit_of(name, depth):
    # Unit path at the given depth; generate scopes (g_*) belong to the unit below them.
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])?", name)
    path, units = [], 0
    for part in parts:
        path.append(part)
        if not part.startswith("g_"):
            units += 1
        if units == depth + 1:
            return ".".join(path)
    return None

def subtree(prefix):
    cells = sum(c for _, n, c, _ in rows[1:] if n == prefix or n.startswith(prefix + "."))
    area = sum(a for _, n, _, a in rows[1:] if n == prefix or n.startswith(prefix + "."))
    return cells, area

print(f"{'Unit':<40} {'Cells':>8} {'Area (um2)':>12}")
for unit in sorted({unit_of(n, 1) for n in names if unit_of(n, 1)}):
    cells, area = subtree(unit)
    print(f"{unit.replace('pcc_demap.', ''):<40} {cells:>8} {area:>12.0f}")
    if unit == "pcc_demap.u_canceller":
        for part in sorted({unit_of(n, 2) for n in names if n.startswith(unit + ".") and unit_of(n, 2)}):
            cells, area = subtree(part)
            if cells >= 300:
                print(f"{'  ' + part.replace('pcc_demap.', ''):<40} {cells:>8} {area:>12.0f}")

switched = subtree("pcc_demap.u_canceller")[0]
print()
print(f"{'VDD_SW (u_canceller)':<40} {switched:>8}")
print(f"{'VDD (everything else)':<40} {total_cells - switched:>8}")
print(f"{'Total, 10 SRAMs included':<40} {total_cells:>8} {total_area:>12.0f}")
