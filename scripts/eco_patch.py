#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_patch.py   Functional patch of one module's registers
# ----------------------------------------------------------------

import argparse
import hashlib
import random
import pathlib
import re
import sys

sys.setrecursionlimit(100000)


# ---------------- Liberty pin directions
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                FUNCTIONS.setdefault(cell, {})[pin] = match.group(1)
    return directions


# Cell functions of Liberty, for the random simulation of cones
FUNCTIONS = {}


# ---------------- Netlist
# Flat netlists as synthesis and the layout write them: one module, wires,
# and cell instances with named pin connections.
def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, directions):
    text = pathlib.Path(path).read_text()
    body = text[text.index("module"):]
    header, rest = body.split(";", 1)
    ports = {}
    instances = {}
    for statement in rest.split(";"):
        words = statement.strip()
        if not words or words.startswith("endmodule"):
            continue
        keyword = words.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", words, re.S)
            names = [identifier(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if keyword in ("wire", "assign"):
            if keyword == "assign":
                sys.exit(f"eco patch: {path} has an assign, which this reader does not take: {words[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
        if not match:
            sys.exit(f"eco patch: unreadable statement in {path}: {words[:120]}")
        cell = match.group(1)
        name = identifier(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)", match.group(3)):
            net = identifier(net) if net.strip() else None
            if net and re.fullmatch(r"\d+'[bh][01xz]+", net):
                sys.exit(f"eco patch: constant {net} on {name}/{pin} in {path}")
            pins[pin] = net
        if cell not in directions:
            sys.exit(f"eco patch: no Liberty view of cell {cell} ({name}) in {path}")
        instances[name] = (cell, pins)

    drivers = {}
    sinks = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
        else:
            sinks.setdefault(name, []).append(("port", name, None))
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"eco patch: cell {cell} has no pin {pin} ({name})")
            if direction == "output":
                if net in drivers:
                    sys.exit(f"eco patch: net {net} has two drivers in {path}")
                drivers[net] = ("cell", name, pin)
            else:
                sinks.setdefault(net, []).append(("cell", name, pin))
    return {"ports": ports, "instances": instances, "drivers": drivers, "sinks": sinks}


def is_register(cell):
    return re.match(r"sg13g2_s?dfrbp", cell) is not None


def register_name(name):
    return name.split("$", 1)[0]


def registers(netlist):
    found = {}
    for name, (cell, pins) in netlist["instances"].items():
        if is_register(cell):
            base = register_name(name)
            if base in found:
                sys.exit(f"eco patch: two registers named {base}")
            found[base] = name
    return found


# ---------------- Structural signatures
# A net's signature is the cell and input signatures of its driver, down
# to registers, ports, macros and the clock gate, which are named.
def boundary(netlist, kind, name, pin):
    if kind == "port":
        return ("port", name)
    cell = netlist["instances"][name][0]
    if is_register(cell):
        return ("register", register_name(name), pin)
    if not cell.startswith("sg13g2_") or "lgcp" in cell:
        return ("macro", name, pin)
    return None


def signature(netlist, net, memory):
    if net is None:
        return "open"
    if net in memory:
        return memory[net]
    driver = netlist["drivers"].get(net)
    if driver is None:
        result = ("undriven",)
    else:
        kind, name, pin = driver
        result = boundary(netlist, kind, name, pin)
        if result is None:
            cell, pins = netlist["instances"][name]
            inputs = tuple((input_pin, signature(netlist, pins[input_pin], memory))
                           for input_pin in sorted(pins) if input_pin != pin)
            result = (cell, pin, inputs)
    digest = hashlib.sha1(repr(result).encode()).hexdigest()
    memory[net] = digest
    return digest


def register_signature(netlist, name, memory):
    cell, pins = netlist["instances"][name]
    return tuple((pin, signature(netlist, pins.get(pin), memory)) for pin in ("D", "CLK", "RESET_B"))


# ---------------- Cones
# The gates from a register's data input back to registers, ports, macros
# and the clock gate.
def cone(netlist, nets, stop):
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist["drivers"].get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[1]
        cell, pins = netlist["instances"][name]
        if boundary(netlist, "cell", name, driver[2]) is not None or name in stop:
            continue
        gates.add(name)
        for pin, input_net in pins.items():
            if pin != driver[2]:
                stack.append(input_net)
    return gates


# ---------------- Random simulation of cones
# Each register's data input is evaluated on the same random values of
# the named signals at the cone's edge in both syntheses. Equal results
# on every pattern mark a cone whose function did not change; the
# equivalence checks of sign-off then prove the whole netlist.
PATTERN_BITS = 1024


def edge_name(netlist, net):
    driver = netlist["drivers"].get(net)
    if driver is None:
        return "undriven"
    kind, name, pin = driver
    if kind == "port":
        return "port " + name
    cell = netlist["instances"][name][0]
    if is_register(cell):
        return f"register {register_name(name)} {pin}"
    if not cell.startswith("sg13g2_") or "lgcp" in cell:
        return f"macro {name} {pin}"
    return None


def cell_function(cell, pin):
    text = FUNCTIONS.get(cell, {}).get(pin)
    if text is None:
        sys.exit(f"eco patch: no Liberty function for {cell}/{pin}")
    return compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), f"{cell}/{pin}", "eval")


