# ------------------------------------------------------------------
# congestion_map.py   Global-route usage per gcell from route guides
# ------------------------------------------------------------------

# The open OpenROAD reads the guides (read_guides) but leaves its
# routing congestion heat map empty, so the map is computed here from
# the guides that the router wrote. Usage counts the gcell edges that
# each net's guides cross, once a net and edge, and a net of a wide
# spacing rule by the tracks that its pitch covers. Capacity counts the
# DEF's tracks across a gcell, less those blocked between the two gcell
# centres by a macro (on the layers of its LEF obstructions) or by the
# power grid's wires and vias, less the flow's layer adjustment, rounded
# down as the router does.

import argparse
import math
import os
import subprocess
import sys

import numpy

# No byte code beside the sources in the work tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_draw import Picture, fail, open_input, placed_box, read_def, read_sizes  # noqa: E402


# ---------------- Inputs
# Routing layers in order with their direction
def read_tech(path):
    layers = {}
    name = None
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers[name] = None
            elif name in layers and words[:1] == ["DIRECTION"]:
                layers[name] = words[1]
            elif words[:1] == ["END"] and words[1:] == [name]:
                name = None
    if not layers:
        fail(f"no routing layers in {path}")
    return layers


# Layers that each macro's obstructions cover
def read_obstruction_layers(paths):
    layers = {}
    for path in paths:
        master = None
        inside = False
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    layers[master] = set()
                elif words[:1] == ["OBS"]:
                    inside = True
                elif inside and words[:1] == ["END"]:
                    inside = False
                elif inside and words[:1] == ["LAYER"]:
                    layers[master].add(words[1])
    return layers


# Layers and adjustments of global routing, as the flow's settings give them;
# several files are read in turn, as a release's own settings follow the
# common ones.
def read_settings(paths):
    sources = "".join(f"source {path}\n" for path in paths)
    script = f"{sources}puts $signal_layers\nputs [concat {{*}}$layer_adjustment]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != 2:
        fail(f"cannot source {' '.join(paths)}: {result.stderr.strip()}")
    adjustments = lines[1].split()
    return lines[0].strip(), dict(zip(adjustments[0::2], (float(value) for value in adjustments[1::2])))


# ---------------- Grid
# Gcell edges along a layer's direction: a vertical layer has edges
# between rows (shape rows - 1 by columns), a horizontal one between
# columns (rows by columns - 1).
def edge_shape(columns, rows, vertical):
    return (rows - 1, columns) if vertical else (rows, columns - 1)


def capacity(design, layer, vertical, adjustment, obstructions, lines):
    axis = "X" if vertical else "Y"
    if (layer, axis) not in design.tracks:
        fail(f"no {axis} tracks of {layer} in the DEF")
    start, count, step = design.tracks[(layer, axis)]
    tracks = start + step * numpy.arange(count)
    edges_x, edges_y = lines
    across, along = (edges_x, edges_y) if vertical else (edges_y, edges_x)
    centres = (along[:-1] + along[1:]) / 2

    # A track is lost to an edge where an obstruction comes within half a
    # pitch of it between the centres of the edge's two gcells.
    lost = numpy.zeros((count, len(centres) - 1), dtype=bool)
    for x0, y0, x1, y1 in obstructions:
        low, high = (x0, x1) if vertical else (y0, y1)
        first, last = (y0, y1) if vertical else (x0, x1)
        track0 = numpy.searchsorted(tracks, low - step / 2, "right")
        track1 = numpy.searchsorted(tracks, high + step / 2, "left")
        edge0 = numpy.searchsorted(centres, first, "right") - 1
        edge1 = numpy.searchsorted(centres, last, "left")
        lost[track0:track1, max(edge0, 0):edge1] = True

    # Tracks of each gcell row or column across the layer
    group = numpy.searchsorted(across, tracks, "right") - 1
    free = numpy.zeros((len(across) - 1, len(centres) - 1), dtype=int)
    numpy.add.at(free, group, ~lost)
    free = free.T if vertical else free
    return numpy.floor(free * (1.0 - adjustment) + 1e-9).astype(int)


# Guides of the routing layers as arrays: net number, layer number and box
def read_guides(path, layers):
    layer_number = {layer: number for number, layer in enumerate(layers)}
    nets, rows = [], []
    net = None
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 5:
                if net is None:
                    fail(f"{path}:{number}: guide outside a net")
                if words[4] in layer_number:
                    rows.append((len(nets) - 1, layer_number[words[4]], *map(int, words[:4])))
            elif words == ["("] or words == [")"]:
                continue
            elif len(words) == 1:
                net = words[0]
                nets.append(net)
            else:
                fail(f"{path}:{number}: unread guide line")
    if not rows:
        fail(f"{path}: no guides on {' '.join(layers)}")
    return nets, numpy.array(rows, dtype=numpy.int64)


