import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "u_fft": 0xff4040,
    "u_rotator": 0xffa000,
    "u_combiner": 0x40a0ff,
    "u_estimator": 0x40ff40,
    "u_sample_buffer": 0xff40ff,
    "u_regs": 0xffff40,
    "u_rx_fifo": 0x00ffff,
    "u_capture": 0x00ffff,
    "u_clkrst": 0xffffff,
    "u_wake_timer": 0xa0a0ff,
}
ORDER = ["die", "tap", "macro", "other"] + list(COLORS)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("crx")
layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(ORDER)}

# shapes from the cell list
for line in open(sys.argv[1]):
    fields = line.split()
    if fields[0] == "die":
        values = list(map(int, fields[1:]))
        points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
        top.shapes(layers["die"]).insert(db.Polygon(points))
        continue
    group = fields[0] if fields[0] in layers else "other"
    x1, y1, x2, y2 = map(int, fields[1:5])
    top.shapes(layers[group]).insert(db.Box(x1, y1, x2, y2))

# one colour a unit
view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, name in enumerate(ORDER):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.name = name
    color = {"die": 0x202020, "tap": 0x303030, "macro": 0x808080, "other": 0xc0c0c0}.get(name, COLORS.get(name))
    props.fill_color = color
    props.frame_color = 0xffffff if name in ("die", "macro") else color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.zoom_fit()
view.max_hier()
view.save_image(sys.argv[2], 1000, 1000)
