import re
import sys

counts = {}
areas = {}
total_area = None
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_(?:L|R|SL)|fake\S+)$", line)
        if match:
            name = match.group(3)
            counts[name] = counts.get(name, 0) + int(match.group(1))
            areas[name] = areas.get(name, 0.0) + float(match.group(2))
        match = re.search(r"Chip area for (?:top )?module.*:\s+([\d.]+)", line)
        if match:
            total_area = float(match.group(1))

if not counts or total_area is None:
    sys.exit("synth_report: no cell table or area in " + sys.argv[1])

cells = [name for name in counts if not name.startswith("fake")]
macros = [name for name in counts if name.startswith("fake")]
total = sum(counts[name] for name in cells)
flops = sum(counts[name] for name in cells if name.startswith(("DFF", "SDF")))
print(f"cells {total}")
print(f"flops {flops}")
print(f"macros {sum(counts[name] for name in macros)}")
print(f"cell_area_um2 {sum(areas[name] for name in cells):.1f}")
print(f"macro_area_um2 {sum(areas[name] for name in macros):.1f}")
print(f"total_area_um2 {total_area:.1f}")
for flavour in ("L", "R", "SL"):
    share = sum(counts[name] for name in cells if name.endswith("_" + flavour)) / total
    print(f"{flavour}VT_share_pct {100.0 * share:.1f}")