# Tracks that the guides take on each gcell edge, once a net and edge
def usage(guides, layers, vertical, net_weight, lines):
    edges_x, edges_y = lines
    columns, rows = len(edges_x) - 1, len(edges_y) - 1
    net, layer, x0, y0, x1, y1 = guides.T
    column0 = numpy.searchsorted(edges_x, x0, "right") - 1
    column1 = numpy.searchsorted(edges_x, x1, "left") - 1
    row0 = numpy.searchsorted(edges_y, y0, "right") - 1
    row1 = numpy.searchsorted(edges_y, y1, "left") - 1
    used = {}
    for number, name in enumerate(layers):
        pick = layer == number
        if vertical[name]:
            fixed, first, last, across = column0[pick], row0[pick], row1[pick], column1[pick]
        else:
            fixed, first, last, across = row0[pick], column0[pick], column1[pick], row1[pick]
        if numpy.any((across != fixed) & (last > first)):
            fail(f"a guide on {name} runs against the layer's direction")
        count = last - first
        owner = numpy.repeat(net[pick], count)
        fixed = numpy.repeat(fixed, count)
        step = numpy.arange(count.sum()) - numpy.repeat(numpy.cumsum(count) - count, count)
        along = numpy.repeat(first, count) + step
        shape = edge_shape(columns, rows, vertical[name])
        row, column = (along, fixed) if vertical[name] else (fixed, along)
        keys = numpy.unique((owner * shape[0] + row) * shape[1] + column)
        owner, cell = numpy.divmod(keys, shape[0] * shape[1])
        used[name] = numpy.bincount(cell, weights=net_weight[name][owner],
                                    minlength=shape[0] * shape[1]).reshape(shape).astype(int)
    return used


# ---------------- Map
# Usage over capacity of a gcell in one direction, from the edges on
# both of its sides on every layer of that direction. Edges without
# capacity are left out, because the guides that reach into a macro's
# gcells there only reach its pins.
def gcell_share(used, capacity, layers, vertical, columns, rows, want_vertical):
    taken = numpy.zeros((rows, columns))
    room = numpy.zeros((rows, columns))
    for layer in layers:
        if vertical[layer] != want_vertical:
            continue
        open_edge = capacity[layer] > 0
        load = numpy.where(open_edge, used[layer], 0)
        cap = numpy.where(open_edge, capacity[layer], 0)
        if want_vertical:
            taken[:-1, :] += load
            taken[1:, :] += load
            room[:-1, :] += cap
            room[1:, :] += cap
        else:
            taken[:, :-1] += load
            taken[:, 1:] += load
            room[:, :-1] += cap
            room[:, 1:] += cap
    with numpy.errstate(invalid="ignore", divide="ignore"):
        return numpy.where(room > 0, taken / room, numpy.nan)


# Dark blue at no use through green and yellow to red at full use
STEPS = [0.1 * step for step in range(1, 11)]
COLOURS = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xd1e834,
           0xfe9b2d, 0xd23105]
OVER_COLOUR = 0xff00ff
BLOCKED_COLOUR = 0xb0b0b0


