import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' layouts merged in")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, and of hardened blocks")
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the DEF
# The LEF paths go in absolute, because KLayout resolves the technology file's own LEF list
# from the DEF's folder and otherwise drops the vias with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# cell layouts replace the LEF abstracts; vias generated from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.gds:
    layout.read(path, merge)

# keep only what the top cell uses
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.name == args.top or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout, allowed")
    else:
        print(f"gds: ERROR {cell.name} has no layout")
        errors += 1

# every via that the signal routing places must have come through with its cut
cut_layers = {"VIA12": 21, "VIA23": 25, "VIA34": 35, "VIA45": 45, "VIA56": 55, "VIA67": 65, "VIA78": 75, "VIA89": 85}
placed = dict.fromkeys(cut_layers, 0)
with open(args.def_file) as text:
    in_nets = False
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for name in re.findall(r"\b(VIA\d\d)\b", line):
                placed[name] += 1
top = result.cell(args.top)
for name, number in cut_layers.items():
    if not placed[name]:
        continue
    index = result.find_layer(number, 0)
    shapes = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    print(f"gds: {name} placed {placed[name]} times in signal nets, {shapes} cut shapes on {number}/0")
    if shapes < placed[name]:
        print(f"gds: ERROR {name} cuts are missing")
        errors += 1
if not any(placed.values()):
    print("gds: ERROR the DEF holds no routed signal vias")
    errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, {args.out} not written")
result.write(args.out)
print(f"gds: wrote {args.out}")
