import collections
import re
import sys
from pathlib import Path

results = Path(sys.argv[1])

# AREA OF EACH CELL
unit_area = {}
for line in (results / "synth_cells.txt").read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0].isdigit() and int(fields[0]) and re.fullmatch(r"[\d.]+", fields[1]):
        unit_area[fields[2]] = float(fields[1]) / int(fields[0])

# INSTANCES BY UNIT
cells = collections.Counter()
area = collections.Counter()
flavours = collections.Counter()
instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(")
for line in (results / "1_synth.v").read_text().splitlines():
    found = instance.match(line)
    if not found or found[1] in ("module", "input", "output", "wire", "assign") or found[1] not in unit_area:
        continue
    master, name = found[1], found[2].lstrip("\\")
    unit = name.split(".")[0] if "." in name else "top"
    cells[unit] += 1
    area[unit] += unit_area[master]
    flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
    flavours[flavour[1] if flavour else "macro"] += 1

total = sum(cells.values())
print(f"{'unit':<16} {'cells':>8} {'area um2':>10}")
for unit in sorted(cells, key=lambda name: -cells[name]):
    print(f"{unit:<16} {cells[unit]:>8} {area[unit]:>10.1f}")
print(f"{'total':<16} {total:>8} {sum(area.values()):>10.1f}")
print()
names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "macro": "macros"}
for flavour, count in sorted(flavours.items()):
    print(f"{names.get(flavour, flavour):<8} {count:>8} {100.0 * count / total:>6.1f}%")
