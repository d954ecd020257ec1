"""PNG of a placed or routed DEF: standard cells, macros and the die, and with "routed" the wires of M4 to M7 and the M9 straps, drawn with KLayout."""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
routed = len(sys.argv) > 4 and sys.argv[4] == "routed"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_names = ("fakeram7_256x256", "fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64")

# LEFs: technology first, then cells and macros
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in macro_names]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Boxes of every instance, one layer for cells and one for macros
drawing = db.Layout()
drawing.dbu = placed.dbu
canvas = drawing.create_cell("placement")
die = drawing.layer(1, 0)
cells = drawing.layer(2, 0)
macros = drawing.layer(3, 0)
canvas.shapes(die).insert(top.bbox())
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "VIA", "via")):
        continue
    canvas.shapes(macros if master in macro_names else cells).insert(instance.bbox())

# Wires of the upper routing layers and the supply straps, copied by layer name
wire_layers = {"M4": (4, 0xe69138), "M5": (5, 0x8e7cc3), "M6": (6, 0x6aa84f), "M7": (7, 0x3d85c6), "M9": (9, 0x444444)}
if routed:
    for info in placed.layer_infos():
        if info.name in wire_layers:
            number = wire_layers[info.name][0]
            target = drawing.layer(10 + number, 0)
            canvas.shapes(target).insert(top.begin_shapes_rec(placed.layer(info)))

view = lay.LayoutView()
view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {1: (0xffffff, 0x000000, 1), 2: (0xa9c1ea, 0xa9c1ea, 0) if routed else (0x4a78c8, 0x4a78c8, 0), 3: (0xc85a3c, 0x601e10, 0)}
for name, (number, colour) in wire_layers.items():
    styles[10 + number] = (colour, colour, 1 if name == "M9" else 0)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    fill, frame, pattern = styles[node.source_layer]
    node.fill_color, node.frame_color, node.dither_pattern = fill, frame, pattern
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, width // 2)
