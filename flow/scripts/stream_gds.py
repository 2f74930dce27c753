"""Stream a routed DEF to GDS with the kit's cell layouts in place of the LEF views."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, which loses every
# via when the DEF lies elsewhere, so the LEFs are given by full path.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# LEF views are emptied and the cell layouts read over them, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(arguments.top).copy_tree(top)

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in final.each_cell():
    if cell.name == arguments.top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"ERROR: no layout for cell {cell.name}")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print(f"cells {final.cells()}, via cells {vias}")
if vias == 0:
    print("ERROR: no via cells, the LEFs were not read")
    errors += 1

final.write(arguments.out)
sys.exit(1 if errors else 0)
