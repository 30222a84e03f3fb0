import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

BRANCHES = {
    "free": ("clk_dsp free", 0x40e040),
    "dp": ("clk_dsp dp", 0xff4040),
    "cmb": ("clk_dsp cmb", 0x40a0ff),
    "bus": ("clk_bus", 0xffa000),
    "clk_dsp": ("clk_dsp trunk", 0xffffff),
}
OTHER = 0xff40ff
UM = 1000


def dim(color, share):
    red, green, blue = color >> 16, (color >> 8) & 0xff, color & 0xff
    return (int(red * share) << 16) | (int(green * share) << 8) | int(blue * share)


def square(x, y, half):
    return db.Box(x - half, y - half, x + half, y + half)


def diamond(x, y, half):
    return db.Polygon([db.Point(x - half, y), db.Point(x, y + half), db.Point(x + half, y), db.Point(x, y - half)])


def ring(x, y, radius):
    outer = db.Polygon.ellipse(db.Box(x - radius, y - radius, x + radius, y + radius), 32)
    inner = db.Polygon.ellipse(db.Box(x - radius + 6 * UM, y - radius + 6 * UM, x + radius - 6 * UM, y + radius - 6 * UM), 32)
    return db.Region(outer) - db.Region(inner)


def label(text, x, y, height):
    shape = db.TextGenerator.default_generator().text(text, 0.001, height / 0.7 / UM)
    return shape.moved(x, y)


cells_file, image_file = sys.argv[1], sys.argv[2]
lines = [line.split() for line in open(cells_file) if line.strip()]
edges = [fields for fields in lines if fields[0] == "edge"]
if not any(fields[1] == "buffer" for fields in edges):
    sys.exit(f"{cells_file}: no clock tree buffers to draw")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("crx")
styles = []


def layer(name, fill, frame=None, hollow=False):
    styles.append((name, fill, fill if frame is None else frame, hollow))
    return layout.layer(len(styles), 0, name)


# outline and macros
die_layer = layer("die", 0x1c1c1c, 0x808080)
macro_layer = layer("macro", 0x505050, 0x909090)
for fields in lines:
    if fields[0] == "die":
        values = list(map(int, fields[1:]))
        die = db.Polygon([db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])
        top.shapes(die_layer).insert(die)
    elif fields[0] == "macro":
        top.shapes(macro_layer).insert(db.Box(*map(int, fields[1:5])))
die_box = die.bbox()

# faint sink lines under every tree
branches = sorted({fields[2] for fields in edges}, key=lambda name: list(BRANCHES).index(name) if name in BRANCHES else 99)
color = {name: BRANCHES.get(name, (name, OTHER))[1] for name in branches}
sink_layers = {name: layer(f"{name} sinks", dim(color[name], 0.45)) for name in branches}
tree_layers = {name: layer(f"{name} tree", color[name]) for name in branches}
pad_layers = {name: layer(f"{name} pads", 0x000000, color[name], hollow=True) for name in branches}
marker_layer = layer("markers", 0xffffff)
text_layer = layer("text", 0xe0e0e0)

# star lines from each driver, thinner with every buffer level
counts = {"buffer": 0, "pad": 0, "sink": 0}
for _, kind, branch, level, x1, y1, x2, y2 in edges:
    level, x1, y1, x2, y2 = int(level), int(x1), int(y1), int(x2), int(y2)
    counts[kind] = counts.get(kind, 0) + 1
    if kind == "sink":
        top.shapes(sink_layers[branch]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], UM))
        continue
    width = max(3, 12 - 2 * level) * UM
    top.shapes(tree_layers[branch]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], width))

# buffers as dots that shrink with their level, pads as open diamonds
gates = []
for fields in lines:
    if fields[0] != "cell":
        continue
    kind, branch, level, name = fields[1], fields[2], int(fields[3]), fields[4]
    x, y = int(fields[5]), int(fields[6])
    if kind == "buffer":
        top.shapes(tree_layers[branch]).insert(square(x, y, max(7, 19 - 2 * level) * UM))
    elif kind == "pad":
        top.shapes(pad_layers[branch]).insert(diamond(x, y, 9 * UM))
    elif kind == "gate":
        gates.append((x, y))

# gates at the hub and the clock ports
text_height = 34 * UM
for x, y in gates:
    top.shapes(marker_layer).insert(ring(x, y, 45 * UM))
if gates:
    x = max(x for x, _ in gates) + 60 * UM
    y = min(y for _, y in gates) - 20 * UM
    top.shapes(text_layer).insert(label(f"{len(gates)} clock gates", x, y, text_height))
ports = [(fields[1], int(fields[2]), int(fields[3])) for fields in lines if fields[0] == "port"]
for index, (name, x, y) in enumerate(sorted(ports, key=lambda port: port[1])):
    size = 40 * UM
    top.shapes(marker_layer).insert(db.Polygon([db.Point(x, y), db.Point(x - size // 2, y - size), db.Point(x + size // 2, y - size)]))
    text = label(name, 0, 0, text_height)
    shift = -text.bbox().width() - 30 * UM if index == 0 else 30 * UM
    top.shapes(text_layer).insert(text.moved(x + shift, y - size - text_height - 10 * UM))

# legend and caption below the die
row_y = die_box.bottom - 230 * UM
x = die_box.left
for name in branches:
    top.shapes(tree_layers[name]).insert(db.Box(x, row_y, x + 60 * UM, row_y + text_height))
    text = label(BRANCHES.get(name, (name, OTHER))[0], x + 80 * UM, row_y, text_height)
    top.shapes(text_layer).insert(text)
    x = text.bbox().right + 90 * UM
source = next((fields[1] for fields in lines if fields[0] == "source"), cells_file)
source = "/".join(source.split("/")[-2:])
caption = (f"{source}: {counts['buffer']} buffers (squares, smaller each level), "
           f"{counts['pad']} pads (diamonds), {counts['sink']} sinks (faint lines)")
text = label(caption, 0, 0, 28 * UM)
if text.bbox().width() > die_box.width():
    text = label(caption, 0, 0, 28 * UM * die_box.width() // text.bbox().width())
top.shapes(text_layer).insert(text.moved(die_box.left, row_y - 80 * UM))

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, (name, fill, frame, hollow) in enumerate(styles):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.name = name
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if hollow else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()

# square frame around the die and the legend
bottom = row_y - 120 * UM
side = max(die_box.width(), die_box.top - bottom) + 80 * UM
centre_x = (die_box.left + die_box.right) / 2
centre_y = (die_box.top + bottom) / 2
frame = db.DBox(centre_x - side / 2, centre_y - side / 2, centre_x + side / 2, centre_y + side / 2) * layout.dbu
view.save_image_with_options(image_file, 1000, 1000, 0, 2, 0, frame, False)

# generator note in a tEXt chunk right after the header chunk
text = b"Software\0make clock-image (scripts/clock_tree_cells.tcl, scripts/clock_tree_image.py) from " + source.encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
image = open(image_file, "rb").read()
open(image_file, "wb").write(image[:33] + chunk + image[33:])
