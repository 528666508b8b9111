import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print(f"check-gds-keepout: FAIL {sys.executable} has no KLayout module, so give its Python as PYTHON_EXE")
    sys.exit(1)

SHOWN = 10


def fail(message):
    print(f"check-gds-keepout: FAIL {message}")
    return 1


def layer_names(lyt):
    with open(lyt) as handle:
        found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", handle.read(), re.S)
    names = {}
    if found:
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found.group(1)):
            names[(int(layer), int(datatype))] = name
    return names


def keepout_size(settings):
    with open(settings) as handle:
        values = re.findall(r"^\s*set\s+keepout_size\s+(\S+)", handle.read(), re.M)
    if len(values) != 1:
        raise ValueError(f"{settings} sets keepout_size {len(values)} times, not once")
    size = float(values[0])
    if size <= 0:
        raise ValueError(f"keepout_size {values[0]} in {settings} is not positive")
    return size


def instance_name(walker):
    # The DEF reader puts the instance name on each placement as property 1.
    path = walker.path()
    if not path:
        return walker.cell().name
    instance = path[0].inst()
    name = instance.property(1)
    return f"{name} ({instance.cell.name})" if name else instance.cell.name


def main():
    gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/ascidian.gds"
    settings = sys.argv[2] if len(sys.argv) > 2 else "flow/ascidian/settings.tcl"
    lyt = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")
    for path in (gds, settings, lyt):
        if not os.path.isfile(path):
            return fail(f"{path} is missing (not built yet)")

    names = layer_names(lyt)
    outline = [pair for pair, name in names.items() if name == "DIEAREA"]
    if len(outline) != 1:
        return fail(f"the LEF/DEF layer map in {lyt} has no single DIEAREA layer")
    try:
        size = keepout_size(settings)
    except ValueError as error:
        return fail(str(error))

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        return fail(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        return fail(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]

    # DIE AND KEEP-OUT
    # The die is the outline that the DEF reader draws on DIEAREA, and the
    # keep-out its northeast corner of the flow's size.
    outline_index = layout.find_layer(*outline[0])
    boxes = [shape.box for shape in top.shapes(outline_index).each() if shape.is_box()] if outline_index is not None else []
    if len(boxes) != 1:
        return fail(f"{gds} has {len(boxes)} die outlines on DIEAREA {outline[0][0]}/{outline[0][1]}, not one")
    die = boxes[0]
    edge = round(size / layout.dbu)
    if edge > min(die.width(), die.height()):
        return fail(f"the keep-out of {size} um is larger than the die")
    keepout = db.Box(die.right - edge, die.top - edge, die.right, die.top)
    area = db.Region(keepout)
    where = f"keep-out x {keepout.left * layout.dbu:.3f} to {keepout.right * layout.dbu:.3f}, " \
        f"y {keepout.bottom * layout.dbu:.3f} to {keepout.top * layout.dbu:.3f} um"

    # SHAPES IN THE KEEP-OUT
    # Shapes that only abut the keep-out are allowed, and so are labels on its edge.
    found = []
    touching = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        walker = top.begin_shapes_rec_touching(layer_index, keepout)
        while not walker.at_end():
            shape = walker.shape()
            if layer_index == outline_index and walker.cell_index() == top.cell_index() and shape.is_box() and shape.box == die:
                walker.next()
                continue
            touching += 1
            if shape.is_text():
                point = walker.trans() * shape.text.trans.disp
                inside = keepout.left < point.x < keepout.right and keepout.bottom < point.y < keepout.top
                bounds = db.Box(point, point)
            else:
                polygon = shape.polygon.transformed(walker.trans())
                bounds = polygon.bbox()
                inside = not (db.Region(polygon) & area).is_empty()

                # A zero-width path has no area, so its extent is tested instead.
                if polygon.area() == 0:
                    inside = bounds.left < keepout.right and bounds.right > keepout.left and \
                        bounds.bottom < keepout.top and bounds.top > keepout.bottom
            if inside:
                pair = (info.layer, info.datatype)
                label = f"{info.layer}/{info.datatype}" + (f" ({names[pair]})" if pair in names else "")
                found.append((pair, label, instance_name(walker), bounds.to_dtype(layout.dbu)))
            walker.next()

    for _, label, owner, bounds in found[:SHOWN]:
        print(f"check-gds-keepout: shape on {label} of {owner} at {bounds} is in the keep-out")
    if found:
        layers = [label for _, label in sorted({(pair, label) for pair, label, _, _ in found})]
        count = f"{len(found)} shape" + ("s" if len(found) > 1 else "")
        return fail(f"{count} in the {where} of {gds}, on {', '.join(layers)}")
    print(f"check-gds-keepout: PASS no shape in the {where} of {gds} (die {die.width() * layout.dbu:.3f} x "
          f"{die.height() * layout.dbu:.3f} um, keepout_size {size:g} um), {touching} shapes abut it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
