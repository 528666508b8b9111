import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print(f"check-views-lef: FAIL {sys.executable} has no KLayout module, so give its Python as PYTHON_EXE")
    sys.exit(1)

ALLOWED = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 7)}
OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
KEEPOUT_UM = 20.0      # monitor keep-out in the northeast corner
NOTCH_UM = 0.2         # an opening in the obstructions may reach this far from its pin

# PLANNED PINS
# Name pattern, side and layer, as the floorplan of the specification places them.
PLAN = [
    (r"rst_n|det_.*", "west", "M4"),
    (r"clu_.*", "east", "M4"),
    (r"clk|clk_ring|rst_ring_n|ring_.*|scan_.*", "south", "M5"),
    (r"VDD|VSS", "north south", "M7"),
]

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path} has {len(macros)} macros, expected 1")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise Unreadable(f"{path}: pin {name} has an unparsed line '{line.strip()}'")
                shapes.add((layer, *(round(float(value), 3) for value in words[1:])))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    declared = len(re.findall(r"^\s*PIN\s+\S+", text, re.M))
    if declared != len(pins):
        raise Unreadable(f"{path}: {declared} pins declared, {len(pins)} parsed")
    obstructions = {}
    found = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"] and layer and len(words) == 5:
                obstructions[layer].append(tuple(float(value) for value in words[1:]))
            elif words:
                raise Unreadable(f"{path}: unparsed obstruction line '{line.strip()}'")
    return macros[0], (float(size.group(1)), float(size.group(2))), layers, pins, obstructions


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                break
        else:
            raise Unreadable(f"{path} has no PINS section")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise Unreadable(f"{path}: the PINS section has no end")
    if units is None or die is None or len(die) != 4:
        raise Unreadable(f"{path} has no UNITS or no rectangular DIEAREA")
    for record in "".join(text).split(";"):
        record = record.strip()
        if not record:
            continue
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+", record)
        if not head:
            raise Unreadable(f"{path}: unparsed pin '{record[:60]}'")
        name = head.group(1).replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        shapes = set()
        for port in re.split(r"\+\s+PORT", record):
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layers:
                continue
            if not place:
                raise Unreadable(f"{path}: pin {name} is not placed")
            x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                lx, ly, ux, uy = (int(value) for value in corners)
                points = [ORIENTATIONS[orientation](x, y) for x, y in ((lx, ly), (ux, uy))]
                xs = [x0 + x for x, _ in points]
                ys = [y0 + y for _, y in points]
                shapes.add((layer, *(round(value / units, 3) for value in (min(xs), min(ys), max(xs), max(ys)))))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, pins


