# openroad -python -no_init -no_splash -exit flow/lib/picture_congestion.py GLOBAL_ROUTE_ODB PNG
import os
import sys

import klayout.db as kdb
import numpy
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import RAMP, Canvas, keepout, macros, microns, short_name  # noqa: E402

database_path, picture_path = sys.argv[1:3]

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if not os.path.isfile(database_path):
    sys.exit(f"picture: {database_path} is missing")
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()
die = microns(block.getDieArea(), scale)
layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]


def gcell_grid():
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"picture: {database_path} holds no global routing grid")
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    return grid, {layer.getName(): (
        numpy.array([[grid.getCapacity(layer, i, j) for j in range(rows)] for i in range(columns)]),
        numpy.array([[grid.getUsage(layer, i, j) for j in range(rows)] for i in range(columns)])) for layer in layers}


# BLOCKED TRACKS
# The router saves its usage with the tracks that supply shapes, macros and
# the layer adjustment take away. Routing again with every net skipped leaves
# only that share, and the difference is the wires' own demand.
grid, routed = gcell_grid()
xs = [x * scale for x in grid.getGridX()] + [die[2]]
ys = [y * scale for y in grid.getGridY()] + [die[3]]
design.evalTclString(f"""
    source {root}/flow/ascidian/settings.tcl
    source {root}/flow/ascidian/settings_finish.tcl
    suppress_message GRT 280
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -skip_large_fanout_nets 0 -allow_congestion
""")
_, blocked = gcell_grid()
if any(blocked[name][1].shape != routed[name][1].shape for name in routed):
    sys.exit("picture: the second global route made a different gcell grid")

# DEMAND PER GCELL
# A gcell has only a few free tracks on each layer, so the map sums demand and
# free tracks over the layers, and an overflow on any one layer is marked.
share = {}
total_demand = numpy.zeros((len(xs) - 1, len(ys) - 1))
total_free = numpy.zeros_like(total_demand)
overflowing = numpy.zeros(total_demand.shape, dtype=bool)
for name, (capacity, usage) in routed.items():
    free = numpy.maximum(capacity - blocked[name][1], 0)
    demand = numpy.maximum(usage - blocked[name][1], 0)
    if free.sum() == 0:
        continue
    share[name] = (demand, free)
    total_demand += demand
    total_free += free
    overflowing |= demand > free
if not share or total_demand.sum() == 0:
    sys.exit(f"picture: {database_path} shows no routing demand over its blocked tracks")
ratio = numpy.divide(total_demand, total_free, out=numpy.zeros_like(total_demand), where=total_free > 0)

names = list(share)
canvas = Canvas(die, f"Global route demand over free tracks on {names[0]} to {names[-1]}, {database_path}")
levels = [kdb.Region() for _ in RAMP]
overflow = kdb.Region()
for (i, j), value in numpy.ndenumerate(ratio):
    if total_free[i, j] == 0:
        continue
    box = kdb.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]).to_itype(canvas.layout.dbu)
    levels[min(int(value * len(RAMP)), len(RAMP) - 1)].insert(box)
    if overflowing[i, j]:
        overflow.insert(box)
for index, colour in enumerate(RAMP):
    canvas.layer(f"level{index}", colour)
    canvas.region(f"level{index}", levels[index].merged())
canvas.layer("overflow", 0xff00ff, over_labels=True)
canvas.region("overflow", overflow.merged())

canvas.layer("macro", 0x000000)
canvas.layer("keepout", 0xff00ff)
for name, box in macros(block, scale):
    canvas.outline("macro", box)
    canvas.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, short_name(name), centre=True, paper=True)
canvas.outline("keepout", keepout(block, scale))

# LEGEND
for index in reversed(range(len(RAMP))):
    canvas.legend(f"level{index}", f"{100 * index // len(RAMP)} to {100 * (index + 1) // len(RAMP)} % of free tracks")
canvas.legend("overflow", f"overflow on a layer ({int(overflowing.sum())} gcells)")
canvas.legend("macro", "SRAM macros", ring=True)
canvas.legend("keepout", "monitor keep-out", ring=True)
canvas.note("Demand over the die by layer:")
for name, (demand, free) in share.items():
    canvas.note(f"  {name} {100 * demand.sum() / free.sum():4.1f} %")
canvas.note("Free tracks are those left by")
canvas.note("supply shapes, macros and the")
canvas.note("layer adjustment. Gcells with")
canvas.note("none are left white.")
canvas.save(picture_path)
