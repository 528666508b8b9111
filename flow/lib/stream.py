# klayout -zz -r flow/lib/stream.py -rd def_file=DEF -rd out=GDS -rd lyt=LYT -rd lefs="LEF..." -rd gds="GDS..." -rd top=NAME
import re
import sys

import pya

# DEF WITH THE SEVEN-LAYER TECHNOLOGY
# The platform's technology file gives the layer map. Its own LEF list names the
# kit's nine-layer LEF by a relative path, so the list is replaced.
technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = True

# Placement blockages and regions are turned off. They are no mask data, and
# the technology would draw them on layers that its map does not hold (the
# keep-out's placement blockage came out on 26/0).
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821

# CELL LAYOUTS
# The cells read from LEF are emptied and take their layout from the kit's GDS.
# The SRAMs have none and stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

errors = 0
allowed_empty = re.compile(r"^fakeram_")
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

result.write(out)  # noqa: F821
print(f"stream: {out} written, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
