import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print(f"check-gds-layers: FAIL {sys.executable} has no KLayout module, so give its Python as PYTHON_EXE")
    sys.exit(1)

FORBIDDEN = ["V7", "M8", "V8", "M9", "V9", "Pad"]


def layer_map(lyt):
    # The platform's LEF/DEF layer map is the one that the GDS is streamed with.
    with open(lyt) as handle:
        text = handle.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        return {}
    numbers = {}
    for name, layer, _ in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found.group(1)):
        if "." not in name:
            numbers[name] = int(layer)
    return numbers


def main():
    gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/ascidian.gds"
    lyt = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")
    if not os.path.isfile(gds):
        print(f"check-gds-layers: FAIL {gds} is missing (not built yet)")
        return 1
    if not os.path.isfile(lyt):
        print(f"check-gds-layers: FAIL no layer map, {lyt} is missing")
        return 1
    numbers = layer_map(lyt)
    if "M7" not in numbers:
        print(f"check-gds-layers: FAIL the LEF/DEF layer map in {lyt} has no M7")
        return 1

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"check-gds-layers: FAIL cannot read {gds}: {error}")
        return 1
    tops = layout.top_cells()

    def count(layer_index, limit=None):
        shapes = 0
        for top in tops:
            walker = top.begin_shapes_rec(layer_index)
            while not walker.at_end() and (limit is None or shapes < limit):
                shapes += 1
                walker.next()
        return shapes

    # LAYERS ABOVE M7
    # Every datatype of a layer number counts (drawing, pin, label). Pad has
    # no number in the map, so a layer named Pad is looked for as well.
    counts = {name: 0 for name in FORBIDDEN}
    m7 = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for name in FORBIDDEN:
            if (name in numbers and info.layer == numbers[name]) or info.name == name:
                counts[name] += count(layer_index)
        if info.layer == numbers["M7"]:
            m7 += count(layer_index, limit=1)

    summary = ", ".join(f"{name} {counts[name]}" for name in FORBIDDEN)
    mapped = ", ".join(f"{name}={numbers[name]}" for name in FORBIDDEN if name in numbers)
    if m7 == 0:
        print(f"check-gds-layers: FAIL no shape on M7 (layer {numbers['M7']}) either, so the layer map does not fit {gds}")
        return 1
    if any(counts.values()):
        print(f"check-gds-layers: FAIL shapes above M7 in {gds}: {summary} (layers {mapped}, Pad by name)")
        return 1
    print(f"check-gds-layers: PASS {summary} shapes, M7 in use, in {gds} (layers {mapped}, Pad by name)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
