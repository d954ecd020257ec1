"""PNG of a placed DEF that shows the floorplan: die and core, the SRAM macros by role, standard cells coloured by unit and the pins on their edges."""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else os.path.basename(definition)
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Units by instance name, first match wins
units = [
    ("register file", 0xd62728, ("u_engine/u_regfile/",)),
    ("multipliers", 0x1f77b4, ("u_engine/g_multiplier",)),
    ("butterflies", 0xff7f0e, ("u_engine/u_butterfly/", "u_engine/u_inverse_butterfly/")),
    ("other engine logic", 0x9467bd, ("u_engine/",)),
    ("downconverter", 0x2ca02c, ("u_ddc/",)),
    ("buffer and line control", 0x8c564b, ("u_osb/", "u_line/")),
    ("output stage", 0xe377c2, ("u_output/",)),
    ("scheduler and registers", 0x17becf, ("u_scheduler/", "u_core_regs/", "u_fabric_regs/", "u_reset_sync/")),
    ("buffers and other", 0xb0b0b0, ("",)),
]

# SRAM roles by instance name
roles = [
    (r"u_ddc/u_history/", "HISTORY"),
    (r"u_osb/g_bank\[(\d)\]", "BANK {}"),
    (r"u_spectrum/", "SPECTRUM STORE"),
    (r"u_engine/g_work\[(\d)\]", "WORKING {}"),
]

# Pins by port name, first match wins
pin_groups = [
    ("beamformer input", 0x2ca02c, ("bf_",)),
    ("output stream", 0xe377c2, ("out_",)),
    ("AHB and fabric clock", 0x17becf, ("ahb_", "hclk", "hresetn", "irq")),
    ("core clock and reset", 0xd62728, ("clk", "rst_n")),
    ("scan and test", 0x555555, ("scan_", "test_mode")),
]

skipped_masters = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")


def first_match(name, table):
    for entry in table:
        if name.startswith(entry[-1]):
            return entry
    raise ValueError("no group for " + name)


# Sizes of sites, cells and macros from the LEFs
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
sizes = {}
for lef in lefs:
    name = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if line.startswith(("MACRO ", "SITE ")):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None

# DEF statements: die, rows, components and pins
with open(definition) as source:
    content = source.read()
microns = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
die_points = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", content).group(1))]
die = db.Box(min(die_points[0::2]), min(die_points[1::2]), max(die_points[0::2]), max(die_points[1::2]))

core = db.Box()
for site, x, y, count_x, count_y, step_x, step_y in re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", content, re.M):
    site_width, site_height = (round(size * microns) for size in sizes[site])
    row_width = (int(count_x) - 1) * int(step_x or site_width) + site_width
    row_height = (int(count_y) - 1) * int(step_y or site_height) + site_height
    core += db.Box(int(x), int(y), int(x) + row_width, int(y) + row_height)
if core.empty():
    raise ValueError("no rows in " + definition)

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
instances = []
for statement in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
    if match:
        name, master, x, y, orient = match.groups()
        instances.append((name.replace("\\", ""), master, int(x), int(y), orient))
if not instances:
    raise ValueError("no placed components in " + definition)

pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.S | re.M).group(1)
pins = []
for statement in pins_text.split(";"):
    match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+USE\s+(\S+).*?LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement, re.S)
    if match and match.group(2) == "SIGNAL":
        name = match.group(1)
        left, bottom, right, top, x, y = (int(value) for value in match.groups()[2:])
        pins.append((name, db.Box(x + left, y + bottom, x + right, y + top)))
signal_pins = re.findall(r"^\s*-\s+\S+\s+\+\s+NET\s+\S+(?:\s+\+\s+SPECIAL)?\s+\+\s+DIRECTION\s+\S+\s+\+\s+USE\s+SIGNAL", pins_text, re.M)
if len(pins) != len(signal_pins):
    raise ValueError("read {} of {} signal pins; pins must be placed, in orientation N".format(len(pins), len(signal_pins)))
del content

drawing = db.Layout()
drawing.dbu = 1.0 / microns
canvas = drawing.create_cell("floorplan")
styles = {}


def layer(colour, frame=None, pattern=0, line_width=1):
    index = drawing.layer(len(styles) + 1, 0)
    styles[len(styles) + 1] = (colour, colour if frame is None else frame, pattern, line_width)
    return canvas.shapes(index)


def glyphs_of(words, height):
    return db.TextGenerator.default_generator().text(words.upper(), drawing.dbu, height * drawing.dbu)


