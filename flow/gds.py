import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF with its cells' layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of hardened blocks")
parser.add_argument("--allow-empty", default="", help="cells that have no layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are given with their full paths, because the reader takes them relative to
# the DEF's folder: a block's LEF named relative to the project's root was not found, and the
# reader drew an empty cell for the block instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# The DEF reader draws every cell from its LEF. Those drawings are replaced by the real
# layouts, except the vias, which exist only in the DEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in args.gds:
    layout.read(path)

# A block's layout holds the standard cells again. Those keep the layout read above, so
# their shapes are not drawn twice (SkipNewCell). The block's own cell, emptied above, is
# marked as a ghost cell first, which the reader fills in that mode.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.block_gds:
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: {path} holds {name}, which {args.def_file} does not place")
    cell.ghost_cell = True
    layout.read(path, block_options)
    if layout.cell(name).is_empty():
        sys.exit(f"gds: {name} stayed empty after reading {path}")

# CHECKS
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty():
        if allowed and allowed.fullmatch(child.name):
            print(f"gds: {child.name} has no layout (allowed)")
        else:
            print(f"gds: ERROR {child.name} has no layout")
            errors += 1

# OUTPUT
# Only the top cell's tree is written, without cells that the layouts brought in unused.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(args.top)
output_top.copy_tree(top)
output.write(args.out)
print(f"gds: wrote {args.out}, {output.cells()} cells")
sys.exit(1 if errors else 0)
