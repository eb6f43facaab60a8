"""Draws a placed or routed DEF as a PNG for the README and run records.

Usage: python layout_picture.py DESIGN.def OUT.png WIDTH HEIGHT [extra LEF ...]
Runs with the klayout module ($PYTHON_EXE). The power mesh above M6 is hidden so
that the placement stays readable.
"""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
hidden = {"M7", "V7", "M8", "V8", "M9", "V6", "PLACEMENT_BLK", "M9.LABEL", "M9.PIN"}

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([os.path.join(kit, "asap7_tech_1x_201209.lef")]
                    + sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + [os.path.join(kit, "fakeregfile_64x64.lef"), os.path.join(kit, "fakeregfile_128x64.lef")]
                    + [os.path.abspath(path) for path in sys.argv[5:]])
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(sys.argv[1], options, True)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    if name in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
