# Layout picture of a DEF: $PYTHON_EXE scripts/layout_image.py DESIGN.def OUT.png
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# cells, macros and the lower metals; the grid above M4 hides the rest
shown = {"M1", "M2", "M3", "M4", "OUTLINE", "PR_bndry"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split("/")[0].split()[0] in shown or "OUTLINE" in properties.source
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(sys.argv[2], 1200, 700)
