import collections
import hashlib
import pathlib
import re
import sys

import klayout.db


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def gds(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    box = top[0].dbbox()
    return (f"top {' '.join(cell.name for cell in top)}, {layout.cells()} cells, {layout.layers()} layers, "
            f"{box.width():.3f} x {box.height():.3f} um")


def lef(path):
    text = path.read_text()
    macro, width, height = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S).groups()
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M)
    supply = [name for name, body in pins if re.search(r"USE (POWER|GROUND)", body)]
    pin_layers = sorted({layer for name, body in pins if name not in supply
                         for layer in re.findall(r"LAYER (\S+) ;", body)})
    supply_layers = sorted({layer for name, body in pins if name in supply
                            for layer in re.findall(r"LAYER (\S+) ;", body)})
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    blocked = re.findall(r"LAYER (M\d+) ;", obstruction.group(1)) if obstruction else []
    return (f"macro {macro} {width} x {height} um, {len(pins) - len(supply)} signal pins on "
            f"{' '.join(pin_layers)}, supply pins {' '.join(supply)} on {' '.join(supply_layers)}, "
            f"obstructions on {' '.join(blocked)}")


def liberty(path):
    text = path.read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)", text, re.M)
    pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
    arcs = collections.Counter(re.findall(r"timing_type : (\w+);", text))
    total = len(re.findall(r"^\s*timing\s*\(\s*\)", text, re.M))
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(arcs.items()))
    return f"cells {' '.join(cells)}, {pins} pins, {total} arcs ({kinds})"


def verilog(path, design):
    text = path.read_text()
    modules = re.findall(r"^module (\S+?)\s*\(", text, re.M)
    body = re.search(rf"^module {re.escape(design)}\b(.*?)^endmodule", text, re.S | re.M).group(1)
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
    masters = collections.Counter(master for master, name in instances if master not in ("module",))
    blocks = {master: count for master, count in masters.items()
              if not re.search(r"_ASAP7_75t_", master)}
    listed = ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
    return (f"modules {' '.join(modules)}, {sum(masters.values())} instances in {design}"
            + (f" ({listed})" if listed else ""))


def spef(path):
    nets = 0
    design = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
    return f"design {design}, {nets} nets"


def sdc(path):
    commands = collections.Counter()
    for line in path.read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            commands[words[0]] += 1
    return ", ".join(f"{count} {name}" for name, count in sorted(commands.items()))


folder = pathlib.Path(sys.argv[1])
design = sys.argv[2]
views = [(f"{design}.gds", gds), (f"{design}.lef", lef)]
views += [(f"{design}_{corner}.lib", liberty) for corner in ("ss", "tt", "ff")]
views += [(f"{design}.v", lambda path: verilog(path, design))]
views += [(f"{design}_{corner}.spef", spef) for corner in ("ss", "tt", "ff")]
views += [(f"{design}_{mode}.sdc", sdc) for mode in ("hs", "hr", "shift")]
for name, reader in views:
    path = folder / name
    if not path.exists():
        sys.exit(f"handoff: {path} is missing")
    print(f"{name}  {path.stat().st_size} bytes  sha256 {digest(path)}")
    print(f"    {reader(path)}")
