# Writes runs/layout.png from a DEF of the block, in KLayout batch mode:
#   klayout -zz -r runs/layout_picture.py -rd def_file=build/picture/ascidian.def -rd out=runs/layout.png
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [
    "build/flow/platform/asap7_tech_1x_201209_m7.lef",
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lefs]
config.read_lef_with_def = False

view = pya.LayoutView()
index = view.load_layout(os.path.abspath(def_file), options, True)
view.max_hier()

# Upper metal and vias hide the placement, so only M1, M4 and outlines stay visible
shown = ("M1", "M4", "OUTLINE", "BOUNDARY")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = view.cellview(index).layout().get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    label = info.name if info is not None and info.name else str(info)
    properties.visible = label.split(".")[0] in shown or label.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.zoom_fit()
view.save_image(out, 1400, 800)
