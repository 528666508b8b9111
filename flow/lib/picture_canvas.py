import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

LINE = 4.6  # um, one legend line of about 13 px
CHARACTER = (2.2, 3.4)  # um, the view's small font at the usual scale
RAMP = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"picture: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return block, 1.0 / block.getDbUnitsPerMicron()


def microns(box, scale):
    return box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale


def macros(block, scale):
    found = [(inst.getName().replace("\\", ""), microns(inst.getBBox(), scale))
             for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not found:
        sys.exit("picture: the database has no macros")
    return found


def keepout(block, scale):
    boxes = [microns(obstruction.getBBox(), scale) for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer().getName() in ("M6", "M7")]
    if not boxes:
        sys.exit("picture: the database has no keep-out obstruction on M6 and M7")
    return boxes[0]


def short_name(name):
    # g_raw[3].u_raw_ram.u_macro -> raw / 3
    first = name.split(".")[0]
    if first.startswith("g_"):
        base, index = first[2:].rstrip("]").split("[")
        return f"{base}\n{index}"
    return first[2:].replace("_ram", "")


class Canvas:
    """Shapes in microns on named layers, with a legend column east of the die."""

    def __init__(self, die, title, legend_width=105.0):
        self.die = die
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.layers = {}
        self.order = []
        self.legend_x = die[2] + 8.0
        self.legend_y = die[3] - 2.0
        self.right = die[2] + legend_width
        self.layer("text", 0x202020)
        self.layer("paper", 0xffffff)
        self.text(die[0], die[3] + 2.5, title)

    def layer(self, name, colour, frame=None, over_labels=False):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0)
            self.order.append((name, colour, frame, over_labels))

    def box(self, name, x1, y1, x2, y2):
        self.cell.shapes(self.layers[name]).insert(kdb.DBox(x1, y1, x2, y2))

    def region(self, name, region):
        self.cell.shapes(self.layers[name]).insert(region)

    def outline(self, name, box, line=0.6):
        outer = kdb.Region(kdb.Box(kdb.DBox(*box).to_itype(self.layout.dbu)))
        self.region(name, outer - outer.sized(-round(line / self.layout.dbu)))

    def text(self, x, y, string, centre=False, paper=False):
        text = kdb.DText(string, x, y)
        if centre:
            text.halign = kdb.HAlign.HAlignCenter
            text.valign = kdb.VAlign.VAlignCenter
        self.cell.shapes(self.layers["text"]).insert(text)
        if paper:
            lines = string.split("\n")
            half_width = CHARACTER[0] * (max(len(line) for line in lines) + 1) / 2
            half_height = CHARACTER[1] * len(lines) / 2 + 0.8
            self.box("paper", x - half_width, y - half_height, x + half_width, y + half_height)

    def legend(self, name, label, ring=False):
        y = self.legend_y - LINE
        swatch = (self.legend_x, y + 0.6, self.legend_x + 5.0, y + LINE - 0.6)
        if ring:
            self.outline(name, swatch)
        else:
            self.box(name, *swatch)
        self.text(self.legend_x + 7.0, y + 0.6, label)
        self.legend_y = y

    def note(self, label):
        self.legend_y -= LINE
        self.text(self.legend_x, self.legend_y + 0.6, label)

    def save(self, path, width=1200):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#202020")
        view.set_config("apply-text-trans", "false")
        view.set_config("default-font-size", "0")
        view.show_layout(self.layout, False)
        # Later layers are painted over earlier ones, so the labels go last
        # but for markers that must stay in sight.
        labels = self.order[1::-1]
        shapes = [entry for entry in self.order[2:] if not entry[3]]
        markers = [entry for entry in self.order[2:] if entry[3]]
        for name, colour, frame, _ in shapes + labels + markers:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(self.layers[name])
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = colour
            properties.frame_color = colour if frame is None else frame
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = kdb.DBox(self.die[0] - 3.0, self.die[1] - 3.0, self.right, self.die[3] + 9.0)
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 1, 2, 0, box, False)
        print(f"picture: {path} written, {width} x {height} px")
