# Layout picture of a DEF or GDS for the run records (klayout -zz -r scripts/layout_png.py -rd in=... -rd out=..., and
# optionally -rd layers=FILE.lyp)
import os
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
source = globals().get("in")
target = globals().get("out")
width = int(globals().get("width", "1200"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    kit + "/sg13g2_sram/lef/" + name for name in sorted(os.listdir(kit + "/sg13g2_sram/lef"))
]
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
if globals().get("layers"):
    view.load_layer_props(globals()["layers"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(target, width, height)
print("wrote", target, width, "x", height)
