#!/usr/bin/env python3
# ----------------------------------------------------------------
# coverage.py   Line and branch coverage of the RTL from Verilator data
# ----------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Arms of an if, an else if, a case item and a ?: in Verilator's points
BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(text):
    print(f"coverage: FAIL, {text}")
    sys.exit(1)


def rtl_path(path):
    relative = os.path.relpath(os.path.join(ROOT, path), ROOT)
    if relative.startswith("rtl" + os.sep) and relative.endswith(".sv") and os.sep not in relative[4:]:
        return relative
    return None


def span_lines(span):
    lines = []
    for part in span.split(","):
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


# ---------------- Points of the RTL, instances merged
def read_points(data_file):
    if not os.path.isfile(data_file):
        fail(f"no coverage data at {data_file}")
    points = collections.defaultdict(int)
    parsed = 0
    with open(data_file, encoding="latin-1") as stream:
        for number, text in enumerate(stream, 1):
            text = text.rstrip("\n")
            if not text.startswith("C "):
                continue
            match = POINT.match(text)
            if not match:
                fail(f"{data_file}:{number} cannot be read")
            fields = {}
            for item in match.group(1).split("\x01")[1:]:
                key, _, value = item.partition("\x02")
                fields[key] = value
            if not {"f", "l", "t", "o"} <= fields.keys():
                fail(f"{data_file}:{number} lacks a file, line, type or kind")
            parsed += 1
            if fields["t"] not in ("line", "branch"):
                continue
            path = rtl_path(fields["f"])
            if path is None:
                continue
            key = (path, int(fields["l"]), fields.get("n", ""), fields["o"], fields.get("S", ""))
            points[key] += int(match.group(2))
    if parsed == 0:
        fail(f"{data_file} holds no coverage points")
    if not points:
        fail(f"{data_file} holds no line or branch points of rtl/*.sv")
    return points


# ---------------- Figures of each file
def measure(points):
    files = collections.defaultdict(lambda: {"lines": {}, "branches": []})
    for (path, line, column, kind, span), count in points.items():
        entry = files[path]
        if span:
            for number in span_lines(span):
                entry["lines"][number] = entry["lines"].get(number, 0) + count
        if kind in BRANCH_KINDS:
            entry["branches"].append((line, column, kind, count))
    return files


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of rtl/*.sv")
    parser.add_argument("data", help="merged coverage data of verilator_coverage")
    parser.add_argument("--min", type=float, default=90.0, help="least line and branch coverage in percent")
    parser.add_argument("--uncovered", help="file to list the lines and branches not reached")
    args = parser.parse_args()

    files = measure(read_points(args.data))

    # Table of files, worst first
    rows = []
    line_hit = line_total = branch_hit = branch_total = 0
    for path, entry in files.items():
        lines_hit = sum(1 for count in entry["lines"].values() if count > 0)
        branches_hit = sum(1 for branch in entry["branches"] if branch[3] > 0)
        rows.append((path, lines_hit, len(entry["lines"]), branches_hit, len(entry["branches"])))
        line_hit += lines_hit
        line_total += len(entry["lines"])
        branch_hit += branches_hit
        branch_total += len(entry["branches"])
    rows.sort(key=lambda row: min(percent(row[1], row[2]), percent(row[3], row[4])))

    print(f"{'file':32s} {'lines':>14s} {'branches':>14s}")
    for path, lines_hit, lines, branches_hit, branches in rows:
        print(f"{path:32s} {lines_hit:5d}/{lines:<5d} {percent(lines_hit, lines):5.1f}% "
              f"{branches_hit:5d}/{branches:<5d} {percent(branches_hit, branches):5.1f}%")
    line_figure = percent(line_hit, line_total)
    branch_figure = percent(branch_hit, branch_total)
    print(f"{'all of rtl/*.sv':32s} {line_hit:5d}/{line_total:<5d} {line_figure:5.1f}% "
          f"{branch_hit:5d}/{branch_total:<5d} {branch_figure:5.1f}%")

    # What was not reached, with the source text
    if args.uncovered:
        with open(args.uncovered, "w") as out:
            for path in sorted(files):
                with open(os.path.join(ROOT, path)) as source:
                    text = source.read().split("\n")
                for number in sorted(files[path]["lines"]):
                    if files[path]["lines"][number] == 0:
                        out.write(f"{path}:{number}: line      {text[number - 1].strip()}\n")
                for line, column, kind, count in sorted(files[path]["branches"]):
                    if count == 0:
                        out.write(f"{path}:{line}:{column}: {kind:9s} {text[line - 1].strip()}\n")

    if line_total == 0 or branch_total == 0:
        fail("no lines or no branches were counted")
    if line_figure < args.min or branch_figure < args.min:
        fail(f"lines {line_figure:.1f}% and branches {branch_figure:.1f}%, at least {args.min:.0f}% each")
    print(f"coverage: PASS, lines {line_figure:.1f}% and branches {branch_figure:.1f}%")


if __name__ == "__main__":
    main()
