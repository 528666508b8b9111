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


def stream(def_file, output):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    layer_map = db.LayerMap.from_string("\n".join(layer_entries()))
    config.layer_map = layer_map
    lef_dir = os.path.join(platform(), "lef")
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(os.path.join(lef_dir, "fakeram_256x*.lef")))
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    layout.write(output)


def add_m8(source, output):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = top.bbox()
    (m8,) = [entry.split(":")[1].strip() for entry in layer_entries() if entry.split(":")[0].strip() == "M8"]
    top.shapes(layout.layer(db.LayerInfo.from_string(m8))).insert(db.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))
    layout.write(output)


if __name__ == "__main__":
    if sys.argv[1] == "stream":
        stream(sys.argv[2], sys.argv[3])
    else:
        add_m8(sys.argv[2], sys.argv[3])
