import os
import pya

build = os.environ.get("FLOW_BUILD", "build/flow")
stage = os.environ.get("IMAGE_STAGE", "place")
lef_folder = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_folder + name for name in lef_names]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout("%s/%s.def" % (build, stage), options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()

# SUPPLY AND UPPER LAYERS
# The M5 to M9 straps cover the whole block, so they are hidden to show cells and macros. The routed
# picture hides only the M8 and M9 mesh, so the signal wires show.
if stage == "place":
    upper = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
else:
    upper = ("M8", "M9", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = not properties.source.startswith(upper)
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image("doc/images/%s.png" % ("placed" if stage == "place" else "routed"), 1200, 640)
