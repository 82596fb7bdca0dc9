# ------------------------------------------------------------------
# layout_picture.py: PNG of cells by unit, macros and routing
# ------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py, with BFD_BOXES (from
# layout_boxes.py), BFD_PNG and BFD_TITLE
import os
import sys

import pya

# ------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------

COLOURS = {
    "syndrome":          0xd62728,
    "rotators":          0xff8c1a,
    "scoring":           0x2ca02c,
    "sequencer":         0x1f77b4,
    "egress":            0x9467bd,
    "other":             0xa0a0a0,
    "dispatch":          0x17becf,
    "stations":          0xd4c416,
    "return":            0xe377c2,
    "statistics":        0x8c564b,
    "ring":              0x3a3a9a,
    "engine.syndrome":   0xe88a8b,
    "engine.rotators":   0xffc28a,
    "engine.scoring":    0x95d095,
    "engine.sequencer":  0x8fbbd9,
    "engine.egress":     0xc9b3de,
    "engine.other":      0xd6d6d6,
}

WIRE_COLOURS = {
    "M2": 0x4a4a4a,
    "M3": 0x1a5fb4,
    "M4": 0x26a269,
    "M5": 0xc01c28,
    "M6": 0x813d9c,
    "M7": 0xa86500,
}

LEGEND_WIDTH = 0.50
PICTURE_SIDE = 2000


def fail(message):
    print("FAIL layout_picture: " + message)
    sys.exit(1)


# ------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------

boxes_path = os.environ.get("BFD_BOXES", "")
if not os.path.isfile(boxes_path):
    fail("missing boxes file " + boxes_path)

level = None
die = None
units = []
cells = {}
macros = []
blocks = []
wires = {}
notes = []
with open(boxes_path) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "level":
                level = fields[1]
            elif kind == "die":
                die = [float(value) for value in fields[1:5]]
            elif kind == "unit":
                units.append((fields[1], " ".join(fields[2:])))
            elif kind == "cell":
                cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
            elif kind == "macro":
                macros.append((fields[1], fields[2], fields[3], [float(value) for value in fields[4:8]]))
            elif kind == "block":
                blocks.append((fields[1], fields[3], [float(value) for value in fields[4:8]],
                               [float(value) for value in fields[8:10]]))
            elif kind == "note":
                notes.append(" ".join(fields[1:]))
            elif kind == "wire":
                wires.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
            else:
                fail("%s:%d: unknown line" % (boxes_path, number))
        except (IndexError, ValueError):
            fail("%s:%d: unparsed line" % (boxes_path, number))
if level is None or die is None or not units or not cells:
    fail("no level, die, units or cells in " + boxes_path)
for unit in cells:
    if unit not in COLOURS or unit not in [key for key, _ in units]:
        fail("no colour or legend entry for unit " + unit)
for layer in wires:
    if layer not in WIRE_COLOURS:
        fail("no colour for wire layer " + layer)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layer_of = {}
properties = []


def add_layer(name, colour, frame=None, dither=0, width=1, transparent=False):
    number = len(layer_of) + 1
    index = layout.layer(number, 0)
    layer_of[name] = index
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.name = name
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    node.transparent = transparent
    properties.append(node)
    return index


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


def text(layer, string, x, y, size, vertical=False, halign=0):
    item = pya.DText(string, pya.DTrans(1 if vertical else 0, False, x, y))
    item.size = size
    item.halign = halign
    item.valign = 1
    top.shapes(layer_of[layer]).insert(item)


# Cells by unit, in legend order
for key, _ in units:
    add_layer(key, COLOURS[key], dither=0)
    for x0, y0, x1, y1 in cells.get(key, []):
        top.shapes(layer_of[key]).insert(box(x0, y0, x1, y1))

# Signal routing, coarsely stippled and without frames. KLayout has no
# alpha blending, so the stipple lets the cells show through instead.
for name in sorted(wires):
    add_layer(name, WIRE_COLOURS[name], dither=3, width=0, transparent=True)
    for x0, y0, x1, y1 in wires[name]:
        top.shapes(layer_of[name]).insert(box(x0, y0, x1, y1))

# Outline of the level
die_width = die[2] - die[0]
die_height = die[3] - die[1]
add_layer("outline", 0x000000, dither=1, width=2)
top.shapes(layer_of["outline"]).insert(box(*die))

# Macros, outlined and named along their long side
add_layer("macro", 0xffffff, frame=0x000000, dither=1, width=3)
add_layer("macro label", 0x000000)
label_size = die_height / 120
for name, master, orient, (x0, y0, x1, y1) in macros:
    top.shapes(layer_of["macro"]).insert(box(x0, y0, x1, y1))
    vertical = (y1 - y0) > (x1 - x0)
    length = max(x1 - x0, y1 - y0)
    size = min(label_size, 0.9 * length / (0.85 * len(name)))
    across = size * 0.8
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    if vertical:
        text("macro label", name, centre_x - across, centre_y, size, True, 1)
        text("macro label", "%s %s" % (master, orient), centre_x + across, centre_y, size, True, 1)
    else:
        text("macro label", name, centre_x, centre_y + across, size, False, 1)
        text("macro label", "%s %s" % (master, orient), centre_x, centre_y - across, size, False, 1)