def simulate(netlist, net, values, memory, mask):
    if net in memory:
        return memory[net]
    edge = edge_name(netlist, net)
    if edge is not None:
        if edge not in values:
            values[edge] = random.getrandbits(PATTERN_BITS)
        result = values[edge]
    else:
        kind, name, pin = netlist["drivers"][net]
        cell, pins = netlist["instances"][name]
        inputs = {input_pin: simulate(netlist, input_net, values, memory, mask)
                  for input_pin, input_net in pins.items() if input_pin != pin and input_net is not None}
        if "tielo" in cell or (pin == "L_LO"):
            result = 0
        elif "tiehi" in cell or (pin == "L_HI"):
            result = mask
        else:
            result = eval(cell_function(cell, pin), {}, inputs) & mask
    memory[net] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesis netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--scope", required=True, help="register name prefix of the changed module")
    parser.add_argument("--prefix", required=True, help="name prefix of the new gates and nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty)
    before = read_netlist(arguments.before, directions)
    after = read_netlist(arguments.after, directions)
    layout = read_netlist(arguments.layout, directions)
    before_registers = registers(before)
    after_registers = registers(after)
    layout_registers = registers(layout)
    scope = arguments.scope

    # Registers of the module that change
    before_memory = {}
    after_memory = {}
    changed = []
    added = []
    removed = []
    random.seed(1)
    values = {}
    mask = (1 << PATTERN_BITS) - 1
    before_values = {}
    after_values = {}
    for base, name in sorted(after_registers.items()):
        if not base.startswith(scope):
            continue
        if base not in before_registers:
            added.append(base)
            continue
        if register_signature(after, name, after_memory) == \
                register_signature(before, before_registers[base], before_memory):
            continue
        same = True
        for pin in ("D", "CLK", "RESET_B"):
            old_net = before["instances"][before_registers[base]][1].get(pin)
            new_net = after["instances"][name][1].get(pin)
            if pin == "D":
                same = same and simulate(before, old_net, values, before_values, mask) == \
                    simulate(after, new_net, values, after_values, mask)
            else:
                same = same and signature(before, old_net, before_memory) == signature(after, new_net, after_memory)
        if not same:
            changed.append(base)
    for base in sorted(before_registers):
        if base.startswith(scope) and base not in after_registers:
            removed.append(base)
    for base in changed + removed:
        if base not in layout_registers:
            sys.exit(f"eco patch: register {base} is not in the layout")

    # Outside the module every register must keep its signature
    outside = 0
    for base, name in after_registers.items():
        if base.startswith(scope):
            continue
        if base not in before_registers:
            sys.exit(f"eco patch: register {base} outside {scope} is new")
        if register_signature(after, name, after_memory) != \
                register_signature(before, before_registers[base], before_memory):
            outside += 1

    # Old gates: the cones of changed and removed registers, less every gate
    # that also serves logic that stays
    rewired = {layout_registers[base] for base in changed}
    dropped = {layout_registers[base] for base in removed}
    start = []
    for name in rewired | dropped:
        start.append(layout["instances"][name][1].get("D"))
    old_gates = cone(layout, start, set())
    while True:
        kept = set()
        for name in old_gates:
            cell, pins = layout["instances"][name]
            for pin, net in pins.items():
                if directions[cell].get(pin) != "output" or net is None:
                    continue
                for kind, sink, sink_pin in layout["sinks"].get(net, []):
                    if kind == "port":
                        kept.add(name)
                    elif sink in old_gates or (sink in dropped and sink_pin != "SCD"):
                        continue
                    elif sink in rewired and sink_pin == "D":
                        continue
                    else:
                        kept.add(name)
        if not kept:
            break
        old_gates -= kept

    # The removed registers' outputs may feed only removed gates, and the
    # scan path, which the layout stage closes
    for name in dropped:
        net = layout["instances"][name][1].get("Q")
        for kind, sink, sink_pin in layout["sinks"].get(net, []):
            if kind == "cell" and (sink in old_gates or sink in dropped or sink_pin == "SCD"
                                   or (sink in rewired and sink_pin == "D")):
                continue
            if kind == "cell" and layout["instances"][sink][0].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                continue
            sys.exit(f"eco patch: removed register {name} also drives {sink}/{sink_pin}")

    # New gates: the cones of changed and added registers in the patched
    # synthesis
    targets = changed + added
    new_start = [after["instances"][after_registers[base]][1].get("D") for base in targets]
    new_gates = cone(after, new_start, set())

    # Where each input of the new gates comes from: a new net, or the
    # output of a register, port or cell of the layout
    prefix = arguments.prefix

    def source_of(net):
        driver = after["drivers"].get(net)
        if driver is None:
            sys.exit(f"eco patch: net {net} is undriven in the patched synthesis")
        kind, source, source_pin = driver
        if kind == "port":
            return ["port", source, ""]
        if source in new_gates:
            return ["net", prefix + net, ""]
        if is_register(after["instances"][source][0]):
            base = register_name(source)
            if base in added:
                return ["new_register", after_registers[base], source_pin]
            if base not in layout_registers:
                sys.exit(f"eco patch: register {base} is not in the layout")
            return ["register", layout_registers[base], source_pin]
        if source not in layout["instances"]:
            sys.exit(f"eco patch: {source} is not in the layout")
        return ["instance", source, source_pin]

    gates = []
    cells = {}
    for name in sorted(new_gates):
        cell, pins = after["instances"][name]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if directions[cell][pin] == "output":
                connections.append([pin, ["net", prefix + net, ""]])
            else:
                connections.append([pin, source_of(net)])
        gates.append([prefix + name, cell, connections])
        cells[cell] = cells.get(cell, 0) + 1

    def data_source(base):
        return source_of(after["instances"][after_registers[base]][1].get("D"))

    # Clock and reset domain of a register: the signatures of its clock and
    # reset nets, which end at named cells
    memories = {id(before): before_memory, id(after): after_memory}

    def domain(netlist, name):
        pins = netlist["instances"][name][1]
        return ",".join(signature(netlist, pins.get(pin), memories[id(netlist)])[:12] for pin in ("CLK", "RESET_B"))

    # An added register is placed near a kept register of its own vector,
    # else near a removed register of the same bit
    def anchor(base):
        match = re.fullmatch(r"(.*)\[(\d+)\]", base)
        if not match:
            return fanout_anchor(base)
        stem, index = match.group(1), int(match.group(2))
        kept = []
        for other in layout_registers:
            if other in removed or not other.startswith(stem + "["):
                continue
            digits = other[len(stem) + 1:-1]
            if digits.isdigit():
                kept.append((abs(int(digits) - index), other))
        if kept:
            return layout_registers[min(kept)[1]]
        same_bit = sorted(other for other in removed if other.endswith(f"[{index}]"))
        if same_bit:
            return layout_registers[same_bit[0]]
        return fanout_anchor(base)

    # Else near the first kept register of the module that it feeds
    def fanout_anchor(base):
        nets = [after["instances"][after_registers[base]][1].get("Q")]
        seen = set()
        while nets:
            net = nets.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for kind, sink, sink_pin in sorted(after["sinks"].get(net, [])):
                if kind != "cell":
                    continue
                cell, pins = after["instances"][sink]
                if is_register(cell):
                    other = register_name(sink)
                    if other.startswith(scope) and other in layout_registers and other not in removed:
                        return layout_registers[other]
                else:
                    nets.extend(net for pin, net in pins.items() if directions[cell].get(pin) == "output")
        sys.exit(f"eco patch: no kept register of {scope}* near {base}")

    def tcl(item):
        if isinstance(item, (list, tuple)):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        return "{" + str(item) + "}"

    lines = [
        f"# Generated by scripts/eco_patch.py from {arguments.before}, {arguments.after} and {arguments.layout}",
        "set patch_removed_gates " + tcl(sorted(old_gates)),
        "set patch_removed_registers " + tcl(
            [[layout_registers[base], domain(before, before_registers[base])] for base in removed]),
        "set patch_rewired_registers " + tcl(
            [[layout_registers[base], data_source(base)] for base in changed]),
        "set patch_added_registers " + tcl(
            [[after_registers[base], after["instances"][after_registers[base]][0], data_source(base),
              domain(after, after_registers[base]), anchor(base)] for base in added]),
        "set patch_gates " + tcl(gates),
    ]
    pathlib.Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    summary = [
        f"Patch of {scope}* from {arguments.before} to {arguments.after} on {arguments.layout}",
        f"registers: {len(changed)} rewired, {len(added)} added, {len(removed)} removed",
        f"gates: {len(old_gates)} removed from the layout, {len(gates)} added from the patched synthesis",
        f"registers outside {scope}* whose cone differs between the two syntheses: {outside} (kept as laid out)",
        "rewired: " + " ".join(changed),
        "added: " + " ".join(added),
        "removed: " + " ".join(removed),
        "added cells: " + " ".join(f"{cell} {count}" for cell, count in sorted(cells.items())),
    ]
    pathlib.Path(arguments.report).write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


if __name__ == "__main__":
    main()
