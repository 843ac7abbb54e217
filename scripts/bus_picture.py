# ------------------------------------------------------------------
# bus_picture.py   Picture of the supply layers in a window of a GDS
# ------------------------------------------------------------------
#
# Draws TopMetal1 (126/0), TopVia2 (133/0) and TopMetal2 (134/0) of a
# GDS in a window given in um, with the space between the two northmost
# TopMetal2 lines that cross the window written in the title.

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [("TopMetal1", 126, 0, 0x4a90d9, 9), ("TopVia2", 133, 0, 0x202020, 0), ("TopMetal2", 134, 0, 0xd98c2a, 5)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"bus_picture: no cell {arguments.top} in {arguments.gds}")
    x0, y0, x1, y1 = arguments.window
    window = db.DBox(x0, y0, x1, y1)

    # The TopMetal2 lines that cross the window, northmost first
    tm2 = db.Region(top.begin_shapes_rec_touching(layout.layer(134, 0), window.to_itype(layout.dbu)))
    tm2.merge()
    lines = sorted((polygon.bbox().to_dtype(layout.dbu) for polygon in tm2.each()
                    if polygon.bbox().to_dtype(layout.dbu).width() > window.width()), key=lambda box: -box.top)
    if len(lines) < 2:
        sys.exit(f"bus_picture: fewer than two TopMetal2 lines cross the window {window}")
    gap = lines[0].bottom - lines[1].top

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, False)
    view.max_hier()
    view.clear_layers()
    for name, number, datatype, colour, pattern in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.transparent = True
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(window)
    view.save_image(arguments.out, 1200, int(1200 * window.height() / window.width()))
    print(f"{arguments.out}: {arguments.label}; TopMetal2 lines {lines[1].bottom:.2f} to {lines[1].top:.2f} and "
          f"{lines[0].bottom:.2f} to {lines[0].top:.2f} um, {gap:.2f} um apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