# Engine placements, with a marker at the block's origin corner and an
# arrow along the block's own x axis, so that R0 and MY read apart
add_layer("block", 0xffffff, frame=0x000000, dither=1, width=4)
add_layer("block marker", 0x000000, dither=0)
add_layer("block label", 0x000000)
for name, orient, (x0, y0, x1, y1), (origin_x, origin_y) in blocks:
    top.shapes(layer_of["block"]).insert(box(x0, y0, x1, y1))
    step_x = 1 if abs(origin_x - x0) < abs(origin_x - x1) else -1
    step_y = 1 if abs(origin_y - y0) < abs(origin_y - y1) else -1
    leg = (x1 - x0) * 0.07
    marker = [pya.DPoint(origin_x, origin_y), pya.DPoint(origin_x + step_x * leg, origin_y),
              pya.DPoint(origin_x, origin_y + step_y * leg)]
    top.shapes(layer_of["block marker"]).insert(pya.DPolygon(marker))
    shaft_y = origin_y + step_y * leg * 0.35
    arrow = pya.DPath([pya.DPoint(origin_x + step_x * leg * 1.2, shaft_y),
                       pya.DPoint(origin_x + step_x * leg * 2.6, shaft_y)], leg * 0.12)
    top.shapes(layer_of["block marker"]).insert(arrow)
    head = [pya.DPoint(origin_x + step_x * leg * 3.2, shaft_y),
            pya.DPoint(origin_x + step_x * leg * 2.5, shaft_y + leg * 0.3),
            pya.DPoint(origin_x + step_x * leg * 2.5, shaft_y - leg * 0.3)]
    top.shapes(layer_of["block marker"]).insert(pya.DPolygon(head))

    # Name in the channel above the block
    item = pya.DText("%s  %s" % (name, orient), pya.DTrans(0, False, (x0 + x1) / 2, y1 + label_size * 1.4))
    item.size = label_size * 1.8
    item.halign = 1
    item.valign = 1
    top.shapes(layer_of["block label"]).insert(item)

# ------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------

legend_x = die[2] + die_width * 0.04
row = die_height / 34
y = die[3] - row
add_layer("legend text", 0x000000)
text("legend text", os.environ.get("BFD_TITLE", level), legend_x, y, row * 0.55)
y -= row * 1.5
headings = {}
if blocks:
    headings[units[0][0]] = "spine units"
    headings[[key for key, _ in units if key.startswith("engine.")][0]] = "engine units"
for key, description in units:
    if key not in cells:
        continue
    if key in headings:
        text("legend text", headings[key], legend_x, y, row * 0.40)
        y -= row
    top.shapes(layer_of[key]).insert(box(legend_x, y - row * 0.35, legend_x + row * 0.7, y + row * 0.35))
    text("legend text", description, legend_x + row, y, row * 0.40)
    y -= row
if macros:
    top.shapes(layer_of["macro"]).insert(box(legend_x, y - row * 0.35, legend_x + row * 0.7, y + row * 0.35))
    text("legend text", "SRAM macro, instance name", legend_x + row, y, row * 0.40)
    y -= row
if blocks:
    top.shapes(layer_of["block marker"]).insert(pya.DPolygon([
        pya.DPoint(legend_x, y - row * 0.35), pya.DPoint(legend_x + row * 0.7, y - row * 0.35),
        pya.DPoint(legend_x, y + row * 0.35)]))
    text("legend text", "engine origin corner and x axis", legend_x + row, y, row * 0.40)
    y -= row
for name in sorted(wires):
    top.shapes(layer_of[name]).insert(box(legend_x, y - row * 0.35, legend_x + row * 0.7, y + row * 0.35))
    text("legend text", "%s signal routing" % name, legend_x + row, y, row * 0.40)
    y -= row
for note in notes + ["fill, decap, tap cells and supply nets not drawn"]:
    text("legend text", note, legend_x, y, row * 0.36)
    y -= row * 0.7

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "1")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for node in properties:
    view.insert_layer(view.end_layers(), node)
view.max_hier()

right = legend_x + die_height * LEGEND_WIDTH
frame = pya.DBox(die[0] - die_width * 0.02, die[1] - die_height * 0.02, right, die[3] + die_height * 0.02)
view.zoom_box(frame)
scale = PICTURE_SIDE / max(frame.width(), frame.height())
width = int(frame.width() * scale)
height = int(frame.height() * scale)
view.save_image(os.environ["BFD_PNG"], width, height)
print("layout_picture: wrote %s, %d by %d" % (os.environ["BFD_PNG"], width, height))
