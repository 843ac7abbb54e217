# ------------------------------------------------------------------
# compare_lef.py   Footprint of two abstract views of the block
# ------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

SHOWN = 5

# Statements that are read and not compared
HEADER_WORDS  = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
UNIT_WORDS    = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
OBS_WORDS     = {"LAYER", "RECT", "POLYGON", "WIDTH", "VIA"}
ANTENNA_WORDS = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                 "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
                 "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class Unusable(Exception):
    pass


# ---------------- Reader
class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for word in line.split("#", 1)[0].split():
                if word.endswith(";") and word != ";":
                    self.words += [(number, word[:-1]), (number, ";")]
                else:
                    self.words.append((number, word))
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.words[min(self.position, len(self.words) - 1)][0] if self.words else 0
        raise Unusable(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.words):
            self.fail("file ends inside a statement")
        line, word = self.words[self.position]
        self.position += 1
        return line, word

    def done(self):
        return self.position >= len(self.words)

    # Words up to the closing semicolon
    def statement(self):
        words = []
        while True:
            _, word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        line, word = self.next()
        if word != name:
            self.fail(f"END {word} closes {name}", line)


def numbers(reader, words, count=None):
    try:
        values = tuple(Decimal(word) for word in words)
    except InvalidOperation:
        values = (Decimal("NaN"),)
    if not all(value.is_finite() for value in values):
        reader.fail(f"'{' '.join(words)}' is not a list of numbers")
    if count is not None and len(values) != count:
        reader.fail(f"{count} numbers expected, got '{' '.join(words)}'")
    return values


# ---------------- Pins
def read_port(reader):
    port_class = ""
    layer = None
    shapes = []
    while True:
        line, word = reader.next()
        if word == "END":
            return port_class, tuple(sorted(shapes))
        words = reader.statement()
        if word == "CLASS" and len(words) == 1:
            port_class = words[0]
        elif word == "LAYER" and words:
            layer = " ".join(words)
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{word} before any LAYER", line)
            mask = ""
            if words[:1] == ["MASK"] and len(words) > 1:
                mask, words = f"MASK {words[1]}", words[2:]
            points = numbers(reader, words, 4 if word == "RECT" else None)
            if word == "POLYGON" and (len(points) < 6 or len(points) % 2):
                reader.fail("POLYGON needs three or more points", line)
            shapes.append((layer, word, mask, points))
        else:
            reader.fail(f"unparsed port statement '{word} {' '.join(words)}'", line)


def read_pin(reader, name):
    pin = {"DIRECTION": "", "USE": "", "SHAPE": "", "ports": []}
    while True:
        line, word = reader.next()
        if word == "END":
            reader.end(name)
            pin["ports"] = sorted(pin["ports"])
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(reader))
            continue
        words = reader.statement()
        if word in ("DIRECTION", "USE", "SHAPE") and words:
            pin[word] = " ".join(words)
        elif word not in ANTENNA_WORDS:
            reader.fail(f"unparsed pin statement '{word} {' '.join(words)}'", line)


def skip_obs(reader):
    count = 0
    while True:
        line, word = reader.next()
        if word == "END":
            return count
        words = reader.statement()
        if word not in OBS_WORDS:
            reader.fail(f"unparsed OBS statement '{word} {' '.join(words)}'", line)
        count += word in ("RECT", "POLYGON")


# ---------------- Macro and file
def read_macro(reader, name):
    macro = {"name": name, "CLASS": "", "FOREIGN": "", "ORIGIN": (Decimal(0), Decimal(0)), "SIZE": None,
             "SYMMETRY": "", "SITE": [], "pins": {}, "order": [], "obs": 0}
    while True:
        line, word = reader.next()
        if word == "END":
            reader.end(name)
            macro["SITE"] = sorted(macro["SITE"])
            return macro
        if word == "PIN":
            _, pin = reader.next()
            if pin in macro["pins"]:
                reader.fail(f"pin {pin} is defined twice", line)
            macro["pins"][pin] = read_pin(reader, pin)
            macro["order"].append(pin)
            continue
        if word == "OBS":
            macro["obs"] += skip_obs(reader)
            continue
        words = reader.statement()
        if word == "CLASS" and words:
            macro[word] = " ".join(words)
        elif word == "FOREIGN" and words:
            offset = numbers(reader, words[1:3], 2) if len(words) > 1 else ()
            macro[word] = (words[0], *offset, *words[3:])
        elif word == "SYMMETRY" and words:
            macro[word] = " ".join(sorted(words))
        elif word == "SITE" and words:
            macro["SITE"].append(" ".join(words))
        elif word == "ORIGIN":
            macro[word] = numbers(reader, words, 2)
        elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
            width, height = numbers(reader, [words[0], words[2]])
            macro[word] = (width, "BY", height)
        else:
            reader.fail(f"unparsed macro statement '{word} {' '.join(words)}'", line)


