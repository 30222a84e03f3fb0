"""Picture of a GDS with the platform's layer colours.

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
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, size, size)


main()
