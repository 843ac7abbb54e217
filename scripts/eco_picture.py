#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_picture.py   The ECO's area with its changed cells marked
# ------------------------------------------------------------------

# Cells of the ECO's final DEF that the start DEF lacks are new, and the
# start's cells that the final lacks were removed. The picture shows the
# box around both, with kept cells in grey.

import argparse
import os
import sys

import numpy

# No byte code beside the sources in the work tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_draw import Picture, fail, placed_box, read_def, read_sizes  # noqa: E402

KEPT_COLOUR = 0xc8c8c8
NEW_COLOUR = 0xd62728
REGISTER_COLOUR = 0x1f4fbf
REMOVED_COLOUR = 0x2ca02c
MACRO_COLOUR = 0x5a5a5a
MARGIN_UM = 40.0


def cell_boxes(design, sizes):
    boxes = {}
    for name, (master, *_) in design.components.items():
        if master not in sizes:
            fail(f"no LEF size of {master}")
        kind = sizes[master][2] or ""
        if kind == "CORE SPACER":
            continue
        boxes[name] = (master, kind, tuple(value / design.dbu for value in placed_box(design, sizes, name)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Picture of the ECO's changed cells")
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=500, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start = cell_boxes(read_def(args.start, ("COMPONENTS",)), sizes)
    final = cell_boxes(read_def(args.final, ("COMPONENTS",)), sizes)
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    if not added and not removed:
        fail("the two layouts hold the same cells")

    # The box holds the middle 98% of the changed cells in each axis; the
    # caption counts those outside it
    changed = [final[name][2] for name in added] + [start[name][2] for name in removed]
    xs = numpy.array([(box[0] + box[2]) / 2 for box in changed])
    ys = numpy.array([(box[1] + box[3]) / 2 for box in changed])
    x0, x1 = numpy.percentile(xs, [1, 99]) + [-MARGIN_UM, MARGIN_UM]
    y0, y1 = numpy.percentile(ys, [1, 99]) + [-MARGIN_UM, MARGIN_UM]
    outside = int(numpy.sum((xs < x0) | (xs > x1) | (ys < y0) | (ys > y1)))

    picture = Picture()
    kept_layer = picture.layer(KEPT_COLOUR)
    removed_layer = picture.layer(REMOVED_COLOUR, hollow=True)
    new_layer = picture.layer(NEW_COLOUR)
    register_layer = picture.layer(REGISTER_COLOUR)
    macro_layer = picture.layer(MACRO_COLOUR, frame=0x000000)
    text = picture.layer(0x000000)

    def inside(box):
        return box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1

    for name, (master, kind, box) in final.items():
        if not inside(box):
            continue
        if kind.startswith("BLOCK"):
            picture.box(macro_layer, *box)
        elif name in added:
            picture.box(register_layer if "dfrbp" in master else new_layer, *box)
        else:
            picture.box(kept_layer, *box)
    for name in removed:
        picture.box(removed_layer, *start[name][2])

    registers = sum(1 for name in added if "dfrbp" in final[name][0])
    um_per_pixel = (x1 - x0) / args.width
    caption = (f"ECO area ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um: {len(added) - registers} new cells in red, "
               f"{registers} new registers in blue, {len(removed)} removed cells outlined in green, kept cells in grey, "
               f"{outside} changed cells outside the picture")
    picture.text(text, x0, y0 - 22 * um_per_pixel, caption, align="left")
    picture.save(args.png, (x0, y0 - 44 * um_per_pixel, x1, y1), args.width)
    print(f"ECO picture: {len(added)} cells added ({registers} registers), {len(removed)} removed, "
          f"area ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um, {outside} changed cells outside it")


if __name__ == "__main__":
    main()
