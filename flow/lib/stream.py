# ----------------------------------------------------------------------------
# stream.py: final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
# klayout -b -rd tech=LYT -rd lefs="A B" -rd gds="C D" -rd design=DEF
#         -rd top=NAME -rd out=GDS -r flow/lib/stream.py

import os
import re
import sys

import pya


# KLayout ends with status 0 and no message on sys.exit with a string, so
# errors are printed and the status is given as a number.
def stop(message):
    print(f"stream: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# The platform's .lyt names its LEFs relative to the DEF folder, which loses
# the vias of a DEF read from anywhere else. The LEFs are given here by full
# path, and the layer map is the one in the .lyt.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The reader looks up a relative LEF path in the DEF folder and skips it
# quietly when it is not there. A macro without a LEF gets an empty box, so
# a mirrored instance of it lands one macro height off its place. Paths are
# therefore made absolute here, and a missing LEF or macro stops the stream.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_paths if not os.path.isfile(path)]
if missing:
    stop(f"no LEF at {', '.join(missing)}")
options.lefdef_config.lef_files = lef_paths

lef_macros = set()
for path in lef_paths:
    with open(path) as lef:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    stop(f"no cell {top} in the DEF")

masters = {layout.cell(index).name for index in top_cell.each_child_cell()}
unknown = sorted(name for name in masters if not name.startswith("VIA_") and name not in lef_macros)
if unknown:
    stop(f"no LEF macro for {', '.join(unknown)}")

# Cells from the LEF carry only pins and obstructions. They are emptied and
# filled from the cell GDS, while the vias that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Signal wire segments of the database, in database units (nm), on the
# layer map's M1 to M9 (layer 19 for M1, ten times the metal number above).
wires = globals().get("wires", "")
if wires:
    scale = 0.001 / layout.dbu
    added = 0
    with open(wires) as listing:
        for line in listing:
            name, x0, y0, x1, y1 = line.split()
            number = int(name[1:])
            layer = layout.layer(19 if number == 1 else 10 * number, 0)
            top_cell.shapes(layer).insert(pya.Box(*(round(int(value) * scale) for value in (x0, y0, x1, y1))))
            added += 1
    print(f"stream: {added} wire segments of the database drawn again")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Cells named in abstract have no layout anywhere and stay empty.
abstract_cells = set(globals().get("abstract", "").split())

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name in abstract_cells:
        print(f"stream: cell {cell.name} left empty, no layout given")
    elif cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

# No date records, so that the same layout always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"stream: {out}, {merged.cells()} cells")
sys.exit(1 if errors else 0)
