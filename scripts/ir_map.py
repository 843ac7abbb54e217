# ------------------------------------------------------------------
# ir_map.py   Static drop maps and table of a sign-off run
# ------------------------------------------------------------------

import argparse
import math
import re
import statistics
import struct
import sys
import textwrap
import zlib
from pathlib import Path

import numpy

RAILS = ("VDD", "VSS")
SRAM_PINS = ("VDD!", "VDDARRAY!", "VSS!")
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
CURRENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")

# Drop and current are linear in power, and the limit holds at 1.25 times
# the virus power that sign-off simulates.
POWER_SCALE = 1.25
LIMIT_MV = 24.0
SQUARE_UM = 50.0
TAP_LAYER = "TopMetal2"
STRAP_LAYER = "TopMetal1"

# The sum of the tap currents must match power over voltage this closely,
# and the current between two nodes of one tap must stay this small, for
# the per-tap figures to be read straight from the current file.
TAP_SUM_TOLERANCE = 0.02
TAP_INSIDE_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not text")


# ---------------- Result files of the sign-off command
# Every row must have the header's field count and numbers where numbers
# belong. A file that does not end in a line break was cut short.
def read_table(path, columns, numeric):
    text = read_text(path)
    if not text.strip():
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path} ends inside a row, so it was cut short")
    lines = text.split("\n")
    lines.pop()
    header = lines[0].split(",")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    if len(lines) < 2:
        fail(f"{path} has a header and no rows")
    index = [header.index(column) for column in columns]
    fields = len(header)
    values = {column: [] for column in columns}
    for number, line in enumerate(lines[1:], 2):
        row = line.split(",")
        if len(row) != fields:
            fail(f"{path}:{number}: {len(row)} fields where the header has {fields}")
        for column, position in zip(columns, index):
            values[column].append(row[position])
    for column in numeric:
        try:
            array = numpy.array(values[column], dtype=float)
        except ValueError:
            bad = next(number for number, value in enumerate(values[column], 2) if not is_number(value))
            fail(f"{path}:{bad}: {column} is not a number: '{values[column][bad - 2]}'")
        if not numpy.isfinite(array).all():
            bad = int(numpy.flatnonzero(~numpy.isfinite(array))[0]) + 2
            fail(f"{path}:{bad}: {column} is not finite")
        values[column] = array
    return values


def is_number(value):
    try:
        float(value)
    except ValueError:
        return False
    return True


class Rail:
    def __init__(self, name, run):
        self.name = name
        self.folder = Path(run) / "ir"
        self.voltage_path = self.folder / f"{name}.voltage.csv"
        self.current_path = self.folder / f"{name}.current.csv"
        self.script_path = self.folder / f"{name}.tcl"


def read_voltages(rail):
    table = read_table(rail.voltage_path, VOLTAGE_COLUMNS, ("X location", "Y location", "Voltage"))
    rail.instances = table["Instance"]
    rail.terminals = table["Terminal"]
    rail.x = table["X location"]
    rail.y = table["Y location"]
    rail.volts = table["Voltage"]
    rail.count = len(rail.volts)


# Supply voltage, source boxes and instance power from the command's
# own script of the rail
def read_run_script(rail, dbu):
    text = read_text(rail.script_path)
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.MULTILINE)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.MULTILINE)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.MULTILINE)
    if not (volts and sources and watts):
        fail(f"{rail.script_path} does not set the supply, the sources and the power")
    try:
        rail.supply = float(volts[1])
    except ValueError:
        fail(f"{rail.script_path}: supply '{volts[1]}' is not a number")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources[1])
    if not boxes or any(layer != TAP_LAYER for layer, *_ in boxes):
        fail(f"{rail.script_path}: sources not read, or not all on {TAP_LAYER}")
    rail.taps = sorted(tuple(int(value) / dbu for value in box) for _, *box in boxes)
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]+)"', watts[1])
    if not pairs:
        fail(f"{rail.script_path}: no instance power")
    try:
        rail.power = {name.replace("\\", ""): float(value) for name, value in pairs}
    except ValueError:
        fail(f"{rail.script_path}: instance power is not a number")
    rail.total_power = sum(rail.power.values())


# ---------------- Layout
class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.row_height = None
        self.masters = {}
        self.macros = {}
        self.straps = {rail: [] for rail in RAILS}


COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
STRIPE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+) \+ SHAPE STRIPE "
                    r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def open_def(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Reads the header, COMPONENTS and SPECIALNETS of the layout and stops
# there, well ahead of the routed nets.
def read_layout(path, macro_masters):
    layout = Layout()
    section = None
    expected = 0
    statement = ""
    net = None
    rows = set()
    done = set()
    with open_def(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    layout.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    layout.die = tuple(int(value) / layout.dbu for point in POINT.findall(text) for value in point)
                elif words[0] == "ROW":
                    rows.add(int(words[4]))
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section, expected = words[0], int(words[1])
                    found = 0
                continue
            if text == f"END {section}":
                if found != expected:
                    fail(f"{path}: {section} lists {expected}, {found} read")
                done.add(section)
                section = None
                if len(done) == 2:
                    break
                continue

            if section == "COMPONENTS":
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    fail(f"{path}:{number}: component not placed or not read: {statement[:80]}")
                name, master, x, y, orient = match.groups()
                layout.masters[name] = master
                if master in macro_masters:
                    layout.macros[name] = (master, int(x) / layout.dbu, int(y) / layout.dbu, orient)
                found += 1
                statement = ""
                continue

            # Vertical strap stripes of the two rails
            if text.startswith("- "):
                net = text.split()[1]
                found += 1
                continue
            match = STRIPE.match(text)
            if match and net in layout.straps and match[1] == STRAP_LAYER:
                x0, y0, x1, y1 = match.group(3, 4, 5, 6)
                if x1 in ("*", x0) and y1 != "*":
                    width = int(match[2]) / layout.dbu
                    low, high = sorted((int(y0), int(y1)))
                    layout.straps[net].append((int(x0) / layout.dbu, width, low / layout.dbu, high / layout.dbu))

    if layout.dbu is None or layout.die is None or len(layout.die) != 4:
        fail(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        fail(f"{path} ends inside {section}")
    if len(done) < 2:
        fail(f"{path}: no {' or '.join(sorted({'COMPONENTS', 'SPECIALNETS'} - done))} section")
    for rail in RAILS:
        if not layout.straps[rail]:
            fail(f"{path}: no vertical {STRAP_LAYER} stripes of {rail} in SPECIALNETS")
    steps = sorted(numpy.diff(sorted(rows)))
    steps = [step for step in steps if step > 0]
    if not steps:
        fail(f"{path}: no rows")
    layout.row_height = steps[0] / layout.dbu
    return layout


# Region boxes of the placement DEF, in um
def read_regions(path):
    regions = {}
    die = None
    dbu = None
    inside = False
    with open_def(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) / dbu for point in POINT.findall(text) for value in point)
            elif words[0] == "REGIONS":
                inside = True
                expected = int(words[1])
            elif words[:2] == ["END", "REGIONS"]:
                if len(regions) != expected:
                    fail(f"{path}: REGIONS lists {expected}, {len(regions)} read")
                break
            elif inside:
                values = [int(value) / dbu for point in POINT.findall(text) for value in point]
                if words[0] != "-" or not values or len(values) % 4:
                    fail(f"{path}:{number}: region not read")
                regions[words[1]] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
            elif words[0] in ("COMPONENTS", "NETS"):
                break
    if not regions:
        fail(f"{path}: no regions")
    return regions, die


# Size and supply pin boxes of each memory master
def read_macro_views(paths):
    views = {}
    for path in paths:
        master = pin = layer = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                views[master] = {"size": None, "pins": {name: [] for name in SRAM_PINS}}
            elif master and words[0] == "SIZE":
                views[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1] if words[1] in SRAM_PINS else None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                views[master]["pins"][pin].append((layer, *(float(value) for value in words[1:5])))
            elif pin and words[0] == "POLYGON":
                fail(f"{path}: polygon on pin {pin} of {master} not read")
            elif pin and words[:2] == ["END", pin]:
                pin = None
    for master, view in views.items():
        if view["size"] is None or not all(view["pins"].values()):
            fail(f"{master}: no size or no supply pin shapes in its view")
    return views


# Placed box of a LEF box under a DEF orientation, the macro being
# width by height in its own frame
def place_box(box, orient, origin, size):
    width, height = size
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moves = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in moves:
        fail(f"orientation {orient} not known")
    points = [moves[orient](x, y) for x, y in corners]
    xs, ys = [point[0] + origin[0] for point in points], [point[1] + origin[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


# ---------------- Analysis
def assign_regions(x, y, regions):
    labels = numpy.full(len(x), -1)
    for index, boxes in enumerate(regions.values()):
        for x0, y0, x1, y1 in boxes:
            inside = (labels < 0) & (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)
            labels[inside] = index
    return labels


def region_order(names):
    def key(name):
        if name == "south_strip":
            return (0, name)
        if name == "west_spine":
            return (2, name)
        return (1, name)
    return sorted(names, key=key)


def drops_mv(rail):
    volts = rail.volts
    drop = (rail.supply - volts) if rail.name == "VDD" else volts
    if numpy.median(drop) < -0.001 or numpy.median(drop) > rail.supply / 2:
        fail(f"{rail.voltage_path}: the voltages are not those of {rail.name}")
    low = int(numpy.argmin(drop))
    if drop[low] < -0.001:
        fail(f"{rail.voltage_path}:{low + 2}: {rail.name} is {volts[low]} V, beyond its supply")
    return drop * 1000.0 * POWER_SCALE


# Terminals of one node share its voltage, so a tie goes to the
# instance that draws the most power.
def worst_of(rail, members=None):
    members = numpy.arange(rail.count) if members is None else members
    drops = rail.drop[members]
    tied = members[drops >= drops.max() - 1e-9]
    return int(max(tied, key=lambda index: rail.power.get(plain(rail.instances[index]), 0.0)))


def check_instances(rail, layout):
    present = set(rail.instances)
    missing = [name for name in layout.masters if name not in present]
    memories = [name for name in missing if name in layout.macros]
    if memories and len(memories) == len(missing):
        fail(f"{rail.voltage_path} holds no supply pin of {len(memories)} SRAMs, such as {memories[0]}")
    if missing:
        cells = [name for name in missing if name not in layout.macros]
        fail(f"{rail.voltage_path} misses {len(missing)} of the layout's {len(layout.masters)} instances, "
             f"{len(memories)} of them SRAMs, such as {cells[0]}, so it is cut short or of another layout")
    strangers = present.difference(layout.masters)
    if strangers:
        fail(f"{rail.voltage_path} names {len(strangers)} instances that the layout lacks, "
             f"such as {sorted(strangers)[0]}")


# SRAM pin rows of a rail: drop by macro and pin
def sram_pins(rail, layout, views):
    pins = {}
    for index in numpy.flatnonzero(numpy.char.endswith(numpy.array(rail.terminals), "!")):
        name, pin = rail.instances[index], rail.terminals[index]
        if name not in layout.macros:
            continue
        master, x0, y0, orient = layout.macros[name]
        size = views[master]["size"]
        box = place_box((0, 0, *size), orient, (x0, y0), size)
        x, y = rail.x[index], rail.y[index]
        if not (box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1):
            fail(f"{rail.voltage_path}:{index + 2}: pin {pin} of {name} lies outside the macro")
        pins[(name, pin)] = (rail.drop[index], x, y)
    if not pins:
        fail(f"{rail.voltage_path} holds no SRAM supply pins")
    own = f"{rail.name}!"
    for name in layout.macros:
        if (name, own) not in pins:
            fail(f"{rail.voltage_path} has no {own} pin of {name}")
    return pins


# Worst drop split at the nearest strap, whose own drop is estimated from
# the cells under it near the worst point
def split_worst(rail, layout):
    worst = worst_of(rail)
    x, y = rail.x[worst], rail.y[worst]

    def distance(strap):
        centre, _, low, high = strap
        return math.hypot(centre - x, max(low - y, 0.0, y - high))

    strap = min(layout.straps[rail.name], key=distance)
    centre, width, _, _ = strap
    cells = numpy.array([not terminal.endswith("!") for terminal in rail.terminals])
    under = cells & (numpy.abs(rail.x - centre) <= width / 2)
    for rows in (1.5, 2.5, 3.5, 5.5):
        near = under & (numpy.abs(rail.y - y) <= rows * layout.row_height)
        if near.any():
            strap_drop = float(rail.drop[near].min())
            return {"worst": worst, "strap": strap, "rows": rows, "cells": int(near.sum()),
                    "strap_drop": strap_drop, "rest": float(rail.drop[worst]) - strap_drop}
    return {"worst": worst, "strap": strap, "rows": None, "cells": 0, "strap_drop": None, "rest": None}


def inside_tap(layers, xs, ys, box):
    x0, y0, x1, y1 = box
    return (layers == TAP_LAYER) & (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)


# Current out of each tap: the segments with one node on the tap's box
def tap_currents(rail):
    table = read_table(rail.current_path, CURRENT_COLUMNS, CURRENT_COLUMNS[1:3] + CURRENT_COLUMNS[4:])
    amps = numpy.abs(table["Current"])
    layer0, layer1 = numpy.array(table["Node0 Layer"]), numpy.array(table["Node1 Layer"])
    crossing, inside = [], []
    for box in rail.taps:
        first = inside_tap(layer0, table["Node0 X location"], table["Node0 Y location"], box)
        second = inside_tap(layer1, table["Node1 X location"], table["Node1 Y location"], box)
        crossing.append(float(amps[first != second].sum()))
        inside.append(float(amps[first & second].sum()))
    expected = rail.total_power / rail.supply
    total = sum(crossing)
    if total <= 0:
        fail(f"{rail.current_path}: no current leaves the taps")
    clean = abs(total - expected) <= TAP_SUM_TOLERANCE * expected and sum(inside) <= TAP_INSIDE_TOLERANCE * total
    if clean:
        amps_per_tap = crossing
    else:
        amps_per_tap = [expected * share / total for share in crossing]
    return {"amps": amps_per_tap, "clean": clean, "sum": total, "inside": sum(inside), "expected": expected}


def cell_kind(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM"
    if name.startswith(("clkbuf", "clkload")):
        return "clock buffer"
    if "lgcp" in master:
        return "clock gate"
    if re.search(r"_(s?dfr|dll|dlh)", master):
        return "flop"
    if "fill" in master or "decap" in master:
        return "fill"
    if re.search(r"_(buf|dlygate)", master):
        return "buffer"
    if "_inv" in master:
        return "inverter"
    if "tie" in master or "antenna" in master:
        return "tie or antenna"
    return "logic"


# Worst drop of each square, its 50 um row's median and the squares that
# stand out, with the worst square of every region
def hot_spots(rail, layout, region_names, threshold):
    columns = numpy.floor(rail.x / SQUARE_UM).astype(int)
    rows = numpy.floor(rail.y / SQUARE_UM).astype(int)
    keys = columns * 100000 + rows
    order = numpy.lexsort((-rail.drop, keys))
    first = numpy.ones(len(order), dtype=bool)
    first[1:] = keys[order][1:] != keys[order][:-1]
    worst_index = order[first]
    squares = {(int(columns[index]), int(rows[index])): int(index) for index in worst_index}
    medians = {}
    for row in {row for _, row in squares}:
        medians[row] = statistics.median(rail.drop[index] for (_, other), index in squares.items() if other == row)

    def region_of(index):
        return region_names[rail.labels[index]] if rail.labels[index] >= 0 else "other"

    found = {}
    for (column, row), index in squares.items():
        excess = rail.drop[index] - medians[row]
        if excess > threshold:
            found[(column, row, region_of(index))] = {"index": index, "excess": excess, "why": ["trend"]}
    for label, name in enumerate(region_names):
        members = numpy.flatnonzero(rail.labels == label)
        if not len(members):
            continue
        index = worst_of(rail, members)
        column, row = int(columns[index]), int(rows[index])
        spot = found.setdefault((column, row, name), {"index": index, "excess": rail.drop[index] - medians[row],
                                                      "why": []})
        spot["why"].append("region's worst")

    # Cell kinds by their share of the square's power
    for (column, row, name), spot in found.items():
        spot["region"] = name
        members = numpy.flatnonzero((columns == column) & (rows == row))
        power, count = {}, {}
        for index in members:
            instance = rail.instances[index]
            kind = cell_kind(instance, layout.masters[instance])
            watts = rail.power.get(plain(instance), 0.0)
            power[kind] = power.get(kind, 0.0) + watts
            count[kind] = count.get(kind, 0) + 1
        total = sum(power.values()) or 1.0
        ranked = sorted(count, key=lambda kind: (-power[kind], -count[kind]))[:3]
        spot["kinds"] = ", ".join(f"{kind} {count[kind]} ({100 * power[kind] / total:.0f} %)" for kind in ranked)
        spot["square"] = (column * SQUARE_UM, row * SQUARE_UM)
    return found


# ---------------- Named hot spots
# The flow's settings name each hot spot that gets local straps, as
# name, west, south, east and north edges in um.
def read_named_spots(path):
    text = read_text(path)
    if re.search(r"^set local_straps\s+\{\s*\}\s*$", text, re.M):
        return []
    match = re.search(r"^set local_straps \{(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{path}: no local_straps list")
    words = match.group(1).split()
    if not words or len(words) % 5:
        fail(f"{path}: local_straps is no list of name and four edges")
    spots = []
    for start in range(0, len(words), 5):
        name, *edges = words[start:start + 5]
        if not all(is_number(edge) for edge in edges):
            fail(f"{path}: hot spot {name} has edges that are no numbers")
        x0, y0, x1, y1 = (float(edge) for edge in edges)
        if not (x0 < x1 and y0 < y1):
            fail(f"{path}: hot spot {name} is empty")
        spots.append((name, (x0, y0, x1, y1)))
    return spots


# Worst drop of each named hot spot, and its most over the trend among the
# squares that it covers
def named_spot_figures(rail, spots):
    columns = numpy.floor(rail.x / SQUARE_UM).astype(int)
    rows = numpy.floor(rail.y / SQUARE_UM).astype(int)
    worst_by_square = {}
    for index in numpy.flatnonzero(numpy.ones(len(rail.x), dtype=bool)):
        key = (int(columns[index]), int(rows[index]))
        if key not in worst_by_square or rail.drop[index] > rail.drop[worst_by_square[key]]:
            worst_by_square[key] = int(index)
    medians = {}
    for row in {row for _, row in worst_by_square}:
        medians[row] = statistics.median(rail.drop[index] for (_, other), index in worst_by_square.items()
                                         if other == row)
    figures = {}
    for name, (x0, y0, x1, y1) in spots:
        inside = (rail.x >= x0) & (rail.x < x1) & (rail.y >= y0) & (rail.y < y1)
        if not inside.any():
            figures[name] = None
            continue
        worst = worst_of(rail, numpy.flatnonzero(inside))
        excess = max(rail.drop[index] - medians[row] for (column, row), index in worst_by_square.items()
                     if column * SQUARE_UM < x1 and (column + 1) * SQUARE_UM > x0
                     and row * SQUARE_UM < y1 and (row + 1) * SQUARE_UM > y0)
        figures[name] = {"drop": float(rail.drop[worst]), "excess": float(excess)}
    return figures


# ---------------- Drawing
# Bitmap font of 5 by 7 dots, one hex byte a row from the top
FONT_ROWS = """
0 0E11131519110E  1 040C040404040E  2 0E11010204081F  3 1F02040201110E
4 02060A121F0202  5 1F101E0101110E  6 0608101E11110E  7 1F010204080808
8 0E11110E11110E  9 0E11110F01020C  A 0E1111111F1111  B 1E11111E11111E
C 0E11101010110E  D 1C12111111121C  E 1F10101E10101F  F 1F10101E101010
G 0E11101711110F  H 1111111F111111  I 0E04040404040E  J 0702020202120C
K 11121418141211  L 1010101010101F  M 111B1515111111  N 11111915131111
O 0E11111111110E  P 1E11111E101010  Q 0E11111115120D  R 1E11111E141211
S 0F10100E01011E  T 1F040404040404  U 1111111111110E  V 11111111110A04
W 1111111515150A  X 11110A040A1111  Y 1111110A040404  Z 1F01020408101F
a 00000E010F110F  b 1010161911111E  c 00000E1010110E  d 01010D1311110F
e 00000E111F100E  f 0609081C080808  g 0F1111110F010E  h 10101619111111
i 04000C0404040E  j 0200060202120C  k 10101214181412  l 0C04040404040E
m 00001A15151111  n 00001619111111  o 00000E1111110E  p 1E1111111E1010
q 0F1111110F0101  r 00001619101010  s 00000E100E011E  t 08081C08080906
u 0000111111130D  v 00001111110A04  w 0000111115150A  x 0000110A040A11
y 111111110F010E  z 00001F0204081F  . 00000000000C0C  , 000000000C0408
- 0000001F000000  _ 0000000000001F  ( 02040808080402  ) 08040202020408
! 04040404000004  : 000C0C000C0C00  / 00010204081000  % 18190204081303
+ 0004041F040400  = 00001F001F0000  > 08040201020408
"""
FONT = {glyph: [int(rows[index:index + 2], 16) for index in range(0, 14, 2)]
        for glyph, rows in re.findall(r"(\S) ([0-9A-F]{14})", FONT_ROWS)}
FONT[" "] = [0] * 7

# These hang two dots below the line.
DESCENDERS = "gpqy"


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
        self.height, self.width = height, width

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 > x0 and y1 > y0:
            self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    @staticmethod
    def text_width(string, scale=2):
        return len(string) * 6 * scale - scale

    # Text from its top left corner, or centred on x
    def text(self, x, y, string, colour=(0, 0, 0), scale=2, centre=False, plate=None):
        if centre:
            x -= self.text_width(string, scale) // 2
        if plate:
            self.fill(x - 3, y - 3, x + self.text_width(string, scale) + 3, y + 9 * scale + 2, plate)
        for position, character in enumerate(string):
            rows = FONT.get(character)
            if rows is None:
                fail(f"no glyph for '{character}'")
            left = x + position * 6 * scale
            for line, bits in enumerate(rows, 2 if character in DESCENDERS else 0):
                for dot in range(5):
                    if bits & (0x10 >> dot):
                        self.fill(left + dot * scale, y + line * scale, left + (dot + 1) * scale,
                                  y + (line + 1) * scale, colour)

    def save(self, path):
        raw = numpy.zeros((self.height, self.width * 3 + 1), dtype=numpy.uint8)
        raw[:, 1:] = self.pixels.reshape(self.height, -1)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 6)))
            handle.write(chunk(b"IEND", b""))


# Blue at no drop through green and yellow to red at the limit
COLOUR_STOPS = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
COLOUR_VALUES = numpy.array([(35, 50, 160), (30, 140, 220), (60, 190, 90), (245, 210, 40), (215, 40, 30)])
OVER_LIMIT = (110, 0, 110)
EMPTY = (235, 235, 235)
MACRO_FILL = (190, 190, 190)
DARK = (40, 40, 40)
PIN_COLOURS = {"VDD!": (200, 0, 160), "VDDARRAY!": (255, 140, 0), "VSS!": (0, 0, 0)}
TAP_COLOURS = {"VDD": (200, 0, 160), "VSS": (0, 0, 0)}


def colours(drop):
    share = numpy.clip(drop / LIMIT_MV, 0.0, 1.0)
    result = numpy.stack([numpy.interp(share, COLOUR_STOPS, COLOUR_VALUES[:, channel]) for channel in range(3)],
                         axis=-1).astype(numpy.uint8)
    result[drop > LIMIT_MV] = OVER_LIMIT
    return result


def draw_map(path, rail, rails, layout, regions, views, pins, taps, width):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    left, top, legend = 20, 96, 230
    scale = (width - left - legend) / (die_x1 - die_x0)
    map_width = round((die_x1 - die_x0) * scale)
    map_height = round((die_y1 - die_y0) * scale)
    canvas = Canvas(width, top + map_height + 56)

    # North is up, so the y axis runs against the rows of the picture.
    def px(x):
        return left + (x - die_x0) * scale

    def py(y):
        return top + (die_y1 - y) * scale

    def box(x0, y0, x1, y1, colour, outline=None, least=1):
        a, b = px(x0), px(x1)
        c, d = py(y1), py(y0)
        if b - a < least:
            a, b = (a + b - least) / 2, (a + b + least) / 2
        if d - c < least:
            c, d = (c + d - least) / 2, (c + d + least) / 2
        a, b, c, d = round(a), round(b), round(c), round(d)
        canvas.fill(a, c, b, d, colour)
        if outline:
            canvas.frame(a, c, b, d, outline)

    # Worst drop of the terminals in each pixel, gaps filled from neighbours
    heat = numpy.full((map_height, map_width), -1.0)
    columns = numpy.clip(((rail.x - die_x0) * scale).astype(int), 0, map_width - 1)
    rows = numpy.clip(((die_y1 - rail.y) * scale).astype(int), 0, map_height - 1)
    numpy.maximum.at(heat, (rows, columns), rail.drop)
    for _ in range(2):
        padded = numpy.pad(heat, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        heat = numpy.where(heat < 0, around, heat)
    image = colours(numpy.maximum(heat, 0.0))
    image[heat < 0] = EMPTY
    canvas.pixels[top:top + map_height, left:left + map_width] = image

    # Region outlines from a raster of region labels
    ys = die_y1 - (numpy.arange(map_height) + 0.5) / scale
    xs = die_x0 + (numpy.arange(map_width) + 0.5) / scale
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    labels = assign_regions(grid_x.ravel(), grid_y.ravel(), regions).reshape(map_height, map_width)
    edge = numpy.zeros_like(labels, dtype=bool)
    edge[:, 1:] |= labels[:, 1:] != labels[:, :-1]
    edge[:, :-1] |= labels[:, 1:] != labels[:, :-1]
    edge[1:, :] |= labels[1:, :] != labels[:-1, :]
    edge[:-1, :] |= labels[1:, :] != labels[:-1, :]
    area = canvas.pixels[top:top + map_height, left:left + map_width]
    area[edge] = DARK

    # Macros with their supply pins and the pin nodes of the result
    macro_boxes = []
    for name, (master, x0, y0, orient) in layout.macros.items():
        size = views[master]["size"]
        outline = place_box((0, 0, *size), orient, (x0, y0), size)
        macro_boxes.append(outline)
        box(*outline, MACRO_FILL, DARK)
        for pin in SRAM_PINS:
            for _, *shape in views[master]["pins"][pin]:
                box(*place_box(shape, orient, (x0, y0), size), PIN_COLOURS[pin])
    for (name, pin), (drop, x, y) in pins.items():
        cx, cy = round(px(x)), round(py(y))
        canvas.fill(cx - 5, cy - 5, cx + 6, cy + 6, (255, 255, 255))
        canvas.fill(cx - 4, cy - 4, cx + 5, cy + 5, tuple(int(value) for value in colours(numpy.array([drop]))[0]))

    # Region names on plates, clear of the macros and the worst terminal.
    # A name too wide for its region is set in small type.
    worst = worst_of(rail)
    keep_clear = macro_boxes + [(rail.x[worst] - 30 / scale, rail.y[worst] - 30 / scale,
                                 rail.x[worst] + 30 / scale, rail.y[worst] + 50 / scale)]
    for name, boxes in regions.items():
        for size in (2, 1):
            plate_width = (Canvas.text_width(name, size) + 8) / scale
            plate_height = (9 * size + 6) / scale
            spot = label_spot(boxes, keep_clear, plate_width, plate_height)
            if spot:
                break
        if spot is None:
            x0, y0, x1, y1 = boxes[0]
            spot = ((x0 + x1) / 2, (y0 + y1) / 2)
        canvas.text(round(px(spot[0])), round(py(spot[1]) - 4.5 * size), name, scale=size, centre=True,
                    plate=(255, 255, 255))

    # Taps of both rails, currents of this one above the die
    for other in RAILS:
        for index, tap in enumerate(rails[other].taps):
            box(*tap, TAP_COLOURS[other], (255, 255, 255), least=12)
            if other == rail.name:
                milliamps = taps[other]["amps"][index] * POWER_SCALE * 1000
                label = f"T{index + 1} {milliamps:.1f} mA"
                centre = round(px((tap[0] + tap[2]) / 2))
                canvas.text(centre, top - 24, label, centre=True)
                canvas.fill(centre, top - 8, centre + 1, round(py(tap[3])), DARK)
    canvas.frame(round(px(die_x0)), round(py(die_y1)), round(px(die_x1)) + 1, round(py(die_y0)) + 1, DARK, 2)

    # Worst terminal
    cx, cy = round(px(rail.x[worst])), round(py(rail.y[worst]))
    canvas.frame(cx - 9, cy - 9, cx + 10, cy + 10, (255, 255, 255), 3)
    canvas.frame(cx - 7, cy - 7, cx + 8, cy + 8, (0, 0, 0), 2)
    label = f"worst {rail.drop[worst]:.2f} mV"
    canvas.text(min(cx + 14, left + map_width - Canvas.text_width(label) - 4), cy - 30, label,
                plate=(255, 255, 255))

    # Title and caption
    total = rail.total_power * POWER_SCALE
    canvas.text(left, 14, f"{rail.name} static drop at 1.25x the virus power ({total * 1000:.0f} mW), "
                f"limit {LIMIT_MV:g} mV", scale=3)
    canvas.text(left, top + map_height + 14,
                f"Worst drop of the terminals in each pixel of {1 / scale:.2f} um. North is up. "
                f"Tap currents at 1.25x.", scale=2)

    # Colour scale and key
    bar_left, bar_top, bar_height = left + map_width + 40, top + 64, 480
    canvas.text(bar_left - 10, top, "drop, mV", scale=2)
    steps = numpy.linspace(LIMIT_MV, 0.0, bar_height)
    canvas.pixels[bar_top:bar_top + bar_height, bar_left:bar_left + 28] = colours(steps)[:, None, :]
    canvas.frame(bar_left - 1, bar_top - 1, bar_left + 29, bar_top + bar_height + 1, DARK)
    canvas.fill(bar_left, bar_top - 36, bar_left + 28, bar_top - 18, OVER_LIMIT)
    canvas.frame(bar_left - 1, bar_top - 37, bar_left + 29, bar_top - 17, DARK)
    canvas.text(bar_left + 36, bar_top - 34, f"over {LIMIT_MV:g}")
    for tick in range(0, int(LIMIT_MV) + 1, 4):
        y = bar_top + round((LIMIT_MV - tick) / LIMIT_MV * (bar_height - 1))
        canvas.fill(bar_left + 28, y, bar_left + 34, y + 1, DARK)
        canvas.text(bar_left + 38, y - 7, f"{tick}")
    key = [(MACRO_FILL, "SRAM"), (PIN_COLOURS["VDD!"], "VDD! pin"), (PIN_COLOURS["VDDARRAY!"], "VDDARRAY!"),
           (PIN_COLOURS["VSS!"], "VSS! pin"), (TAP_COLOURS["VDD"], "VDD tap"), (TAP_COLOURS["VSS"], "VSS tap"),
           (EMPTY, "no terminal")]
    y = bar_top + bar_height + 24
    for colour, label in key:
        canvas.fill(bar_left, y, bar_left + 18, y + 14, colour)
        canvas.frame(bar_left, y, bar_left + 18, y + 14, DARK)
        canvas.text(bar_left + 26, y, label)
        y += 24
    canvas.fill(bar_left + 4, y, bar_left + 15, y + 11, (255, 255, 255))
    middle = tuple(int(value) for value in colours(numpy.array([LIMIT_MV / 2]))[0])
    canvas.fill(bar_left + 5, y + 1, bar_left + 14, y + 10, middle)
    canvas.text(bar_left + 26, y, "pin result")
    y += 24
    canvas.frame(bar_left + 2, y, bar_left + 16, y + 14, (0, 0, 0), 2)
    canvas.text(bar_left + 26, y, "worst")
    canvas.save(path)


# Centre of a plate inside a region's largest box and clear of the
# macros, nearest the box's middle
def label_spot(boxes, macros, width, height):
    x0, y0, x1, y1 = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    if width > x1 - x0 or height > y1 - y0:
        return None
    best = None
    for x in numpy.arange(x0 + width / 2, x1 - width / 2, 10.0):
        for y in numpy.arange(y0 + height / 2, y1 - height / 2, 10.0):
            clear = all(x + width / 2 < mx0 or x - width / 2 > mx1 or y + height / 2 < my0 or y - height / 2 > my1
                        for mx0, my0, mx1, my1 in macros)
            if clear:
                distance = (x - middle[0]) ** 2 + (y - middle[1]) ** 2
                if best is None or distance < best[0]:
                    best = (distance, x, y)
    return None if best is None else best[1:]


# ---------------- Table
def simple_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return [textwrap.fill(text, 110), ""]


def heading(number, title):
    text = f"{number}. {title}"
    return f"{text}\n{'-' * len(text)}"


def plain(name):
    return name.replace("\\", "")


def write_table(path, run, rails, layout, region_names, pins, splits, taps, spots, threshold, named=None):
    vdd, vss = rails["VDD"], rails["VSS"]
    power = vdd.total_power
    out = [f".. Generated by scripts/ir_map.py from the sign-off run in {run}.", ""]
    title = "Static drop at 1.25 times the virus power"
    out += [title, "=" * len(title), ""]
    out += paragraph(
        f"The sign-off command solved each rail on its own at {power * 1000:.1f} mW of virus power and "
        f"{vdd.supply:g} V, fed from {len(vdd.taps)} VDD and {len(vss.taps)} VSS taps on {TAP_LAYER} along the "
        f"north edge. Drop and current are linear in power, so every figure below is the command's result times "
        f"{POWER_SCALE:g}, at {power * POWER_SCALE * 1000:.1f} mW, where the limit is {LIMIT_MV:g} mV per rail. "
        f"The drop of VDD is the supply less the terminal's voltage, and that of VSS is the terminal's voltage.")

    # Regions
    out += [heading(1, "Drop by region"), ""]
    out += paragraph(
        "The worst drop of the terminals in each placement region is given below with its place in um. A terminal "
        "belongs to the first region whose boxes hold it, and the core outside every region is counted as other.")
    rows = []
    for label, name in list(enumerate(region_names)) + [(-1, "other")]:
        row = [name, str(numpy.count_nonzero(vdd.labels == label))]
        for rail in (vdd, vss):
            members = numpy.flatnonzero(rail.labels == label)
            if len(members):
                index = worst_of(rail, members)
                row += [f"{rail.drop[index]:.2f}", f"({rail.x[index]:.1f}, {rail.y[index]:.1f})"]
            else:
                row += ["none", "no terminal"]
        rows.append(row)
    out += [simple_table(["region", "VDD terminals", "VDD mV", "at", "VSS mV", "at"], rows), ""]

    # SRAM pins
    out += [heading(2, "SRAM supply pins"), ""]
    if any(pin == "VDDARRAY!" for _, pin in pins["VDD"]):
        note = ("VDDARRAY! is on the VDD net and is reported as a terminal of its own, so its drop is given apart "
                "from that of VDD!.")
    else:
        note = ("The voltage file gives no VDDARRAY! terminal. VDDARRAY! is on the VDD net and is not reported "
                "separately, so no figure is given for it.")
    out += paragraph(
        f"The command gives one voltage for each memory and supply pin, at one node of the pin. The drop at every "
        f"SRAM's pins is given below in mV. {note}")
    rows = []
    for name in sorted(layout.macros, key=lambda name: (layout.macros[name][2], layout.macros[name][1])):
        row = [f"``{plain(name)}``"]
        for rail, pin in (("VDD", "VDD!"), ("VDD", "VDDARRAY!"), ("VSS", "VSS!")):
            entry = pins[rail].get((name, pin))
            row.append(f"{entry[0]:.2f}" if entry else "not reported")
        rows.append(row)
    out += [simple_table(["macro", "VDD!", "VDDARRAY!", "VSS!"], rows), ""]

    # Split of the worst drop
    out += [heading(3, "Worst drop split at the strap"), ""]
    out += paragraph(
        f"Each rail's worst drop is split into the part from the taps through the {TAP_LAYER} grid to the nearest "
        f"vertical {STRAP_LAYER} strap of the rail, and the part from that strap down to the terminal. The "
        f"straps are read from the SPECIALNETS of the layout. The voltage file holds only instance terminals, so "
        f"the first part is an estimate: the least drop among the cell terminals under that strap, within its "
        f"width and in the worst terminal's row or the rows beside it ({layout.row_height:g} um high). Those "
        f"cells sit below the strap's via stacks, so the estimate includes a short stack and errs high, and the "
        f"second part errs low. Where no cell lies that close, the rows are widened and the table says how far.")
    rows = []
    for rail in (vdd, vss):
        split = splits[rail.name]
        index = split["worst"]
        centre, width, _, _ = split["strap"]
        if split["rows"] is None:
            near, estimate, rest = "none", "not estimated", "not estimated"
        else:
            near = f"{split['cells']} within {split['rows'] * layout.row_height:.1f} um"
            estimate, rest = f"{split['strap_drop']:.2f}", f"{split['rest']:.2f}"
        rows.append([rail.name, f"{rail.drop[index]:.2f}", f"``{plain(rail.instances[index])}``",
                     f"({rail.x[index]:.1f}, {rail.y[index]:.1f})", f"x {centre:.2f}, {width:g} wide", near,
                     estimate, rest])
    out += [simple_table(["rail", "worst mV", "instance", "at", "strap", "cells under it", "taps to strap mV",
                          "strap to pin mV"], rows), ""]

    # Taps
    out += [heading(4, "Tap currents"), ""]
    if all(taps[name]["clean"] for name in RAILS):
        closeness = ", ".join(f"{100 * abs(taps[name]['sum'] / taps[name]['expected'] - 1):.2f} % on {name}"
                              for name in RAILS)
        method = (f"Each tap's current is the sum of the current file's segments that have one node on the tap's "
                  f"box and the other off it. The sums of a rail add up to its power over the supply within "
                  f"{closeness}, and the segments inside a box carry next to nothing, so the figures stand as "
                  f"read.")
    else:
        mismatch = ", ".join(f"{taps[name]['sum'] * 1000:.1f} mA against {taps[name]['expected'] * 1000:.1f} mA "
                             f"on {name}" for name in RAILS)
        method = (f"The segments that leave the taps' boxes do not carry the rail's power over the supply "
                  f"({mismatch}), so the current file gives no clean figure for each tap. The total is taken as "
                  f"power over the supply instead and split in the shares of those segment currents.")
    out += paragraph(
        f"{method} The current file gives magnitudes in A, and the source boxes are in DEF units of {layout.dbu} "
        f"to the um. Taps are numbered from the west, with their centres in um, and the currents are in mA at "
        f"{POWER_SCALE:g} times the virus power.")
    rows = []
    for index in range(len(vdd.taps)):
        row = [f"T{index + 1}"]
        for rail in (vdd, vss):
            tap = rail.taps[index]
            row += [f"({(tap[0] + tap[2]) / 2:.1f}, {(tap[1] + tap[3]) / 2:.1f})",
                    f"{taps[rail.name]['amps'][index] * POWER_SCALE * 1000:.1f}"]
        rows.append(row)
    rows.append(["total", "", f"{sum(taps['VDD']['amps']) * POWER_SCALE * 1000:.1f}",
                 "", f"{sum(taps['VSS']['amps']) * POWER_SCALE * 1000:.1f}"])
    rows.append(["power / supply", "", f"{taps['VDD']['expected'] * POWER_SCALE * 1000:.1f}",
                 "", f"{taps['VSS']['expected'] * POWER_SCALE * 1000:.1f}"])
    out += [simple_table(["tap", "VDD tap at", "VDD mA", "VSS tap at", "VSS mA"], rows), ""]

    # Hot spots
    out += [heading(5, "Hot spots"), ""]
    out += paragraph(
        f"The die is cut into {SQUARE_UM:g} um squares, and each square takes the worst drop of its terminals. "
        f"The drop grows from the taps in the north to the south strip, so a square is measured against the "
        f"median of the squares in its {SQUARE_UM:g} um row. A hot spot is a square more than {threshold:.1f} mV "
        f"above that median, and the worst square of each region is listed as well. Squares are named by their "
        f"south-west corner in um. The cells are the three kinds with the largest share of the square's power, "
        f"with their count in the square.")
    rows = []
    ordered = sorted(((rail, spot) for rail in RAILS for spot in spots[rail].values()),
                     key=lambda item: (item[0], item[1]["square"][1], item[1]["square"][0]))
    for number, (rail, spot) in enumerate(ordered, 1):
        rows.append([f"S{number}", rail, f"({spot['square'][0]:.0f}, {spot['square'][1]:.0f})", spot["region"],
                     f"{rails[rail].drop[spot['index']]:.2f}", f"{spot['excess']:+.2f}", ", ".join(spot["why"]),
                     spot["kinds"]])
    out += [simple_table(["name", "rail", "square", "region", "drop mV", "over trend mV", "listed as",
                          "cells by share of power"], rows), ""]

    # Named hot spots of the flow
    if named and not named["spots"]:
        out += [heading(6, "Named hot spots"), ""]
        out += paragraph("The flow's settings name no hot spot, and the layout has no local straps.")
        out += [""]
    elif named:
        out += [heading(6, "Named hot spots"), ""]
        out += paragraph(
            f"The flow's settings name the hot spots that get local straps. For each, the table gives the worst "
            f"drop of the terminals inside it and the most that one of its {SQUARE_UM:g} um squares stands over "
            f"its row's median, on each rail. A hot spot is cleared when neither rail stands more than "
            f"{threshold:.1f} mV over the median.")
        rows = []
        for name, (x0, y0, x1, y1) in named["spots"]:
            row = [name, f"({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f})"]
            cleared = True
            for rail in RAILS:
                figure = named[rail][name]
                if figure is None:
                    row += ["no terminal", ""]
                    continue
                row += [f"{figure['drop']:.2f}", f"{figure['excess']:+.2f}"]
                cleared = cleared and figure["excess"] <= threshold
            row.append("yes" if cleared else "no")
            rows.append(row)
        out += [simple_table(["name", "area um", "VDD mV", "VDD over mV", "VSS mV", "VSS over mV", "cleared"],
                             rows), ""]
    Path(path).write_text("\n".join(out))
    return ordered


def main():
    parser = argparse.ArgumentParser(description="Maps and table of the static drop of a sign-off run")
    parser.add_argument("--run", required=True, help="sign-off output folder, holding ir/")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--regions", required=True, help="DEF that still holds the REGIONS")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the memories")
    parser.add_argument("--out", required=True, help="folder for the maps and the table")
    parser.add_argument("--hot-mv", type=float, default=1.0, help="hot spot excess over its row's median")
    parser.add_argument("--width", type=int, default=1400, help="map width in pixels")
    parser.add_argument("--label", help="name of the run in the table, by default its folder")
    parser.add_argument("--settings", help="flow settings that name the hot spots with local straps")
    args = parser.parse_args()

    # Result files first, so that a broken one fails ahead of the layout
    rails = {name: Rail(name, args.run) for name in RAILS}
    for rail in rails.values():
        read_voltages(rail)
    views = read_macro_views(args.lef)
    layout = read_layout(args.def_file, set(views))
    if not layout.macros:
        fail(f"{args.def_file}: no instance of {', '.join(sorted(views))}")
    regions, place_die = read_regions(args.regions)
    if place_die != layout.die:
        fail(f"{args.regions} and {args.def_file} differ in their die")
    region_names = region_order(regions)
    regions = {name: regions[name] for name in region_names}

    pins, splits, taps, spots = {}, {}, {}, {}
    for rail in rails.values():
        check_instances(rail, layout)
        read_run_script(rail, layout.dbu)
        for x0, y0, x1, y1 in rail.taps:
            if not (layout.die[0] <= x0 < x1 <= layout.die[2] and layout.die[1] <= y0 < y1 <= layout.die[3]):
                fail(f"{rail.script_path}: source box ({x0}, {y0}, {x1}, {y1}) um lies off the die")
        rail.drop = drops_mv(rail)
        rail.labels = assign_regions(rail.x, rail.y, regions)
        pins[rail.name] = sram_pins(rail, layout, views)
        splits[rail.name] = split_worst(rail, layout)
        taps[rail.name] = tap_currents(rail)
        spots[rail.name] = hot_spots(rail, layout, region_names, args.hot_mv)
    if abs(rails["VDD"].total_power - rails["VSS"].total_power) > 1e-6 * rails["VDD"].total_power:
        fail("the two rails were solved at different power")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for rail in rails.values():
        draw_map(out / f"ir_{rail.name.lower()}.png", rail, rails, layout, regions, views, pins[rail.name], taps,
                 args.width)
    named = None
    if args.settings:
        named = {"spots": read_named_spots(args.settings)}
        for rail in rails.values():
            named[rail.name] = named_spot_figures(rail, named["spots"])
    ordered = write_table(out / "ir_table.rst", args.label or args.run, rails, layout, region_names, pins, splits,
                          taps, spots, args.hot_mv, named)

    for rail in rails.values():
        worst = worst_of(rail)
        print(f"IR maps: {rail.name} worst {rail.drop[worst]:.2f} mV at 1.25x at {plain(rail.instances[worst])} "
              f"({rail.x[worst]:.1f}, {rail.y[worst]:.1f}), taps "
              + " ".join(f"{amps * POWER_SCALE * 1000:.1f}" for amps in taps[rail.name]["amps"]) + " mA")
    hot = [spot for _, spot in ordered if spot["excess"] > args.hot_mv]
    worst_only = [spot for _, spot in ordered if spot["excess"] <= args.hot_mv]
    print(f"IR maps: {len(hot)} hot squares over {args.hot_mv:.1f} mV above their row's median, "
          f"{len(worst_only)} more rows that are only a region's worst; maps and table in {out}")


if __name__ == "__main__":
    main()