def read_lef(path):
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    reader = Reader(path)
    units = None
    macros = []
    ended = False
    while not reader.done():
        line, word = reader.next()
        if ended:
            reader.fail(f"'{word}' after END LIBRARY", line)
        if word == "MACRO":
            _, name = reader.next()
            macros.append(read_macro(reader, name))
        elif word == "UNITS":
            while True:
                line, word = reader.next()
                if word == "END":
                    reader.end("UNITS")
                    break
                words = reader.statement()
                if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    units = numbers(reader, words[1:], 1)[0]
                elif word not in UNIT_WORDS:
                    reader.fail(f"unparsed UNITS statement '{word} {' '.join(words)}'", line)
        elif word == "END":
            reader.end("LIBRARY")
            ended = True
        elif word in HEADER_WORDS:
            reader.statement()
        else:
            reader.fail(f"unparsed statement '{word}'", line)

    if not ended:
        raise Unusable(f"{path} has no END LIBRARY")
    if len(macros) != 1:
        raise Unusable(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    macro["units"] = units
    if macro["SIZE"] is None:
        raise Unusable(f"{path} gives no SIZE for {macro['name']}")
    for use in ("POWER", "GROUND"):
        supplies = [pin for pin, item in macro["pins"].items() if item["USE"] == use]
        if not supplies:
            raise Unusable(f"{path} has no pin of USE {use}")
        for pin in supplies:
            if not shapes_of(macro["pins"][pin]):
                raise Unusable(f"{path} has supply pin {pin} without shapes")
    return macro


# ---------------- Comparison
MACRO_KEYS = {"name": "MACRO", "units": "DATABASE MICRONS", "CLASS": "CLASS", "FOREIGN": "FOREIGN",
              "ORIGIN": "ORIGIN", "SIZE": "SIZE", "SYMMETRY": "SYMMETRY", "SITE": "SITE"}


def shapes_of(pin):
    return [shape for _, shapes in pin["ports"] for shape in shapes]


def text(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    if isinstance(value, (tuple, list)):
        return " ".join(text(item) for item in value) or "none"
    if value is None:
        return "none"
    return value or "none"


def shape_text(shape):
    layer, kind, mask, points = shape
    return f"{layer} {kind} {mask + ' ' if mask else ''}{text(points)}"


def compare_pin(name, first, second):
    differences = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if first[key] != second[key]:
            differences.append(f"pin {name} {key} {text(first[key])} -> {text(second[key])}")
    old = Counter(shapes_of(first))
    new = Counter(shapes_of(second))
    for shape in sorted((old - new).elements()):
        differences.append(f"pin {name} shape {shape_text(shape)} only in the first")
    for shape in sorted((new - old).elements()):
        differences.append(f"pin {name} shape {shape_text(shape)} only in the second")
    if old == new and first["ports"] != second["ports"]:
        differences.append(f"pin {name} groups its shapes into other PORTs")
    return differences


def compare(first, second):
    header = [f"{label} {text(first[key])} -> {text(second[key])}"
              for key, label in MACRO_KEYS.items() if first[key] != second[key]]

    differences = []
    pins = first["pins"]
    others = second["pins"]
    removed = [pin for pin in first["order"] if pin not in others]
    added = [pin for pin in second["order"] if pin not in pins]
    changed = []
    for pin in first["order"]:
        if pin in others:
            found = compare_pin(pin, pins[pin], others[pin])
            if found:
                changed.append(pin)
                differences += found
    differences += [f"pin {pin} removed" for pin in removed]
    differences += [f"pin {pin} added" for pin in added]
    return header, differences, removed, added, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    options = parser.parse_args()

    try:
        first = read_lef(options.first)
        second = read_lef(options.second)
    except (Unusable, OSError, UnicodeDecodeError) as problem:
        print(f"LEF FOOTPRINT FAIL: {problem}")
        return 1

    header, differences, removed, added, changed = compare(first, second)
    differences = header + differences
    reordered = not (removed or added) and first["order"] != second["order"]
    pins = len(first["pins"])
    shapes = sum(len(shapes_of(pin)) for pin in first["pins"].values())
    supply = {pin: len(shapes_of(item)) for pin, item in first["pins"].items()
              if item["USE"] in ("POWER", "GROUND")}
    obs = f"OBS not compared ({first['obs']} and {second['obs']} shapes)"

    if differences:
        for difference in differences[:SHOWN]:
            print(f"  {difference}")
        if len(differences) > SHOWN:
            print(f"  and {len(differences) - SHOWN} more")
        order = ", pin order also differs" if reordered else ""
        names = ", ".join(changed[:SHOWN]) + (" ..." if len(changed) > SHOWN else "")
        print(f"LEF FOOTPRINT FAIL: macro differences {len(header)}, pins changed {len(changed)}"
              f"{f' ({names})' if changed else ''}, removed {len(removed)}, added {len(added)}{order}, {obs}")
        return 1

    supplies = ", ".join(f"{pin} {count}" for pin, count in supply.items())
    order = ", pin order differs" if reordered else ""
    print(f"LEF FOOTPRINT PASS: {pins} pins, {shapes} shapes (supply {supplies}), "
          f"CLASS {first['CLASS']}, SIZE {text(first['SIZE'])}{order}, {obs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
