# klayout -zz -r flow/lib/picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 920)  # noqa: F821
print(f"picture: {out} written")  # noqa: F821
