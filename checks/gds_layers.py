import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print(f"check-gds-layers: FAIL {sys.executable} has no KLayout module, so give its Python as PYTHON_EXE")
    sys.exit(1)

FORBIDDEN = ["V7", "M8", "V8", "M9", "V9", "Pad"]


def layer_map(text):
    # The platform's LEF/DEF layer map is the one that the GDS is streamed with.
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        return {}, set()
    numbers = {}
    pairs = set()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found.group(1)):
        pairs.add((int(layer), int(datatype)))
        if "." not in name:
            numbers[name] = int(layer)
    return numbers, pairs


def kit_layers(lyp):
    # The layer properties name every layer of the kit's cell GDS (implants,
    # fins, gates and so on), which the LEF/DEF map leaves out.
    pairs = set()
    for source in ElementTree.parse(lyp).getroot().iter("source"):
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source.text or "")
        if not found:
            raise ValueError(f"layer source '{source.text}' is not a layer/datatype pair")
        pairs.add((int(found.group(1)), int(found.group(2))))
    return pairs


def main():
    gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/ascidian.gds"
    lyt = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")
    if not os.path.isfile(gds):
        print(f"check-gds-layers: FAIL {gds} is missing (not built yet)")
        return 1
    if not os.path.isfile(lyt):
        print(f"check-gds-layers: FAIL no layer map, {lyt} is missing")
        return 1
    with open(lyt) as handle:
        technology = handle.read()
    numbers, mapped_pairs = layer_map(technology)
    if "M7" not in numbers:
        print(f"check-gds-layers: FAIL the LEF/DEF layer map in {lyt} has no M7")
        return 1

    # KIT LAYERS
    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", technology)
    if not properties:
        print(f"check-gds-layers: FAIL {lyt} names no layer properties file")
        return 1
    lyp = os.path.join(os.path.dirname(lyt), properties.group(1).strip())
    try:
        allowed = mapped_pairs | kit_layers(lyp)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"check-gds-layers: FAIL cannot read the kit's layers from {lyp}: {error}")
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
    outside = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for name in FORBIDDEN:
            if (name in numbers and info.layer == numbers[name]) or info.name == name:
                counts[name] += count(layer_index)
        if info.layer == numbers["M7"]:
            m7 += count(layer_index, limit=1)

        # A layer that the map does not hold is named with its shape count.
        if (info.layer, info.datatype) not in allowed and count(layer_index, limit=1):
            label = f"{info.layer}/{info.datatype}" + (f" ({info.name})" if info.name else "")
            shapes = count(layer_index)
            count = f"{shapes} shape" + ("s" if shapes > 1 else "")
            outside.append(f"{label} with {count}")
            print(f"check-gds-layers: layer {label} is outside the layer map, {count}")

    summary = ", ".join(f"{name} {counts[name]}" for name in FORBIDDEN)
    mapped = ", ".join(f"{name}={numbers[name]}" for name in FORBIDDEN if name in numbers)
    if m7 == 0:
        print(f"check-gds-layers: FAIL no shape on M7 (layer {numbers['M7']}) either, so the layer map does not fit {gds}")
        return 1
    faults = []
    if any(counts.values()):
        faults.append(f"shapes above M7: {summary} (layers {mapped}, Pad by name)")
    if outside:
        faults.append(f"layers outside the map: {', '.join(outside)}")
    if faults:
        print(f"check-gds-layers: FAIL in {gds}, " + " and ".join(faults))
        return 1
    print(f"check-gds-layers: PASS {summary} shapes, M7 in use, every layer in the map ({len(allowed)} layer/datatype pairs "
          f"from {os.path.basename(lyt)} and {os.path.basename(lyp)}), in {gds} (layers {mapped}, Pad by name)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
