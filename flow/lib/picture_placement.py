# openroad -python -no_init -no_splash -exit flow/lib/picture_placement.py FINAL_ODB PNG
import collections
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas, keepout, macros, microns, read_block, short_name  # noqa: E402

database_path, picture_path = sys.argv[1:3]

# GROUPS
GROUPS = [
    ("u_ingest", "u_ingest", 0x1f77b4),
    ("u_sorter", "u_sorter", 0xff7f0e),
    ("u_neighbour", "u_neighbour, other", 0x2ca02c),
    ("g_lane", "u_neighbour g_lane[*]", 0x98df8a),
    ("u_expander", "u_expander", 0xd62728),
    ("u_reduction", "u_reduction", 0x9467bd),
    ("u_output", "u_output", 0x8c564b),
    ("u_config_ring", "u_config_ring", 0xe377c2),
    ("top", "top level and ties", 0x17becf),
    ("clock", "clock tree", 0x000000),
    ("repair", "repair buffers", 0xbcbd22),
    ("hold", "hold buffers", 0xff9896),
    ("port", "port buffers", 0x7f7f7f),
    ("spare", "spare cells", 0xff00ff),
]
CLOCK = re.compile(r"(clkbuf|clkload|delaybuf|gate_delay|sram_clock|clock_far|split)")
REPAIR = re.compile(r"(place|wire|load_slew|rebuffer)\d")
PORT = re.compile(r"(input\d|output\d|scan_\w+_buffer)")
PHYSICAL = re.compile(r"(FILLER|TAP|PHY_EDGE)")
SYNTHESIZED = re.compile(r"_\d+_$")
SPARE_CLUSTER = re.compile(r"spare_(\d+)_")
LOGIC_UNITS = {"u_ingest", "u_sorter", "u_neighbour", "g_lane", "u_expander", "u_reduction",
               "u_output", "u_config_ring", "top"}
MAX_FANOUT = 24


def group_of(name):
    if name.startswith("spare_"):
        return "spare"
    if PHYSICAL.match(name):
        return "physical"
    if CLOCK.match(name):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    if PORT.match(name):
        return "port"
    if SYNTHESIZED.match(name):
        return None
    parts = name.replace("\\", "").split(".")
    if parts[0] == "u_neighbour" and len(parts) > 1 and parts[1].startswith("g_lane["):
        return "g_lane"
    return parts[0] if parts[0] in LOGIC_UNITS else "top"


block, scale = read_block(database_path)
die = microns(block.getDieArea(), scale)

groups = {}
cells = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    cells.append(inst)
    groups[inst.getName()] = group_of(inst.getName())

# UNIT OF SYNTHESIZED LOGIC
# Synthesis flattens the logic into cells named _123_, so each of them takes
# the unit of the nearest named cell by net hops. The search skips the clock
# tree, ties and wide nets, which would carry one unit across the die.
frontier = collections.deque(inst for inst in cells if groups[inst.getName()] in LOGIC_UNITS)
while frontier:
    inst = frontier.popleft()
    unit = groups[inst.getName()]
    if inst.getMaster().getName().startswith("TIE"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getITermCount() > MAX_FANOUT:
            continue
        for other in net.getITerms():
            neighbour = other.getInst()
            if groups.get(neighbour.getName(), "") is None:
                groups[neighbour.getName()] = unit
                frontier.append(neighbour)

# SHAPES
canvas = Canvas(die, f"Placement by unit, {database_path}")
canvas.layer("physical", 0xececec)
for key, label, colour in GROUPS:
    canvas.layer(key, colour)
canvas.layer("unassigned", 0xc0c0c0)
canvas.layer("macro", 0xf6f0d8, frame=0x404040)
canvas.layer("keepout", 0xd00000)
canvas.layer("cluster", 0xff00ff)

counts = collections.Counter()
for inst in cells:
    group = groups[inst.getName()] or "unassigned"
    counts[group] += 1
    canvas.box(group, *microns(inst.getBBox(), scale))

sram = macros(block, scale)
for name, box in sram:
    canvas.box("macro", *box)
    canvas.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, short_name(name), centre=True)
canvas.outline("keepout", keepout(block, scale))

# SPARE CLUSTERS
clusters = {}
for inst in cells:
    if groups[inst.getName()] == "spare":
        key = SPARE_CLUSTER.match(inst.getName())
        box = kdb.DBox(*microns(inst.getBBox(), scale))
        key = key.group(1) if key else inst.getName()
        clusters[key] = clusters[key] + box if key in clusters else box
for box in clusters.values():
    canvas.outline("cluster", (box.left - 1, box.bottom - 1, box.right + 1, box.top + 1), 0.8)

# LEGEND
for key, label, colour in GROUPS:
    if key != "spare":
        canvas.legend(key, f"{label} ({counts[key]})")
if counts["unassigned"]:
    canvas.legend("unassigned", f"logic not reached ({counts['unassigned']})")
canvas.legend("physical", f"taps and fill ({counts['physical']})")
canvas.legend("macro", f"SRAM macros ({len(sram)})")
canvas.legend("keepout", "monitor keep-out", ring=True)
if clusters:
    canvas.legend("cluster", f"spare clusters: {len(clusters)}, {counts['spare']} cells", ring=True)
else:
    canvas.note("spare clusters: none")
canvas.note("Synthesized logic cells take the")
canvas.note("unit of the nearest named cell.")
canvas.save(picture_path)
