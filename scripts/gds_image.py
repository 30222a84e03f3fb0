"""Picture of a GDS with the platform's layer colours, routing layers only.

Shows met1 to met4 drawing (sky130 GDS layers 68 to 71, datatype 20) and the
macros' outlines; the rest (wells, fill, the met5 power straps) would cover
the routing at this scale.
Usage: gds_image.py GDS LYP OUT.png [SIZE]
"""
import sys

import klayout.lay as lay


def main():
    gds, lyp, out = sys.argv[1:4]
    size = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    shown = {(68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        props.visible = (props.source_layer, props.source_datatype) in shown
        view.set_layer_properties(it, props)
        it.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, size, size)


main()
