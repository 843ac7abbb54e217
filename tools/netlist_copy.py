# ------------------------------------------------------------------
# netlist_copy.py   Netlist copy for the equivalence check
# ------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+\s|[^;\\]+|\\|;")


def statements(text):
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";":
            yield "".join(statement)
            statement = []
    if statement:
        yield "".join(statement)


def name_of(word):
    return word.strip().lstrip("\\")


def drop_ports(header, ports):
    head, _, rest = header.partition("(")
    names, _, tail = rest.rpartition(")")
    kept = [name for name in names.split(",") if name_of(name) not in ports]
    return head + "(" + ",".join(kept) + ")" + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--drop-cells", nargs="*", default=[])
    arguments = parser.parse_args()

    ports = set(arguments.remove_port)
    with open(arguments.netlist) as source:
        text = source.read()

    # Declared wires, so that a removed port is not declared twice
    wires = set()
    for statement in statements(text):
        words = statement.split()
        if words and words[0] == "wire":
            wires.add(name_of(words[-1].rstrip(";")))

    removed_ports = set()
    dropped = {}
    kept = []
    for statement in statements(text):
        words = statement.split()
        if not words:
            kept.append(statement)
            continue
        keyword = words[0]
        name = name_of(words[-1].rstrip(";")) if len(words) > 1 else ""

        # Ports of the check that the reference lacks
        if keyword == "module":
            statement = drop_ports(statement, ports)
        elif keyword == "output" and name in ports:
            removed_ports.add(name)
            if name in wires:
                continue
            statement = statement.replace("output", "wire", 1)

        # Cells without function
        elif any(fnmatch.fnmatchcase(keyword, pattern) for pattern in arguments.drop_cells):
            dropped[keyword] = dropped.get(keyword, 0) + 1
            continue
        kept.append(statement)

    missing = ports - removed_ports
    if missing:
        sys.exit("netlist_copy: no output " + " ".join(sorted(missing)) + " in " + arguments.netlist)

    with open(arguments.copy, "w") as copy:
        copy.write("".join(kept))

    for port in sorted(removed_ports):
        print(f"port removed   {port}")
    for cell, count in sorted(dropped.items()):
        print(f"cells dropped  {cell} {count}")


if __name__ == "__main__":
    main()
