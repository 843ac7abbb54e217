# ------------------------------------------------------------------
# own_rules.py   The project's KLayout rule decks on a final GDS
# ------------------------------------------------------------------
#
# check: runs a deck of rules/ as the sign-off command runs its own decks
# (klayout -b -r DECK -rd input=GDS -rd top_cell=TOP -rd report=LYRDB)
# and allows no marker. Each rule named with --rule must be a category of
# the report, so that a deck which never reaches a rule fails. The check
# fails on a missing or unreadable report, a marker that can't be read
# and any exit of KLayout but 0.
#
# widen: writes a copy of a GDS with one more box on a layer of the top
# cell, as the bad input of a check's fault.

import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

SHOWN = 10
POINT = r"(-?[0-9.]+),(-?[0-9.]+)"


class Unusable(Exception):
    pass


def marker_centre(text):
    """The centre of the box around a marker's points, in um."""
    points = [(float(x), float(y)) for x, y in re.findall(POINT, text)]
    if not points or not re.match(r"^(edge-pair|polygon|box|edge|text): ", text):
        raise Unusable(f"a marker that can't be read: {text[:80]}")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    """The markers of a KLayout results database as [(rule, description, (x, y))], and its rules."""
    if not path.is_file():
        raise Unusable(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise Unusable(f"{path} can't be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Unusable(f"{path} has no categories or no items")
    described = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "").strip("'")
        described[name] = " ".join(category.findtext("description", "").split())
    found = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if rule not in described or not values:
            raise Unusable(f"{path} holds an item without a known rule or a shape")
        found.append((rule, described[rule], marker_centre(values[0])))
    return found, set(described)


def check(arguments):
    deck = Path(arguments.deck).resolve()
    gds = Path(arguments.gds).resolve()
    for path in (deck, gds):
        if not path.is_file():
            raise Unusable(f"no file {path}")
    report = Path(arguments.report).resolve()
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    log = report.with_suffix(".log")
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"top_cell={arguments.top}",
               "-rd", f"report={report}"]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Unusable(f"klayout ended with {result.returncode} on {deck.name}; see {log}")
    found, categories = read_report(report)
    missing = [rule for rule in arguments.rule if rule not in categories]
    if missing:
        raise Unusable(f"{report} has no category {', '.join(missing)}")
    name = f"{gds.name}, deck {deck.stem}, rules {', '.join(sorted(categories))}"
    if not found:
        print(f"OWN RULES PASS: {name}, 0 markers")
        return 0
    counts = {}
    for rule, _, _ in found:
        counts[rule] = counts.get(rule, 0) + 1
    print(f"OWN RULES FAIL: {name}, {len(found)} marker{'s' if len(found) != 1 else ''}: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())))
    for rule, description, (x, y) in found[:SHOWN]:
        print(f"  {rule} at ({x:.2f}, {y:.2f}): {description}")
    if len(found) > SHOWN:
        print(f"  and {len(found) - SHOWN} more in {report}")
    return 1


def widen(arguments):
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise Unusable(f"no cell {arguments.top} in {arguments.gds}")
    number, datatype = (int(part) for part in arguments.layer.split("/"))
    x0, y0, x1, y1 = arguments.box
    top.shapes(layout.layer(number, datatype)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(arguments.out)
    print(f"{arguments.out}: {arguments.gds} with a box on {arguments.layer} from ({x0}, {y0}) to ({x1}, {y1})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--gds", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--deck", required=True)
    run.add_argument("--report", required=True)
    run.add_argument("--rule", action="append", required=True)
    draw = commands.add_parser("widen")
    draw.add_argument("--gds", required=True)
    draw.add_argument("--top", required=True)
    draw.add_argument("--layer", required=True)
    draw.add_argument("--box", nargs=4, type=float, required=True)
    draw.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else widen(arguments)
    except Unusable as error:
        print(f"OWN RULES FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