def side(shape, width, height):
    _, lx, ly, ux, uy = shape
    sides = [name for name, touches in (("west", lx <= 0), ("east", ux >= width), ("south", ly <= 0),
                                         ("north", uy >= height)) if touches]
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()
    for path in (args.lef, args.def_file):
        if not os.path.isfile(path):
            print(f"check-views-lef: FAIL {path} is missing (not built yet)")
            return 1
    try:
        macro, (width, height), layers, pins, obstructions = read_lef(args.lef)
        die_width, die_height, ports = read_def_pins(args.def_file)
    except (Unreadable, ValueError, KeyError) as error:
        print(f"check-views-lef: FAIL cannot read: {error}")
        return 1

    faults = []

    # LAYERS
    above = sorted(layer for layer in layers if layer not in ALLOWED and re.fullmatch(r"(M|V)\d+|Pad", layer))
    if above:
        faults.append(f"layers above M7: {' '.join(above)}")
    foreign = sorted(layer for layer in obstructions if layer not in OBSTRUCTED)
    if foreign:
        faults.append(f"obstructions outside M1 to M7: {' '.join(foreign)}")
    missing = [layer for layer in OBSTRUCTED if layer not in obstructions]
    if missing:
        faults.append(f"no obstruction on {' '.join(missing)}")

    # PINS AGAINST THE LAYOUT
    if (round(width, 3), round(height, 3)) != (round(die_width, 3), round(die_height, 3)):
        faults.append(f"SIZE {width} x {height} differs from the die {die_width} x {die_height}")
    if set(pins) != set(ports):
        extra = sorted(set(pins) - set(ports))[:5]
        absent = sorted(set(ports) - set(pins))[:5]
        faults.append(f"pins differ from the layout's ports: extra {extra}, absent {absent}")
    moved = [name for name in sorted(set(pins) & set(ports)) if pins[name][2] != ports[name][2]]
    if moved:
        faults.append(f"{len(moved)} pins differ in shape or layer from the layout, such as {moved[:5]}")
    turned = [name for name in sorted(set(pins) & set(ports)) if pins[name][:2] != ports[name][:2]]
    if turned:
        faults.append(f"{len(turned)} pins differ in direction or use, such as {turned[:5]}")

    # PLANNED SIDES AND LAYERS
    misplaced = []
    unplanned = []
    for name, (_, _, shapes) in sorted(pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        plan = next(((sides, layer) for pattern, sides, layer in PLAN if re.fullmatch(pattern, base)), None)
        if plan is None:
            unplanned.append(name)
            continue
        if not shapes:
            misplaced.append(f"{name} has no shape")
        for shape in shapes:
            where = side(shape, width, height)
            if where not in plan[0].split() or shape[0] != plan[1]:
                misplaced.append(f"{name} {where} {shape[0]}")
        if base.startswith("clu_") and any(shape[4] > height - KEEPOUT_UM for shape in shapes):
            misplaced.append(f"{name} beside the keep-out")
    for net in ("VDD", "VSS"):
        edges = {side(shape, width, height) for shape in pins.get(net, ("", "", set()))[2]}
        if edges != {"north", "south"}:
            misplaced.append(f"{net} on {' '.join(sorted(edges)) or 'no edge'}, planned north and south")
    if unplanned:
        faults.append(f"pins without a planned side: {unplanned[:5]}")
    if misplaced:
        faults.append(f"{len(misplaced)} pins off their planned side or layer: {'; '.join(misplaced[:5])}")

    # KEEP-OUT AND COVER
    # Everything is measured on a 1 nm grid. The obstructions of each layer
    # must cover the outline less the keep-out, except openings next to pins.
    scale = 1000
    box = lambda rect: db.Box(*(round(value * scale) for value in rect))
    keepout = db.Region(box((width - KEEPOUT_UM, height - KEEPOUT_UM, width, height)))
    outline = db.Region(box((0, 0, width, height))) - keepout
    in_keepout = []
    for name, (_, _, shapes) in pins.items():
        if any(not (db.Region(box(shape[1:])) & keepout).is_empty() for shape in shapes):
            in_keepout.append(f"pin {name}")
    uncovered = {}
    for layer in OBSTRUCTED:
        region = db.Region()
        for rect in obstructions.get(layer, []):
            region.insert(box(rect))
        region.merge()
        if not (region & keepout).is_empty():
            in_keepout.append(f"{layer} obstruction")
        openings = db.Region()
        for _, _, shapes in pins.values():
            for shape in shapes:
                if shape[0] == layer:
                    openings.insert(box(shape[1:]))
        openings = openings.sized(round(NOTCH_UM * scale))
        gaps = (outline - region) - openings
        if not gaps.is_empty():
            uncovered[layer] = gaps.area() / scale / scale
    if in_keepout:
        faults.append(f"in the {KEEPOUT_UM:.0f} um keep-out: {', '.join(in_keepout[:6])}")
    if uncovered:
        faults.append("obstructions leave open " + ", ".join(f"{layer} {area:.2f} um2" for layer, area in uncovered.items()))

    signals = sum(1 for name in pins if name not in ("VDD", "VSS"))
    supply = sum(len(pins[net][2]) for net in ("VDD", "VSS") if net in pins)
    summary = (f"{macro} {width} x {height} um, {signals} signal pins and {supply} supply ends against "
               f"{args.def_file}, obstructions on {', '.join(sorted(obstructions))}")
    if faults:
        print(f"check-views-lef: FAIL {args.lef}: {'; '.join(faults)}")
        return 1
    print(f"check-views-lef: PASS {summary}, keep-out free, no layer above M7 in {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