def label(shapes, words, x, y, height, vertical=False, centred=True):
    """Filled capitals of the given height, centred on (x, y) or starting there."""
    glyphs = glyphs_of(words, height)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    box = glyphs.bbox()
    if centred:
        glyphs.move(x - box.center().x, y - box.center().y)
    else:
        glyphs.move(x - box.left, y - box.bottom)
    shapes.insert(glyphs)


# Standard cells by unit
unit_shapes = {name: layer(colour) for name, colour, _ in units}
macros = []
counts = dict.fromkeys(unit_shapes, 0)
for name, master, x, y, orient in instances:
    if master.startswith(skipped_masters):
        continue
    size_x, size_y = (round(size * microns) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.Box(x, y, x + size_x, y + size_y)
    if master.startswith("fake"):
        macros.append((name, box))
        continue
    unit = first_match(name, units)[0]
    unit_shapes[unit].insert(box)
    counts[unit] += 1

# Macros outlined and named by role
macro_fill = layer(0xf2f2f2, 0x202020, 0, 2)
text = layer(0x000000)
macro_text_height = round(4.5 * microns)
for name, box in macros:
    role = next((words.format(*match.groups()) for pattern, words in roles
                 for match in [re.match(pattern, name)] if match), name.split("/")[0])
    macro_fill.insert(box)
    length = glyphs_of(role, macro_text_height).bbox().width()
    vertical = length > 0.85 * box.width() and box.height() > box.width()
    room = 0.85 * (box.height() if vertical else box.width())
    height = round(macro_text_height * min(1.0, room / length))
    label(text, role, box.center().x, box.center().y, height, vertical)

# Die and core outlines
outline = layer(0x000000, 0x000000, 1, 2)
outline.insert(die)
core_outline = layer(0x888888, 0x888888, 1, 1)
core_outline.insert(core)

# Pins as ticks out of their edge
tick_length, tick_width = 3 * microns, round(0.5 * microns)
pin_shapes = {name: layer(colour) for name, colour, _ in pin_groups}
for name, box in pins:
    group = first_match(name, pin_groups)[0]
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                 "south": centre.y - die.bottom, "north": die.top - centre.y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        tick = db.Box(die.left - tick_length, centre.y - tick_width, die.left, centre.y + tick_width)
    elif edge == "east":
        tick = db.Box(die.right, centre.y - tick_width, die.right + tick_length, centre.y + tick_width)
    elif edge == "south":
        tick = db.Box(centre.x - tick_width, die.bottom - tick_length, centre.x + tick_width, die.bottom)
    else:
        tick = db.Box(centre.x - tick_width, die.top, centre.x + tick_width, die.top + tick_length)
    pin_shapes[group].insert(tick)

# Title and legend under the die
margin = 8 * microns
text_height = round(3.6 * microns)
row_pitch = round(6 * microns)
swatch = round(3.6 * microns)
column_width = die.width() // 3
dimensions = "die {:.2f} x {:.2f} um, core {:.2f} x {:.2f} um (grey)".format(
    die.width() / microns, die.height() / microns, core.width() / microns, core.height() / microns)
label(text, title + ": " + dimensions, die.left, die.top + tick_length + 2 * microns, text_height, centred=False)
legend_top = die.bottom - tick_length - 4 * microns
entries = [(name, unit_shapes[name], "{} ({:,})".format(name, counts[name])) for name, _, _ in units]
entries += [(name, pin_shapes[name], "pins: " + name) for name, _, _ in pin_groups]
for index, (name, shapes, words) in enumerate(entries):
    column, row = index % 3, index // 3
    x = die.left + column * column_width
    y = legend_top - (row + 1) * row_pitch
    shapes.insert(db.Box(x, y, x + swatch, y + swatch))
    label(text, words, x + swatch + microns, y, text_height, centred=False)

view = lay.LayoutView()
view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current()
    node.fill_color, node.frame_color, node.dither_pattern, node.width = styles[node.source_layer]
    nodes.next()
view.max_hier()
area = canvas.bbox().enlarged(margin, margin)
height = round(width * area.height() / area.width())
view.zoom_box(db.DBox(area.left * drawing.dbu, area.bottom * drawing.dbu, area.right * drawing.dbu, area.top * drawing.dbu))
view.save_image(picture, width, height)
print("{}: {} cells, {} macros, {} pins".format(picture, sum(counts.values()), len(macros), len(pins)))
