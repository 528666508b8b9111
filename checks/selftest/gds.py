import glob
import os
import re
import sys

import klayout.db as db


def platform():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def layer_entries():
    with open(os.path.join(platform(), "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    entries = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S).group(1)
    return re.findall(r"'([^']+)'", entries)


def mapped_layer(name):
    (layer,) = [entry.split(":")[1].strip() for entry in layer_entries() if entry.split(":")[0].strip() == name]
    return db.LayerInfo.from_string(layer)


# The reader takes the platform's LEF/DEF settings with the same changes as
# the flow's stream step, so that the GDS holds only layers of the map.
def stream(def_file, output):
    technology = db.Technology()
    technology.load(os.path.join(platform(), "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(platform(), "lef")
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(os.path.join(lef_dir, "fakeram_256x*.lef")))
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    layout.write(output)


# FAULTS
# Each adds one 1 x 1 um box to the top cell of a good GDS.
def add_box(source, output, layer, corner):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = top.bbox()
    step = round(1.0 / layout.dbu)
    if corner == "southwest":
        shape = db.Box(box.left, box.bottom, box.left + step, box.bottom + step)
    else:
        shape = db.Box(box.right - 2 * step, box.top - 2 * step, box.right - step, box.top - step)
    top.shapes(layout.layer(layer)).insert(shape)
    layout.write(output)


if __name__ == "__main__":
    command, source, output = sys.argv[1:4]
    if command == "stream":
        stream(source, output)
    elif command == "add-m8":
        add_box(source, output, mapped_layer("M8"), "southwest")
    elif command == "add-keepout":
        # M3 1 um in from the northeast corner of the die, inside any keep-out of 2 um or more
        add_box(source, output, mapped_layer("M3"), "northeast")
    elif command == "add-unmapped":
        # 26/0 is where the DEF reader once drew the keep-out's placement blockage
        add_box(source, output, db.LayerInfo(26, 0), "southwest")
    else:
        sys.exit(f"gds.py: unknown command {command}")
