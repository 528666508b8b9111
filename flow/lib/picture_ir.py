# openroad -python -no_init -no_splash -exit flow/lib/picture_ir.py FINAL_ODB VOLTAGE_CSV PNG
import itertools
import math
import os
import sys

import klayout.db as kdb
import numpy
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import RAMP, Canvas, keepout, macros, microns, read_block, short_name  # noqa: E402

database_path, voltage_path, picture_path = sys.argv[1:4]
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
BIN = 1.5  # um

block, scale = read_block(database_path)
tech = Tech()
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
supply = float(Design(tech).evalTclString(f"source {root}/flow/ascidian/settings.tcl; set supply_volts"))
if not os.path.isfile(voltage_path):
    sys.exit(f"picture: {voltage_path} is missing")
with open(voltage_path) as table:
    if table.readline().strip() != HEADER:
        sys.exit(f"picture: {voltage_path} does not start with '{HEADER}'")
rail = os.path.basename(voltage_path).split(".")[0]
net = block.findNet(rail)
if net is None or net.getSigType() not in ("POWER", "GROUND"):
    sys.exit(f"picture: {rail} is not a supply net of the database")

# DROP PER BIN
# Every bin shows its worst terminal, in mV below VDD or above VSS.
points = numpy.loadtxt(voltage_path, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
if len(points) == 0:
    sys.exit(f"picture: {voltage_path} has no voltages")
x, y, volts = points.T
drop = 1000 * ((supply - volts) if net.getSigType() == "POWER" else volts)
worst = int(numpy.argmax(drop))
with open(voltage_path) as table:
    worst_instance = next(itertools.islice(table, worst + 1, None)).split(",")[0].replace("\\", "")
column = (x // BIN).astype(int)
row = (y // BIN).astype(int)
grid = numpy.full((column.max() + 1, row.max() + 1), -numpy.inf)
numpy.maximum.at(grid, (column, row), drop)

step = max(math.ceil(drop[worst] / len(RAMP) * 10) / 10, 0.1)
die = microns(block.getDieArea(), scale)
canvas = Canvas(die, f"Static IR drop of {rail}, {voltage_path}")
levels = [kdb.Region() for _ in RAMP]
for (i, j), value in numpy.ndenumerate(grid):
    if value > -numpy.inf:
        level = min(int(max(value, 0) // step), len(RAMP) - 1)
        levels[level].insert(kdb.DBox(i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN).to_itype(canvas.layout.dbu))
for index, colour in enumerate(RAMP):
    canvas.layer(f"level{index}", colour)
    canvas.region(f"level{index}", levels[index].merged())

# MACROS AND WORST POINT
canvas.layer("macro", 0x000000)
canvas.layer("keepout", 0xff00ff)
canvas.layer("worst", 0x000000, over_labels=True)
for name, box in macros(block, scale):
    canvas.outline("macro", box)
    canvas.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, short_name(name), centre=True, paper=True)
canvas.outline("keepout", keepout(block, scale))
canvas.outline("worst", (x[worst] - 4, y[worst] - 4, x[worst] + 4, y[worst] + 4), 1.0)
canvas.box("worst", x[worst] - 8, y[worst] - 0.4, x[worst] + 8, y[worst] + 0.4)
canvas.box("worst", x[worst] - 0.4, y[worst] - 8, x[worst] + 0.4, y[worst] + 8)

# LEGEND
for index in reversed(range(len(RAMP))):
    low, high = index * step, (index + 1) * step
    share = 100 / (1000 * supply)
    canvas.legend(f"level{index}", f"{low:4.1f} to {high:4.1f} mV, {low * share:.2f} to {high * share:.2f} %")
canvas.legend("macro", "SRAM macros", ring=True)
canvas.legend("keepout", "monitor keep-out", ring=True)
canvas.legend("worst", "worst terminal", ring=True)
canvas.note(f"  {drop[worst]:.2f} mV, {100 * drop[worst] / (1000 * supply):.2f} % of {supply} V")
canvas.note(f"  at ({x[worst]:.1f}, {y[worst]:.1f}) um")
canvas.note(f"  {worst_instance}")
canvas.note(f"{len(drop)} terminals, worst in each")
canvas.note(f"{BIN} um square. An SRAM is one")
canvas.note("terminal at its centre.")
canvas.save(picture_path)
