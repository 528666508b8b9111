# openroad -python -no_init -no_splash -exit flow/lib/picture_grid.py FINAL_ODB PNG
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas, keepout, macros, microns, read_block, short_name  # noqa: E402

database_path, picture_path = sys.argv[1:3]
LAYERS = {"M5": 0x8fd18f, "M6": 0x1f77b4, "M7": 0xd62728}

block, scale = read_block(database_path)
canvas = Canvas(microns(block.getDieArea(), scale), f"Supply grid on M5 to M7, {database_path}")
for layer, colour in LAYERS.items():
    canvas.layer(layer, colour)
canvas.layer("macro", 0x000000)
canvas.layer("keepout", 0xff00ff)

# SUPPLY STRAPS
straps = collections.Counter()
widths = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in LAYERS:
                continue
            layer = box.getTechLayer().getName()
            canvas.box(layer, *microns(box, scale))
            straps[layer] += 1
            widths[layer].add(min(box.getDX(), box.getDY()) * scale)
if not straps:
    sys.exit(f"picture: {database_path} has no supply straps on M5 to M7")

for name, box in macros(block, scale):
    canvas.outline("macro", box)
    canvas.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, short_name(name), centre=True, paper=True)
canvas.outline("keepout", keepout(block, scale))

# LEGEND
for layer in LAYERS:
    sizes = " / ".join(f"{width:.3f}" for width in sorted(widths[layer]))
    canvas.legend(layer, f"{layer}, {straps[layer]} shapes")
    canvas.note(f"  {sizes} um wide")
canvas.legend("macro", "SRAM macros", ring=True)
canvas.legend("keepout", "monitor keep-out", ring=True)
canvas.save(picture_path)
