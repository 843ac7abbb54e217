# ------------------------------------------------------------------
# clock_measure.py   Clock network figures of a routed layout
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import re
import statistics
import sys
import time
from collections import defaultdict
from pathlib import Path

RUNS = ("workload", "virus")
CORNERS = ("slow", "fast")
KINDS = ("register", "gate", "macro", "other")


class Unusable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def readable(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unusable(f"{path} is missing or empty")
    return path


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: '{text}' is not a number") from None
    if math.isnan(value) or math.isinf(value):
        raise Unusable(f"{where}: '{text}' is not a finite number")
    return value


# ---------------- LEF
# Size, class and signal pin directions of every macro
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(readable(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"size": None, "class": None, "pins": {}}
                    supply = set()
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[master]["class"] is None:
                    masters[master]["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1]
                elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                    supply.add(pin)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", master]:
                    for name in supply:
                        masters[master]["pins"].pop(name, None)
                    master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Unusable(f"LEF macro {name} has no SIZE")
    if not masters:
        raise Unusable("no LEF macros read")
    return masters


# ---------------- DEF
# Components and net connections, streamed; wires are skipped.
COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Layout:
    def __init__(self):
        self.unit = None
        self.components = {}
        self.nets = {}
        self.ports = {}


def read_def(path):
    layout = Layout()
    section = None
    expected = 0
    statement = ""
    net = None
    connections = False
    ended = False
    path = readable(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    layout.unit = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    expected = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue

            if words[:2] == ["END", section]:
                found = len(layout.components if section == "COMPONENTS" else layout.nets)
                if found != expected:
                    raise Unusable(f"{path}: {section} lists {expected}, {found} read")
                section = None
                continue

            if section == "NETS":
                if words[0] == ";":
                    net = None
                    continue
                if words[0] == "-":
                    net = plain(words[1])
                    layout.nets[net] = []
                    connections = True
                elif net is None or words[0] not in ("(", "+", "NEW"):
                    raise Unusable(f"{path}:{number}: unparsed line in NETS")
                if connections and words[0] in ("-", "("):
                    for instance, pin in CONNECTION.findall(text.split(" + ")[0]):
                        if instance == "PIN":
                            layout.ports[plain(pin)] = net
                        layout.nets[net].append((plain(instance), pin))
                if words[0] == "+" or " + " in text:
                    connections = False
                if text.endswith(";"):
                    net = None
                continue

            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if match:
                name, master, x, y, orient = match.groups()
                layout.components[plain(name)] = (master, int(x), int(y), orient)
            elif statement.startswith("- "):
                words = statement.split()
                layout.components[plain(words[1])] = (words[2], None, None, None)
            else:
                raise Unusable(f"{path}:{number}: unparsed component {statement[:80]}")
            statement = ""
    if section is not None:
        raise Unusable(f"{path}: ends inside {section} (truncated)")
    if not ended:
        raise Unusable(f"{path}: no END DESIGN (truncated)")
    if layout.unit is None:
        raise Unusable(f"{path}: no UNITS")
    if not layout.components or not layout.nets:
        raise Unusable(f"{path}: no COMPONENTS or NETS section")
    return layout


# ---------------- SPEF header
def spef_units(path):
    units = {}
    with open(readable(path)) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            words = line.split()
            if words and words[0] in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
                units[words[0][1:].lower()] = " ".join(words[1:])
    for key in ("c_unit", "r_unit"):
        if key not in units:
            raise Unusable(f"{path}: no *{key.upper()} in the header")
    return units


# Wire capacitance of the nets asked for (F), from the *D_NET totals
CAP_UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "F": 1.0}


def spef_wire_caps(path, wanted):
    path = readable(path)
    scale = None
    names = {}
    caps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                    raise Unusable(f"{path}:{number}: unparsed *C_UNIT")
                scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise Unusable(f"{path}:{number}: unparsed *D_NET")
                name = plain(names.get(words[1], words[1]))
                if name in wanted:
                    caps[name] = finite(words[2], f"{path}:{number}")
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2 and plain(words[1]) in wanted:
                    names[words[0]] = words[1]
    if scale is None:
        raise Unusable(f"{path}: no *C_UNIT")
    return {name: value * scale for name, value in caps.items()}


# ---------------- SAIF
# Toggle counts of the nets directly inside the scope, for the nets asked for
SAIF_ENTRY = re.compile(r"^\((\S+)\s+(\(.*\))\)$")
SAIF_COUNT = re.compile(r"\(TC (\d+)\)")
SAIF_HEADER = ("(SAIFVERSION", "(DIRECTION", "(DESIGN", "(DATE", "(VENDOR", "(PROGRAM_NAME",
               "(VERSION", "(DIVIDER", "(TIMESCALE", "(DURATION")


def read_saif(path, scope, wanted):
    path = readable(path)
    target = ["SAIFILE"] + scope.split("/")
    stack = []
    block = None
    duration = scale = None
    toggles = {}
    found_scope = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE"):
                words = text.split()
                stack.append(plain(words[-1]) if len(words) > 1 else "")
                if stack == target:
                    found_scope = True
            elif text in ("(NET", "(PORT"):
                block = len(stack)
            elif text == ")":
                if block is not None and block == len(stack):
                    block = None
                elif stack:
                    stack.pop()
                else:
                    raise Unusable(f"{path}:{number}: unbalanced parenthesis")
            elif text == "(SAIFILE":
                stack.append("SAIFILE")
            elif text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                scale = text[len("(TIMESCALE"):].strip(" )")
            elif text.startswith(SAIF_HEADER):
                continue
            elif block is not None:
                match = SAIF_ENTRY.match(text)
                count = SAIF_COUNT.search(text)
                if not match or not count:
                    raise Unusable(f"{path}:{number}: unparsed SAIF entry")
                if stack == target:
                    name = plain(match.group(1))
                    if name in wanted:
                        toggles[name] = int(count.group(1))
            else:
                raise Unusable(f"{path}:{number}: unparsed SAIF line")
    if duration is None or scale is None:
        raise Unusable(f"{path}: no DURATION or TIMESCALE")
    if not found_scope:
        raise Unusable(f"{path}: no scope {scope}")
    if stack:
        raise Unusable(f"{path}: ends inside {'/'.join(stack)} (truncated)")
    seconds = duration * time_scale(scale, path)
    return {"duration_s": seconds, "toggles": toggles}


def time_scale(text, path):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise Unusable(f"{path}: timescale '{text}' not read")
    return int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]


# ---------------- Power session
class PowerSession:
    def __init__(self):
        self.activity = self.spef = None
        self.power = {}
        self.clocks = {}
        self.registers = {}
        self.ports = {}
        self.clock_cells = set()
        self.nets = {}
        self.pins = defaultdict(list)
        self.groups = {}
        self.clock_pin_power = {}


def read_power_session(path):
    path = readable(path)
    session = PowerSession()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            kind = fields[0]
            if kind == "POWER" and len(fields) == 7:
                name = plain(fields[1])
                session.power[name] = tuple(finite(value, where) for value in fields[3:6])
                finite(fields[6], where)
            elif kind == "NET" and len(fields) == 4:
                session.nets[plain(fields[1])] = (finite(fields[2], where), finite(fields[3], where))
            elif kind == "PIN" and len(fields) == 8:
                net, pin, direction, density, duty, origin, cap = fields[1:]
                session.pins[plain(net)].append({
                    "pin": plain(pin), "direction": direction, "density": finite(density, where),
                    "duty": finite(duty, where), "origin": origin, "cap": finite(cap, where)})
            elif kind == "CLOCKCELL" and len(fields) == 3:
                session.clock_cells.add(plain(fields[1]))
            elif kind == "REGISTER" and len(fields) == 3:
                session.registers[plain(fields[2])] = plain(fields[1])
            elif kind == "PORT" and len(fields) == 6:
                session.ports[plain(fields[1])] = {"net": plain(fields[2]), "density": finite(fields[3], where),
                                                   "duty": finite(fields[4], where), "origin": fields[5]}
            elif kind == "CLOCK" and len(fields) >= 4:
                session.clocks[fields[1]] = {"period_ns": finite(fields[2], where),
                                             "sources": [plain(source) for source in fields[3:]]}
            elif kind == "SESSION" and len(fields) == 3:
                session.activity, session.spef = fields[1], fields[2]
            elif kind == "END" and len(fields) == 1:
                ended = True
            else:
                raise Unusable(f"{where}: unparsed line")
    if not ended:
        raise Unusable(f"{path}: no END line (the session did not finish)")
    if not session.clocks or not session.clock_cells or not session.registers:
        raise Unusable(f"{path}: no clocks, clock cells or registers listed")
    session.groups = read_groups(Path(f"{path}.groups"))
    return session


GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def read_groups(path):
    groups = {}
    for number, line in enumerate(readable(path).read_text().splitlines(), 1):
        match = GROUP_ROW.match(line)
        if match:
            groups[match.group(1)] = tuple(finite(value, f"{path}:{number}") for value in match.groups()[1:])
    for name in ("Sequential", "Clock", "Total"):
        if name not in groups:
            raise Unusable(f"{path}: no {name} row of report_power")
    return groups


# Internal power of the register clock pins, from the debug lines that
# the timer printed while it priced every instance. Each line gives one
# internal_power group of the pin: the conditional ones weighted by the
# duty of their condition, the unconditional one with duty 1.
def read_clock_pin_power(path, wanted):
    path = readable(path)
    found = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("power:"):
                current = None
                continue
            text = line[len("power:"):].rstrip("\n")
            head = text.split(maxsplit=2)
            if text.startswith(" internal input "):
                pin = plain(head[2].rsplit(" cap ", 1)[0])
                current = pin if pin in wanted else None
                if current is not None:
                    found[current] = [0.0, 0.0]
            elif text.strip().startswith("when "):
                continue
            elif text.startswith((" find power ", " internal output ", " switching ", " leakage ")):
                current = None
            elif text.startswith("  ") and not text.startswith("   "):
                if current is None:
                    continue
                words = text.split()
                if words[-2:] == ["no", "pg_pin"]:
                    words = words[:-2]
                else:
                    words = words[:-1]
                if len(words) < 5:
                    raise Unusable(f"{path}:{number}: unparsed internal power line")
                power = finite(words[-1], f"{path}:{number}")
                conditional = len(words) > 5
                found[current][0 if conditional else 1] += power
            elif text.startswith(" ") and "->" in text:
                continue
            else:
                raise Unusable(f"{path}:{number}: unparsed power debug line")
    missing = [pin for pin in wanted if pin not in found]
    if missing:
        raise Unusable(f"{path}: no internal power lines of {len(missing)} register clock pins, such as {missing[0]}")
    return found


# ---------------- Arrival session
def read_arrival_session(path):
    path = readable(path)
    arrivals = {}
    clocks = {}
    ended = False
    libs = spef = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0] == "ARRIVAL" and len(fields) == 7:
                _, net, pin, direction, early, late, names = fields
                arrivals[plain(pin)] = {"net": plain(net), "direction": direction, "early": early,
                                        "late": late, "clocks": names.split(",") if names else []}
            elif fields[0] == "CLOCK" and len(fields) >= 4:
                clocks[fields[1]] = [plain(source) for source in fields[3:]]
            elif fields[0] == "SESSION" and len(fields) == 3:
                libs, spef = fields[1], fields[2]
            elif fields[0] == "END" and len(fields) == 1:
                ended = True
            else:
                raise Unusable(f"{where}: unparsed line")
    if not ended:
        raise Unusable(f"{path}: no END line (the session did not finish)")
    return {"arrivals": arrivals, "clocks": clocks, "liberty": libs, "spef": spef}


# ---------------- Sign-off power
def read_signoff(instances_path, clocks_path, report_path):
    power = {}
    with open(readable(instances_path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unusable(f"{instances_path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unusable(f"{instances_path}:{number}: unparsed line")
            where = f"{instances_path}:{number}"
            power[plain(fields[0])] = tuple(finite(value, where) for value in fields[2:5])
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(readable(clocks_path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
            groups[words[1]].add(plain(words[2]))
        elif words[:1] == ["CLOCK"] and len(words) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Unusable(f"{clocks_path}:{number}: unparsed line")
    if not finished:
        raise Unusable(f"{clocks_path}: the listing did not finish")
    try:
        figure = json.loads(readable(report_path).read_text())["figures"]["clock_power_mw"]
    except (KeyError, ValueError, TypeError):
        raise Unusable(f"{report_path}: no figures.clock_power_mw") from None
    return {"power": power, "clock": groups["clock"], "sequential": groups["sequential"],
            "clock_power_mw": float(figure)}


# ---------------- Clock tree
class Tree:
    def __init__(self):
        self.cells = {}
        self.sinks = []
        self.children = defaultdict(list)
        self.driven = {}
        self.driven_root = {}


def trace(layout, masters, roots, clock_cells, gate_pattern):
    tree = Tree()

    def direction(instance, pin):
        master = layout.components[instance][0]
        if master not in masters:
            raise Unusable(f"no LEF macro {master} of {instance}")
        return masters[master]["pins"].get(pin)

    nets_of = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                nets_of[instance].append((net, pin))

    for root, net in roots.items():
        frontier = [(net, None, 0, False)]
        while frontier:
            net, driver, level, gated = frontier.pop()
            if net in tree.driven:
                raise Unusable(f"clock net {net} is reached twice")
            tree.driven[net] = driver or root
            tree.driven_root[net] = root
            for instance, pin in layout.nets[net]:
                if instance == "PIN" or instance == driver:
                    continue
                if direction(instance, pin) not in ("INPUT", "INOUT"):
                    continue
                if instance in clock_cells:
                    if instance in tree.cells:
                        raise Unusable(f"clock cell {instance} is reached twice")
                    master = layout.components[instance][0]
                    gate = fnmatch.fnmatch(master, gate_pattern)
                    tree.cells[instance] = {"root": root, "level": level + 1, "parent": driver,
                                            "gated": gated, "gate": gate, "net_in": net, "pin_in": pin}
                    if driver:
                        tree.children[driver].append(instance)
                    outputs = [out_net for out_net, out_pin in nets_of[instance]
                               if direction(instance, out_pin) == "OUTPUT"]
                    tree.cells[instance]["nets_out"] = outputs
                    for out_net in outputs:
                        frontier.append((out_net, instance, level + 1, gated or gate))
                else:
                    tree.sinks.append({"instance": instance, "pin": pin, "net": net, "driver": driver,
                                       "root": root, "gated": gated})
    return tree


# ---------------- Helpers
def centre(layout, masters, instance):
    master, x, y, orient = layout.components[instance]
    if x is None:
        raise Unusable(f"{instance} is not placed")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / layout.unit + width / 2, y / layout.unit + height / 2)


def area(layout, masters, instance):
    width, height = masters[layout.components[instance][0]]["size"]
    return width * height


def triple(values):
    internal, switching, leakage = values
    return {"internal_mw": internal * 1e3, "switching_mw": switching * 1e3, "leakage_mw": leakage * 1e3,
            "total_mw": (internal + switching + leakage) * 1e3}


def add(total, values):
    return tuple(a + b for a, b in zip(total, values))


def spread(values):
    if not values:
        return {"count": 0}
    return {"count": len(values), "mean": statistics.fmean(values), "min": min(values), "max": max(values),
            "skew": max(values) - min(values)}


# ---------------- Measure
def measure(options):
    layout = read_def(options.def_file)
    masters = read_lef(options.lef)
    for instance, (master, *_) in layout.components.items():
        if master not in masters:
            raise Unusable(f"no LEF macro {master} of the component {instance}")

    sessions = {run: read_power_session(options.sessions / f"power_{run}.txt") for run in RUNS}
    reference = sessions[RUNS[0]]
    for run, session in sessions.items():
        if session.clock_cells != reference.clock_cells:
            raise Unusable(f"the clock cells of the {run} session differ from the {RUNS[0]} session")
        if session.spef is None or Path(session.spef).resolve() != Path(options.spef).resolve():
            raise Unusable(f"the {run} session read {session.spef}, not {options.spef}")
        activity = getattr(options, f"{run}_saif")
        if Path(session.activity).resolve() != Path(activity).resolve():
            raise Unusable(f"the {run} session read {session.activity}, not {activity}")

    # Roots and tree
    roots = {}
    periods = {}
    for item in reference.clocks.values():
        for source in item["sources"]:
            if source not in layout.ports:
                raise Unusable(f"clock port {source} has no net in the DEF")
            roots[source] = layout.ports[source]
            periods[source] = item["period_ns"]
    tree = trace(layout, masters, roots, reference.clock_cells, options.gate)
    missing_cells = sorted(reference.clock_cells - set(tree.cells))
    if missing_cells:
        raise Unusable(f"{len(missing_cells)} clock cells are not reached from the clock ports, "
                       f"such as {missing_cells[0]}")

    # Sinks by kind
    register_pins = set(reference.registers)
    for sink in tree.sinks:
        master = layout.components[sink["instance"]][0]
        pin = f"{sink['instance']}/{sink['pin']}"
        if masters[master]["class"] == "BLOCK":
            sink["kind"] = "macro"
        elif pin in register_pins:
            sink["kind"] = "register"
        else:
            sink["kind"] = "other"
    for name, cell in tree.cells.items():
        if cell["gate"]:
            tree.sinks.append({"instance": name, "pin": cell["pin_in"], "net": cell["net_in"],
                               "driver": cell["parent"], "root": cell["root"], "gated": cell["gated"],
                               "kind": "gate"})

    # Cell categories
    def category(name, cell):
        root = cell["root"]
        if cell["gate"]:
            return (root, "clock gates")
        if fnmatch.fnmatch(name, options.hold):
            return (root, "hold buffers")
        if fnmatch.fnmatch(name, options.macro_buffer):
            return (root, "macro clock buffers")
        if fnmatch.fnmatch(name, options.delay):
            return (root, "delay cells")
        if cell["gated"]:
            return (root, "buffers behind the gates")
        return (root, "tree ahead of the gates")

    for name, cell in tree.cells.items():
        cell["category"] = category(name, cell)
        cell["master"] = layout.components[name][0]
        cell["area"] = area(layout, masters, name)
    order = ["tree ahead of the gates", "clock gates", "buffers behind the gates", "macro clock buffers",
             "delay cells", "hold buffers"]
    categories = sorted({cell["category"] for cell in tree.cells.values()},
                        key=lambda item: (list(roots).index(item[0]), order.index(item[1])))

    # Nets of the clock network in the DEF against the sessions
    tree_nets = set(tree.driven)
    for run, session in sessions.items():
        extra = sorted(set(session.nets) - tree_nets)
        absent = sorted(tree_nets - set(session.nets))
        if extra or absent:
            example = (extra or absent)[0]
            raise Unusable(f"the {run} session and the DEF disagree on {len(extra) + len(absent)} clock nets, "
                           f"such as {example}")

    # Activities: every clock net must have its toggles in the SAIF, and
    # the session must have priced it at that rate. Ahead of the gates the
    # timer keeps the clock's own activity, which must then equal the SAIF.
    saifs = {}
    for run in RUNS:
        saifs[run] = read_saif(getattr(options, f"{run}_saif"), options.scope, tree_nets)
        absent = sorted(tree_nets - set(saifs[run]["toggles"]))
        if absent:
            raise Unusable(f"{len(absent)} clock nets have no activity in the {run} SAIF, such as {absent[0]}")
    activity_checks = {}
    for run, session in sessions.items():
        duration = saifs[run]["duration_s"]
        worst = 0.0
        origins = defaultdict(int)
        for net in tree_nets:
            drivers = [pin for pin in session.pins[net] if pin["direction"] == "output"]
            rate = saifs[run]["toggles"][net] / duration
            if net in roots.values():
                port = next(item for item in session.ports.values() if item["net"] == net)
                density, origin = port["density"], port["origin"]
            elif len(drivers) != 1:
                raise Unusable(f"clock net {net} has {len(drivers)} drivers in the {run} session")
            else:
                density, origin = drivers[0]["density"], drivers[0]["origin"]
            origins[origin] += 1
            if origin not in ("saif", "clock"):
                raise Unusable(f"clock net {net} has {origin} activity in the {run} session")
            gap = abs(density - rate) / max(rate, 1.0)
            if gap > 0.01:
                raise Unusable(f"clock net {net} toggles at {rate:.4g}/s in the {run} SAIF, but the session "
                               f"priced it at {density:.4g}/s ({origin})")
            worst = max(worst, gap)
        activity_checks[run] = {"nets": len(tree_nets), "origins": dict(origins), "worst_gap": worst}

    # Register clock pin internal power from the debug lines
    flop_pins = {f"{sink['instance']}/{sink['pin']}" for sink in tree.sinks if sink["kind"] == "register"}
    for run, session in sessions.items():
        session.clock_pin_power = read_clock_pin_power(options.sessions / f"power_{run}.txt.debug", flop_pins)

    signoff = read_signoff(options.signoff / "power" / "instances.tsv", options.signoff / "power" / "clocks.log",
                           options.signoff / "report.json")
    for name in tree.cells:
        if name not in signoff["power"]:
            raise Unusable(f"clock cell {name} is not in the sign-off power table")

    results = {"layout": {}, "power": {}, "sink_loads": {}, "buffers": {}, "leaves": {}, "gates": [],
               "insertion": {}, "hold": {}, "checks": {}}
    volt_squared = options.voltage ** 2

    # ---- 1. Power by category, level and run
    def session_power(run, names):
        total = (0.0, 0.0, 0.0)
        for name in names:
            total = add(total, sessions[run].power[name])
        return total

    def signoff_power(names):
        total = (0.0, 0.0, 0.0)
        for name in names:
            total = add(total, signoff["power"][name])
        return total

    by_category = []
    for key in categories:
        names = [name for name, cell in tree.cells.items() if cell["category"] == key]
        row = {"root": key[0], "category": key[1], "cells": len(names)}
        for run in RUNS:
            row[run] = triple(session_power(run, names))
        row["signoff_virus"] = triple(signoff_power(names))
        by_category.append(row)

    by_level = []
    for root in roots:
        levels = sorted({cell["level"] for cell in tree.cells.values() if cell["root"] == root})
        for level in levels:
            names = [name for name, cell in tree.cells.items() if cell["root"] == root and cell["level"] == level]
            nets = [net for name in names for net in tree.cells[name]["nets_out"]]
            row = {"root": root, "level": level, "cells": len(names),
                   "gates": sum(tree.cells[name]["gate"] for name in names),
                   "pin_cap_pf": sum(reference.nets[net][0] for net in nets) * 1e12,
                   "wire_cap_pf": sum(reference.nets[net][1] for net in nets) * 1e12}
            for run in RUNS:
                row[run] = triple(session_power(run, names))
            row["signoff_virus"] = triple(signoff_power(names))
            by_level.append(row)

    traced = set(tree.cells)
    totals = {}
    for run in RUNS:
        totals[run] = {"traced_cells": triple(session_power(run, traced)),
                       "report_power_clock_group": triple(sessions[run].groups["Clock"][:3]),
                       "report_power_sequential_group": triple(sessions[run].groups["Sequential"][:3])}
        group_file = getattr(options, f"{run}_groups")
        totals[run]["power_ratio_clock_group"] = triple(read_groups(group_file)["Clock"][:3])
    signoff_only = sorted(signoff["clock"] - traced)
    trace_only = sorted(traced - signoff["clock"])
    totals["signoff_virus"] = {"clock_group": triple(signoff_power(signoff["clock"])),
                               "traced_cells": triple(signoff_power(traced)),
                               "clock_power_mw_figure": signoff["clock_power_mw"],
                               "clock_group_cells": len(signoff["clock"]),
                               "clock_group_not_traced": signoff_only, "traced_not_in_clock_group": trace_only}

    # Registers' own clock pin internal power (sequential group)
    flops = {sink["instance"] for sink in tree.sinks if sink["kind"] == "register"}
    flop_power = {}
    for run in RUNS:
        conditional = sum(value[0] for value in sessions[run].clock_pin_power.values())
        default = sum(value[1] for value in sessions[run].clock_pin_power.values())
        flop_power[run] = {"registers": len(flops),
                           "clock_pin_internal_mw": (conditional + default) * 1e3,
                           "conditional_groups_mw": conditional * 1e3,
                           "unconditional_group_mw": default * 1e3,
                           "registers_total": triple(session_power(run, flops))}
    signoff_flops = signoff["sequential"] & set(signoff["power"]) - {
        name for name in signoff["sequential"]
        if name in layout.components and masters[layout.components[name][0]]["class"] == "BLOCK"}
    flop_power["signoff_virus"] = {"registers": len(signoff_flops),
                                   "registers_total": triple(signoff_power(signoff_flops))}
    for run in RUNS:
        for pin, parts in sessions[run].clock_pin_power.items():
            internal = sessions[run].power[reference.registers[pin]][0]
            if sum(parts) > internal * 1.01 + 1e-9:
                raise Unusable(f"the {run} debug lines give {pin} more internal power than its register has")
    results["power"] = {"by_category": by_category, "by_level": by_level, "totals": totals,
                        "register_clock_pins": flop_power}

    # Switching power against the net's load, as the timer counts it
    worst_switching = 0.0
    for run, session in sessions.items():
        for name, cell in tree.cells.items():
            expected = 0.0
            for net in cell["nets_out"]:
                driver = next(pin for pin in session.pins[net] if pin["direction"] == "output")
                expected += 0.5 * sum(session.nets[net]) * volt_squared * driver["density"]
            switching = session.power[name][1]
            if expected > 0.0:
                worst_switching = max(worst_switching, abs(switching - expected) / expected)
    # A port's own load from the constraints is left out with the root nets.
    worst_pin_sum = 0.0
    for net, (pin_cap, _) in reference.nets.items():
        if net in roots.values():
            continue
        listed = sum(pin["cap"] for pin in reference.pins[net])
        if pin_cap > 0.0:
            worst_pin_sum = max(worst_pin_sum, abs(listed - pin_cap) / pin_cap)
    results["checks"] = {"activity": activity_checks,
                         "switching_against_half_c_v2_density_worst": worst_switching,
                         "pin_caps_against_net_pin_cap_worst": worst_pin_sum}

    # Clock net wire capacitance of each extraction
    extractions = {"typical": options.spef, "max RC": options.spef_max, "min RC": options.spef_min}
    extractions["sign-off typical"] = options.signoff_spef
    # A net with a driver and no load has no parasitics, and only such a net may lack them.
    unloaded = sorted(net for net in tree_nets if net not in roots.values()
                      and all(pin["direction"] == "output" for pin in reference.pins[net]))
    wires = {}
    for label, path in extractions.items():
        caps = spef_wire_caps(path, tree_nets)
        absent = sorted(tree_nets - set(caps) - set(unloaded))
        if absent:
            raise Unusable(f"{path}: no parasitics of {len(absent)} loaded clock nets, such as {absent[0]}")
        wires[label] = {"spef": str(path), "units": spef_units(path),
                        "by_root_pf": {root: sum(value for net, value in caps.items()
                                                 if tree.driven_root[net] == root) * 1e12 for root in roots},
                        "total_pf": sum(caps.values()) * 1e12}
    session_wire = sum(wire for _, wire in reference.nets.values()) * 1e12
    results["checks"]["session_wire_against_typical_spef"] = abs(session_wire - wires["typical"]["total_pf"]) / \
        wires["typical"]["total_pf"]
    results["wire_caps"] = wires
    results["unloaded_clock_nets"] = [
        {"net": net, "driver": tree.driven[net], "category": " ".join(tree.cells[tree.driven[net]]["category"]),
         "level": tree.cells[tree.driven[net]]["level"],
         **{f"power_{run}_mw": sum(sessions[run].power[tree.driven[net]]) * 1e3 for run in RUNS},
         "power_signoff_virus_mw": sum(signoff["power"][tree.driven[net]]) * 1e3} for net in unloaded]

    # ---- 2. Sink pin loads
    sink_pins = {f"{sink['instance']}/{sink['pin']}": sink["kind"] for sink in tree.sinks}
    loads = {}
    for run, session in sessions.items():
        rows = {kind: {"pins": 0, "cap_pf": 0.0, "power_mw": 0.0} for kind in KINDS + ("tree inputs", "wire")}
        for net in tree_nets:
            pins = session.pins[net]
            if net in roots.values():
                density = next(item for item in session.ports.values() if item["net"] == net)["density"]
            else:
                density = next(pin for pin in pins if pin["direction"] == "output")["density"]
            for pin in pins:
                if pin["direction"] == "output":
                    continue
                kind = sink_pins.get(pin["pin"], "tree inputs")
                rows[kind]["pins"] += 1
                rows[kind]["cap_pf"] += pin["cap"] * 1e12
                rows[kind]["power_mw"] += 0.5 * pin["cap"] * volt_squared * density * 1e3
            wire = session.nets[net][1]
            rows["wire"]["cap_pf"] += wire * 1e12
            rows["wire"]["power_mw"] += 0.5 * wire * volt_squared * density * 1e3
        loads[run] = rows
    results["sink_loads"] = loads

    # ---- 3. Buffers by level and master
    def buffer_rows(selected):
        by_level = defaultdict(lambda: {"count": 0, "area_um2": 0.0})
        by_master = defaultdict(lambda: {"count": 0, "area_um2": 0.0})
        for name in selected:
            cell = tree.cells[name]
            for table, key in ((by_level, cell["level"]), (by_master, cell["master"])):
                table[key]["count"] += 1
                table[key]["area_um2"] += cell["area"]
        return {"by_level": {str(key): value for key, value in sorted(by_level.items())},
                "by_master": {key: value for key, value in sorted(by_master.items())},
                "count": len(selected), "area_um2": sum(tree.cells[name]["area"] for name in selected)}

    for key in categories:
        names = [name for name, cell in tree.cells.items() if cell["category"] == key]
        results["buffers"][f"{key[0]}: {key[1]}"] = buffer_rows(names)

    # ---- 4. Sinks per leaf
    sinks_by_driver = defaultdict(list)
    for sink in tree.sinks:
        if sink["driver"]:
            sinks_by_driver[sink["driver"]].append(sink)
    for key in categories:
        if key[1] not in ("tree ahead of the gates", "buffers behind the gates"):
            continue
        counts = []
        mixed = 0
        for name, cell in tree.cells.items():
            if cell["category"] != key or not sinks_by_driver.get(name):
                continue
            counts.append(len(sinks_by_driver[name]))
            if any(not tree.cells[child]["gate"] for child in tree.children.get(name, ())):
                mixed += 1
        histogram = defaultdict(int)
        for count in counts:
            histogram[count] += 1
        results["leaves"][f"{key[0]}: {key[1]}"] = {
            "leaves": len(counts), "sinks": sum(counts), "mean": statistics.fmean(counts) if counts else 0.0,
            "median": statistics.median(counts) if counts else 0, "max": max(counts, default=0),
            "min": min(counts, default=0), "leaves_also_driving_buffers": mixed,
            "histogram": {str(count): histogram[count] for count in sorted(histogram)}}

    # ---- 5. Clock gates
    def subtree(name):
        buffers, sinks, depth = [], [], 0
        stack = [(name, 0)]
        while stack:
            node, level = stack.pop()
            depth = max(depth, level)
            sinks.extend(sink for sink in sinks_by_driver.get(node, ()) if sink["kind"] != "gate")
            for child in tree.children.get(node, ()):
                buffers.append(child)
                stack.append((child, level + 1))
        return buffers, sinks, depth

    for name, cell in sorted(tree.cells.items()):
        if not cell["gate"]:
            continue
        buffers, sinks, depth = subtree(name)
        points = [centre(layout, masters, sink["instance"]) for sink in sinks]
        row = {"gate": name, "root": cell["root"], "level": cell["level"], "sinks": len(sinks),
               "buffers": len(buffers), "levels": depth}
        if points:
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            gate_x, gate_y = centre(layout, masters, name)
            middle = (statistics.fmean(xs), statistics.fmean(ys))
            row.update({"span_x_um": max(xs) - min(xs), "span_y_um": max(ys) - min(ys),
                        "centroid_distance_um": math.hypot(middle[0] - gate_x, middle[1] - gate_y)})
        gclk = cell["nets_out"][0] if len(cell["nets_out"]) == 1 else None
        if gclk is None:
            raise Unusable(f"clock gate {name} drives {len(cell['nets_out'])} nets")
        for run in RUNS:
            toggles = saifs[run]["toggles"]
            row[f"open_{run}"] = toggles[gclk] / toggles[roots[cell["root"]]]
            row[f"power_{run}_mw"] = sum(session_power(run, [name] + buffers)) * 1e3
            row[f"register_clock_pins_{run}_mw"] = sum(
                sum(sessions[run].clock_pin_power[f"{sink['instance']}/{sink['pin']}"])
                for sink in sinks if sink["kind"] == "register") * 1e3
        row["power_signoff_virus_mw"] = sum(signoff_power([name] + buffers)) * 1e3
        results["gates"].append(row)

    # ---- 6. Insertion and skew
    for corner in CORNERS:
        session = read_arrival_session(options.sessions / f"arrival_{corner}.txt")
        spef = getattr(options, f"spef_{'max' if corner == 'slow' else 'min'}")
        if Path(session["spef"]).resolve() != Path(spef).resolve():
            raise Unusable(f"the {corner} arrival session read {session['spef']}, not {spef}")
        arrivals = session["arrivals"]
        corner_rows = {"liberty": session["liberty"], "spef": session["spef"], "spef_units": spef_units(spef),
                       "clocks": {}}
        for root in roots:
            times = {"early": [], "late": [], "midway": []}
            for sink in tree.sinks:
                if sink["root"] != root or sink["kind"] != "register":
                    continue
                pin = f"{sink['instance']}/{sink['pin']}"
                if pin not in arrivals:
                    raise Unusable(f"no {corner} arrival at {pin}")
                early = finite(arrivals[pin]["early"], f"{corner} arrival at {pin}")
                late = finite(arrivals[pin]["late"], f"{corner} arrival at {pin}")
                times["early"].append(early)
                times["late"].append(late)
                times["midway"].append((early + late) / 2)
            clock_row = {edge: spread(values) for edge, values in times.items()}
            if not times["midway"]:
                raise Unusable(f"no register clock pins of {root} at the {corner} corner")
            mean = clock_row["midway"]["mean"]
            macros = []
            for sink in tree.sinks:
                if sink["root"] != root or sink["kind"] != "macro":
                    continue
                pin = f"{sink['instance']}/{sink['pin']}"
                if pin not in arrivals:
                    raise Unusable(f"no {corner} arrival at {pin}")
                early = finite(arrivals[pin]["early"], f"{corner} arrival at {pin}")
                late = finite(arrivals[pin]["late"], f"{corner} arrival at {pin}")
                macros.append({"pin": pin, "early": early, "late": late, "midway": (early + late) / 2,
                               "advance": mean - (early + late) / 2})
            clock_row["macros"] = sorted(macros, key=lambda item: item["pin"])
            gate_times = []
            for sink in tree.sinks:
                if sink["root"] == root and sink["kind"] == "gate":
                    pin = f"{sink['instance']}/{sink['pin']}"
                    if pin not in arrivals:
                        raise Unusable(f"no {corner} arrival at {pin}")
                    gate_times.append((finite(arrivals[pin]["early"], pin) + finite(arrivals[pin]["late"], pin)) / 2)
            clock_row["gate_clock_pins"] = spread(gate_times)
            corner_rows["clocks"][root] = clock_row
        results["insertion"][corner] = corner_rows

    # ---- 7. Hold buffers
    hold = [name for name in layout.components if fnmatch.fnmatch(name, options.hold)]
    hold_masters = defaultdict(lambda: {"count": 0, "area_um2": 0.0})
    for name in hold:
        hold_masters[layout.components[name][0]]["count"] += 1
        hold_masters[layout.components[name][0]]["area_um2"] += area(layout, masters, name)
    unpriced = [name for name in hold if name not in reference.power]
    if unpriced:
        raise Unusable(f"{len(unpriced)} hold buffers have no power in the session, such as {unpriced[0]}")
    results["hold"] = {"count": len(hold), "area_um2": sum(item["area_um2"] for item in hold_masters.values()),
                       "by_master": dict(sorted(hold_masters.items())),
                       "in_clock_network": sorted(name for name in hold if name in tree.cells),
                       **{run: triple(session_power(run, hold)) for run in RUNS},
                       "signoff_virus": triple(signoff_power([name for name in hold if name in signoff["power"]]))}

    # ---- Layout summary
    results["layout"] = {
        "clock_cells": len(tree.cells), "clock_nets": len(tree_nets),
        "sinks": {kind: sum(sink["kind"] == kind for sink in tree.sinks) for kind in KINDS},
        "other_sinks": sorted(f"{sink['instance']}/{sink['pin']}" for sink in tree.sinks if sink["kind"] == "other"),
        "roots": {root: {"net": net, "period_ns": periods[root]} for root, net in roots.items()},
        "saif_duration_s": {run: saifs[run]["duration_s"] for run in RUNS},
        "saif_root_toggles": {run: {root: saifs[run]["toggles"][net] for root, net in roots.items()} for run in RUNS},
        "spef_units": {"typical": spef_units(options.spef)},
        "voltage_v": options.voltage,
        "registers_without_clock_cells": len(register_pins - {f"{sink['instance']}/{sink['pin']}"
                                                              for sink in tree.sinks}),
    }
    return results


# ---------------- Table
def format_table(results, options, inputs):
    lines = [f"# Generated by scripts/clock_measure.py from {', '.join(inputs)}", ""]

    def title(text):
        lines.extend(["", text, "-" * len(text)])

    def mw(value):
        return f"{value:8.3f}"

    layout = results["layout"]
    lines.append(f"Clock cells {layout['clock_cells']}, clock nets {layout['clock_nets']}, sinks: "
                 + ", ".join(f"{count} {kind}" for kind, count in layout["sinks"].items()))
    lines.append("Activity windows: " + ", ".join(
                     f"{run} {layout['saif_duration_s'][run] * 1e6:.3f} us, root toggles "
                     + ", ".join(f"{root} {count}" for root, count in layout["saif_root_toggles"][run].items())
                     for run in RUNS))

    # 1
    title("1. Clock network power (mW)")
    lines.append("Own sessions price every run on the typical extraction (final.spef). The sign-off figures are")
    lines.append("its own power run on the virus activity with its own extraction, so the two differ.")
    lines.append("")
    header = (f"{'root':8} {'part':28} {'cells':>6} | {'workload':^26} | {'virus':^26} | {'sign-off virus':^26}")
    lines.append(header)
    lines.append(f"{'':8} {'':28} {'':>6} | " + " | ".join([f"{'int':>8} {'switch':>8} {'total':>8}"] * 3))
    def power_columns(items):
        return " | ".join(f"{mw(item['internal_mw'])} {mw(item['switching_mw'])} {mw(item['total_mw'])}"
                          for item in items)

    rows = results["power"]["by_category"]
    for root in results["layout"]["roots"]:
        part = [row for row in rows if row["root"] == root]
        for row in part:
            values = power_columns(row[key] for key in RUNS + ("signoff_virus",))
            lines.append(f"{row['root']:8} {row['category']:28} {row['cells']:>6} | {values}")
        sums = []
        for key in RUNS + ("signoff_virus",):
            sums.append({field: sum(row[key][field] for row in part)
                         for field in ("internal_mw", "switching_mw", "total_mw")})
        lines.append(f"{root:8} {'all':28} {sum(row['cells'] for row in part):>6} | {power_columns(sums)}")
    totals = results["power"]["totals"]
    values = power_columns((totals["workload"]["traced_cells"], totals["virus"]["traced_cells"],
                            totals["signoff_virus"]["traced_cells"]))
    lines.append(f"{'both':8} {'clock network':28} {layout['clock_cells']:>6} | {values}")
    lines.append("")
    lines.append("Totals of the clock group:")
    for run in RUNS:
        lines.append(f"  {run:9} own session {totals[run]['traced_cells']['total_mw']:8.3f}, its report_power clock group "
                     f"{totals[run]['report_power_clock_group']['total_mw']:8.3f}, power-ratio run "
                     f"{totals[run]['power_ratio_clock_group']['total_mw']:8.3f}")
    signoff = totals["signoff_virus"]
    lines.append(f"  sign-off  clock group of {signoff['clock_group_cells']} cells {signoff['clock_group']['total_mw']:8.3f}, "
                 f"figure clock_power_mw {signoff['clock_power_mw_figure']:8.3f}, "
                 f"{len(signoff['clock_group_not_traced'])} of its cells not traced, "
                 f"{len(signoff['traced_not_in_clock_group'])} traced cells not in it")
    lines.append("")
    lines.append("Wire capacitance of the clock nets (pF) in each extraction:")
    for label, item in results["wire_caps"].items():
        units = item["units"]
        lines.append(f"  {label:17} {item['total_pf']:8.3f} (" + ", ".join(
            f"{root} {value:.3f}" for root, value in item["by_root_pf"].items())
            + f"), C_UNIT {units['c_unit']}, R_UNIT {units['r_unit']}, {Path(item['spef']).name}")
    lines.append("")
    lines.append("By level from the root (level 1 is driven by the port):")
    lines.append(f"{'root':8} {'level':>5} {'cells':>6} {'gates':>6} {'pin pF':>8} {'wire pF':>8} | "
                 f"{'workload':>8} {'virus':>8} {'sign-off':>8}")
    for row in results["power"]["by_level"]:
        lines.append(f"{row['root']:8} {row['level']:>5} {row['cells']:>6} {row['gates']:>6} {row['pin_cap_pf']:8.3f} "
                     f"{row['wire_cap_pf']:8.3f} | {mw(row['workload']['total_mw'])} {mw(row['virus']['total_mw'])} "
                     f"{mw(row['signoff_virus']['total_mw'])}")
    lines.append("")
    flops = results["power"]["register_clock_pins"]
    lines.append(f"Registers' own clock pin internal power (sequential group), {flops['virus']['registers']} registers:")
    lines.append(f"{'':32} {'workload':>9} {'virus':>9}")
    for label, key in (("conditional groups", "conditional_groups_mw"),
                       ("unconditional group (duty 1)", "unconditional_group_mw"),
                       ("clock pins, total", "clock_pin_internal_mw")):
        lines.append(f"  {label:30} {flops['workload'][key]:9.3f} {flops['virus'][key]:9.3f}")
    lines.append(f"  {'registers, all power':30} {flops['workload']['registers_total']['total_mw']:9.3f} "
                 f"{flops['virus']['registers_total']['total_mw']:9.3f}   sign-off virus "
                 f"{flops['signoff_virus']['registers_total']['total_mw']:.3f} ({flops['signoff_virus']['registers']} registers)")
    lines.append(f"  {'report_power sequential group':30} "
                 f"{totals['workload']['report_power_sequential_group']['total_mw']:9.3f} "
                 f"{totals['virus']['report_power_sequential_group']['total_mw']:9.3f}")
    lines.append("The timer adds the unconditional internal_power group of a pin at duty 1 to the conditional groups,")
    lines.append("so both parts are listed.")

    # 2
    title("2. Pin and wire load of the clock nets (switching power, mW)")
    lines.append(f"P = C V^2 D / 2 with D the toggles per second of the net as priced, V = {layout['voltage_v']} V and")
    lines.append("C the Liberty pin capacitance the timer loads the net with (wire from final.spef).")
    lines.append("")
    lines.append(f"{'load':22} {'pins':>7} {'C pF':>9} | {'workload':>9} {'virus':>9}")
    labels = {"register": "register clock pins", "gate": "gate CLK pins", "macro": "macro clock pins",
              "other": "other sink pins", "tree inputs": "tree cell inputs", "wire": "wire"}
    for kind, label in labels.items():
        workload = results["sink_loads"]["workload"][kind]
        virus = results["sink_loads"]["virus"][kind]
        lines.append(f"{label:22} {workload['pins']:>7} {workload['cap_pf']:9.3f} | {workload['power_mw']:9.3f} "
                     f"{virus['power_mw']:9.3f}")
    sink_sum = {run: sum(results["sink_loads"][run][kind]["power_mw"] for kind in KINDS) for run in RUNS}
    lines.append(f"{'all sink pins':22} {'':>7} {'':>9} | {sink_sum['workload']:9.3f} {sink_sum['virus']:9.3f}")

    # 3
    title("3. Clock cells by level and master (area from the LEF SIZE)")
    for part, item in results["buffers"].items():
        lines.append(f"{part}: {item['count']} cells, {item['area_um2']:.1f} um2")
        lines.append("  by level:  " + ", ".join(f"L{level} {value['count']} ({value['area_um2']:.0f} um2)"
                                                 for level, value in item["by_level"].items()))
        lines.append("  by master: " + ", ".join(f"{master} {value['count']} ({value['area_um2']:.0f} um2)"
                                                 for master, value in item["by_master"].items()))

    # 4
    title("4. Sinks per leaf buffer")
    lines.append("A leaf drives at least one sink. Ahead of the gates the gates count as sinks.")
    for part, item in results["leaves"].items():
        lines.append(f"{part}: {item['leaves']} leaves, {item['sinks']} sinks, mean {item['mean']:.1f}, "
                     f"median {item['median']:g}, min {item['min']}, max {item['max']}, "
                     f"{item['leaves_also_driving_buffers']} also drive buffers")
        lines.append("  sinks: leaves  " + ", ".join(f"{count}: {leaves}" for count, leaves in item["histogram"].items()))

    unloaded = results["unloaded_clock_nets"]
    lines.append(f"Clock cells whose output net has no load: {len(unloaded)}, drawing "
                 + ", ".join(f"{sum(item[f'power_{run}_mw'] for item in unloaded):.3f} mW in the {run}" for run in RUNS)
                 + f", {sum(item['power_signoff_virus_mw'] for item in unloaded):.3f} mW in the sign-off virus run")
    for item in unloaded:
        lines.append(f"  {item['driver']:40} level {item['level']:>2}  {item['category']}")

    # 5
    title("5. Clock gates")
    lines.append("Open is the GCLK toggles over the root's toggles in the window. Power is the gate and the")
    lines.append("buffers behind it (mW); reg pins is the clock pin internal power of its registers.")
    for run in RUNS:
        opens = [row[f"open_{run}"] for row in results["gates"]]
        sinks = [row["sinks"] for row in results["gates"]]
        weighted = sum(value * count for value, count in zip(opens, sinks)) / max(1, sum(sinks))
        lines.append(f"Gates open in the {run}: {sum(value == 0.0 for value in opens)} never, "
                     f"{sum(0.0 < value < 0.1 for value in opens)} below 0.1, "
                     f"{sum(0.1 <= value < 0.9 for value in opens)} from 0.1 to 0.9, "
                     f"{sum(0.9 <= value < 1.0 for value in opens)} from 0.9 to 1, {sum(value >= 1.0 for value in opens)} always; "
                     f"mean {statistics.fmean(opens):.3f}, weighted by sinks {weighted:.3f}")
    lines.append("")
    lines.append(f"{'gate':58} {'lvl':>3} {'sinks':>5} {'bufs':>4} {'lvls':>4} {'span x':>7} {'span y':>7} "
                 f"{'dist':>6} {'open wl':>7} {'open vi':>7} {'P wl':>7} {'P vi':>7} {'P so vi':>7} "
                 f"{'reg wl':>7} {'reg vi':>7}")
    for row in sorted(results["gates"], key=lambda item: -item["sinks"]):
        name = row["gate"].removesuffix(".u_cell")
        spans = (f"{row['span_x_um']:7.1f} {row['span_y_um']:7.1f} {row['centroid_distance_um']:6.1f}"
                 if "span_x_um" in row else f"{'-':>7} {'-':>7} {'-':>6}")
        lines.append(f"{name:58} {row['level']:>3} {row['sinks']:>5} {row['buffers']:>4} {row['levels']:>4} {spans} "
                     f"{row['open_workload']:7.3f} {row['open_virus']:7.3f} {row['power_workload_mw']:7.3f} "
                     f"{row['power_virus_mw']:7.3f} {row['power_signoff_virus_mw']:7.3f} "
                     f"{row['register_clock_pins_workload_mw']:7.3f} {row['register_clock_pins_virus_mw']:7.3f}")

    # 6
    title("6. Insertion and skew at the register clock pins (ns, rising edge)")
    lines.append("Early and late are the derated arrivals of the constraints, midway is their mean.")
    for corner, item in results["insertion"].items():
        units = item["spef_units"]
        lines.append("")
        lines.append(f"{corner}: {Path(item['liberty']).name}, {Path(item['spef']).name} "
                     f"(C_UNIT {units['c_unit']}, R_UNIT {units['r_unit']})")
        lines.append(f"  {'clock':8} {'arrival':8} {'pins':>6} {'mean':>7} {'min':>7} {'max':>7} {'skew':>7}")
        for root, clock in item["clocks"].items():
            for edge in ("early", "midway", "late"):
                value = clock[edge]
                lines.append(f"  {root:8} {edge:8} {value['count']:>6} {value['mean']:7.3f} {value['min']:7.3f} "
                             f"{value['max']:7.3f} {value['skew']:7.3f}")
            gates = clock["gate_clock_pins"]
            if gates["count"]:
                lines.append(f"  {root:8} {'gates':8} {gates['count']:>6} {gates['mean']:7.3f} {gates['min']:7.3f} "
                             f"{gates['max']:7.3f} {gates['skew']:7.3f}   (CLK pins, midway)")
        lines.append("  Macro clock pins, midway arrival and advance on the registers' mean:")
        for root, clock in item["clocks"].items():
            by_macro = defaultdict(list)
            for macro in clock["macros"]:
                instance, pin = macro["pin"].rsplit("/", 1)
                by_macro[instance].append(f"{pin} {macro['midway']:6.3f} ({macro['advance']:+.3f})")
            for instance, pins in by_macro.items():
                lines.append(f"    {instance:46} " + "  ".join(pins))

    # 7
    title("7. Hold buffers")
    hold = results["hold"]
    lines.append(f"{hold['count']} cells, {hold['area_um2']:.1f} um2, " + ", ".join(
        f"{master} {value['count']}" for master, value in hold["by_master"].items()))
    lines.append(f"Power (mW): workload {hold['workload']['total_mw']:.3f}, virus {hold['virus']['total_mw']:.3f}, "
                 f"sign-off virus {hold['signoff_virus']['total_mw']:.3f}; "
                 f"{len(hold['in_clock_network'])} of them in the clock network")

    # Checks
    title("Checks")
    checks = results["checks"]
    for run, item in checks["activity"].items():
        lines.append(f"{run}: {item['nets']} clock nets found in the SAIF, priced at their SAIF rate within "
                     f"{item['worst_gap']:.2%} (activity origins " + ", ".join(
                         f"{origin} {count}" for origin, count in sorted(item["origins"].items())) + ")")
    lines.append(f"Switching power of the clock cells against C V^2 D / 2 of their nets: worst gap "
                 f"{checks['switching_against_half_c_v2_density_worst']:.3%}")
    lines.append(f"Listed pin capacitances against the net pin capacitance (ports' nets left out): worst gap "
                 f"{checks['pin_caps_against_net_pin_cap_worst']:.3%}")
    lines.append(f"Session wire capacitance against the typical extraction: gap "
                 f"{checks['session_wire_against_typical_spef']:.3%}")
    if layout["other_sinks"]:
        lines.append(f"Sinks that are neither registers nor macros: {', '.join(layout['other_sinks'][:10])}")
    return "\n".join(line.rstrip() for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock network figures of a routed layout")
    parser.add_argument("--build", type=Path, required=True, help="build folder of the layout")
    parser.add_argument("--sessions", type=Path, required=True,
                        help="folder with power_workload.txt, power_virus.txt, arrival_slow.txt, arrival_fast.txt")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF (BUILD/final.def)")
    parser.add_argument("--spef", type=Path, help="typical extraction (BUILD/final.spef)")
    parser.add_argument("--spef-max", type=Path, help="max RC extraction (BUILD/final_max.spef)")
    parser.add_argument("--spef-min", type=Path, help="min RC extraction (BUILD/final_min.spef)")
    parser.add_argument("--workload-saif", type=Path, help="BUILD/power/workload.saif")
    parser.add_argument("--virus-saif", type=Path, help="BUILD/power/virus.saif")
    parser.add_argument("--workload-groups", type=Path, help="BUILD/power/workload.power")
    parser.add_argument("--virus-groups", type=Path, help="BUILD/power/virus.power")
    parser.add_argument("--signoff", type=Path, help="sign-off folder (BUILD/signoff)")
    parser.add_argument("--signoff-spef", type=Path,
                        help="extraction of the sign-off power run (SIGNOFF/parasitics/typ_1p20V_25C.spef)")
    parser.add_argument("--scope", default="tfe_tb/dut")
    parser.add_argument("--voltage", type=float, default=1.2, help="supply of the typical corner (V)")
    parser.add_argument("--gate", default="sg13g2_*lgcp_*", help="master pattern of the clock gates")
    parser.add_argument("--macro-buffer", default="clk_macro_*", help="name pattern of the macro clock buffers")
    parser.add_argument("--delay", default="clk_cfg_delay_*", help="name pattern of the clock delay cells")
    parser.add_argument("--hold", default="hold*", help="name pattern of the hold buffers")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--json", type=Path, required=True)
    options = parser.parse_args()

    build = options.build
    defaults = {"def_file": build / "final.def", "spef": build / "final.spef", "spef_max": build / "final_max.spef",
                "spef_min": build / "final_min.spef", "workload_saif": build / "power" / "workload.saif",
                "virus_saif": build / "power" / "virus.saif", "workload_groups": build / "power" / "workload.power",
                "virus_groups": build / "power" / "virus.power", "signoff": build / "signoff"}
    for key, value in defaults.items():
        if getattr(options, key) is None:
            setattr(options, key, value)
    if options.signoff_spef is None:
        options.signoff_spef = options.signoff / "parasitics" / "typ_1p20V_25C.spef"

    started = time.monotonic()
    try:
        results = measure(options)
    except Unusable as problem:
        print(f"CLOCK MEASURE FAIL: {problem}")
        return 1
    inputs = [str(options.def_file), str(options.spef), str(options.spef_max), str(options.spef_min),
              str(options.workload_saif), str(options.virus_saif), str(options.signoff), str(options.signoff_spef),
              str(options.sessions), " ".join(str(path) for path in options.lef)]
    options.table.parent.mkdir(parents=True, exist_ok=True)
    options.json.parent.mkdir(parents=True, exist_ok=True)
    options.table.write_text(format_table(results, options, inputs))
    results["inputs"] = inputs
    options.json.write_text(json.dumps(results, indent=1) + "\n")
    print(f"CLOCK MEASURE table {options.table}, figures {options.json}, {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
