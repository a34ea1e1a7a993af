"""Draws a GDS as a small PNG with the kit's layer colours, for the README and the run records.

Run with $PYTHON_EXE flow/reports/gds_picture.py GDS LAYER_PROPERTIES OUT WIDTH.
"""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, properties, out, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(out, width, height)
    print(f"{out}: {width} x {height}")


if __name__ == "__main__":
    main()