def main():
    parser = argparse.ArgumentParser(description="Map of global-route usage per gcell")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global-route stage")
    parser.add_argument("--guide", required=True, help="route guides of the same stage")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow settings with signal_layers and layer_adjustment, read in turn")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    # Layers, grid and capacity
    directions = read_tech(args.tech_lef)
    layer_range, adjustments = read_settings(args.settings)
    names = list(directions)
    bottom, top = layer_range.split("-")
    layers = names[names.index(bottom):names.index(top) + 1]
    vertical = {layer: directions[layer] == "VERTICAL" for layer in layers}
    design = read_def(args.def_file, ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"))
    sizes = read_sizes(args.macro_lef)
    blocked_by = read_obstruction_layers(args.macro_lef)
    if set(design.gcell_grid) != {"X", "Y"}:
        fail(f"{args.def_file}: no GCELLGRID")
    grid_lines = []
    for axis, limit in (("X", design.die[2]), ("Y", design.die[3])):
        start, count, step = design.gcell_grid[axis]
        grid_lines.append(numpy.append(start + step * numpy.arange(count), limit))
    edges_x, edges_y = grid_lines
    columns, rows = len(edges_x) - 1, len(edges_y) - 1
    gcell_um = design.gcell_grid["X"][2] / design.dbu

    macros = {name: placed_box(design, sizes, name) for name, (master, *_) in design.components.items()
              if master in blocked_by}
    capacity_of = {}
    for layer in layers:
        obstructions = [box for name, box in macros.items()
                        if layer in blocked_by[design.components[name][0]]]
        obstructions += [box[1:] for box in design.special_shapes if box[0] == layer]
        capacity_of[layer] = capacity(design, layer, vertical[layer], adjustments.get(layer, 0.0),
                                      obstructions, grid_lines)

    # Usage, with a wide-spacing net taking the tracks that its pitch covers
    nets, guides = read_guides(args.guide, layers)
    weights = {}
    for layer in layers:
        pitch = design.tracks[(layer, "X" if vertical[layer] else "Y")][2]
        weights[layer] = numpy.ones(len(nets))
        for number, net in enumerate(nets):
            rule = design.net_rules.get(net)
            if rule and layer in design.rules.get(rule, {}):
                width, spacing = design.rules[rule][layer]
                weights[layer][number] = math.ceil((width + spacing) / pitch)
    used = usage(guides, layers, vertical, weights, grid_lines)

    horizontal_share = gcell_share(used, capacity_of, layers, vertical, columns, rows, False)
    vertical_share = gcell_share(used, capacity_of, layers, vertical, columns, rows, True)
    share = numpy.fmax(horizontal_share, vertical_share)

    # Summary
    print(f"Congestion: {len(nets)} nets, {columns} x {rows} gcells of {gcell_um:g} um, "
          f"layers {' '.join(layers)}")
    print(f"{'layer':8} {'capacity':>10} {'usage':>10} {'share':>7} {'full edges':>11} {'over':>5}")
    for layer in layers:
        cap, load = capacity_of[layer], used[layer]
        open_edge = cap > 0
        full = int(numpy.sum(open_edge & (load == cap)))
        over = int(numpy.sum(open_edge & (load > cap)))
        print(f"{layer:8} {int(cap.sum()):10d} {int(load[open_edge].sum()):10d} "
              f"{100 * load[open_edge].sum() / cap.sum():6.1f}% {full:11d} {over:5d}")
    print(f"gcells at 90% or more: {int(numpy.sum(share >= 0.9))}, at 100%: {int(numpy.sum(share == 1.0))}, "
          f"over 100%: {int(numpy.sum(share > 1.0))}, without tracks: {int(numpy.isnan(share).sum())}")
    order = numpy.argsort(numpy.nan_to_num(share, nan=-1.0), axis=None)[::-1][:5]
    for index in order:
        row, column = numpy.unravel_index(index, share.shape)
        print(f"gcell ({edges_x[column] / design.dbu:7.1f}, {edges_y[row] / design.dbu:6.1f}) um: "
              f"{100 * share[row, column]:5.1f}% "
              f"(horizontal {100 * numpy.nan_to_num(horizontal_share[row, column]):5.1f}%, "
              f"vertical {100 * numpy.nan_to_num(vertical_share[row, column]):5.1f}%)")

    # Picture: the die, then a scale to its right
    picture = Picture()
    bins = numpy.digitize(share, STEPS, right=True)
    styles = [picture.layer(colour) for colour in COLOURS + [OVER_COLOUR]]
    blocked_layer = picture.layer(BLOCKED_COLOUR)
    for row in range(rows):
        for column in range(columns):
            box = (edges_x[column] / design.dbu, edges_y[row] / design.dbu,
                   edges_x[column + 1] / design.dbu, edges_y[row + 1] / design.dbu)
            if numpy.isnan(share[row, column]):
                picture.box(blocked_layer, *box)
            else:
                picture.box(styles[min(bins[row, column], len(styles) - 1)], *box)
    # Rings make single gcells over capacity visible at this scale
    ring = picture.layer(OVER_COLOUR, hollow=True, width=2)
    for row, column in zip(*numpy.nonzero(share > 1.0)):
        x, y = edges_x[column] / design.dbu, edges_y[row] / design.dbu
        picture.box(ring, x - 12, y - 12, x + gcell_um + 12, y + gcell_um + 12)
    outline = picture.layer(0x000000, hollow=True, width=2)
    for x0, y0, x1, y1 in macros.values():
        picture.box(outline, x0 / design.dbu, y0 / design.dbu, x1 / design.dbu, y1 / design.dbu)
    die_x, die_y = design.die[2] / design.dbu, design.die[3] / design.dbu
    picture.box(outline, 0, 0, die_x, die_y)

    text = picture.layer(0x000000)
    key_x = die_x + 60
    key_height = die_y * 0.8 / (len(styles) + 1)
    labels = [f"{100 * low:.0f} - {100 * high:.0f}%" for low, high in zip([0.0] + STEPS, STEPS)]
    labels += ["over 100%", "no tracks"]
    keys = styles + [blocked_layer] if numpy.isnan(share).any() else styles
    for number, (style, label) in enumerate(zip(keys, labels)):
        y = die_y * 0.9 - (number + 1) * key_height
        picture.box(style, key_x, y, key_x + 80, y + key_height * 0.8)
        picture.text(text, key_x + 100, y + key_height * 0.4, label, align="left")
    picture.text(text, key_x, die_y * 0.9 + 20, "usage / capacity", align="left")
    caption = (f"Global route: larger of horizontal and vertical usage per {gcell_um:g} um gcell, "
               f"{layers[0]} to {layers[-1]}, macros outlined")
    picture.text(text, 0, -40, caption, align="left")
    picture.save(args.png, (-20, -80, die_x + 520, die_y + 20), args.width)


if __name__ == "__main__":
    main()
