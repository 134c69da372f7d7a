# Picture of the units' cells: $PYTHON_EXE scripts/unit_picture.py CELLS.csv DESIGN.def OUT.png
#
# CELLS.csv comes from scripts/unit_placement.py. Each unit gets its own colour, and the macros are
# drawn from the DEF.
import csv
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
options.lefdef_config.produce_cell_outlines = True

layout = db.Layout()
layout.read(sys.argv[2], options)
top = layout.top_cell()
flat = layout.create_cell("units")
flat.insert(db.CellInstArray(top.cell_index(), db.Trans()))

colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0xfabed4,
           0x469990, 0xdcbeff, 0x9a6324, 0xfffac8, 0x800000, 0xaaffc3, 0x808000, 0xffd8b1, 0x000075]
with open(sys.argv[1]) as stream:
    rows = list(csv.DictReader(stream))
layers = {}
for name in sorted({row["unit"] for row in rows}):
    layers[name] = layout.layer(1000 + len(layers), 0, name)
for row in rows:
    x, y = float(row["x"]), float(row["y"])
    box = db.DBox(x, y, x + float(row["width"]), y + float(row["height"]))
    flat.shapes(layers[row["unit"]]).insert(box)

view = lay.LayoutView()
index = view.show_layout(layout, True)
view.active_cellview().cell = flat
view.max_hier()
shown = {"OUTLINE", "PR_bndry"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source
    properties.visible = any(word in source for word in shown)
    view.set_layer_properties(layer, properties)
    layer.next()
for position, (name, number) in enumerate(layers.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name} {1000 + position}/0@{index + 1}"
    properties.fill_color = colours[position % len(colours)]
    properties.frame_color = colours[position % len(colours)]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(sys.argv[3], 1200, 700)
print(" ".join(f"{name}=#{colours[position % len(colours)]:06x}" for position, name in enumerate(layers)))
