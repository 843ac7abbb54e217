#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py   Chain lengths and a cut chain from the scan report
# ----------------------------------------------------------------

import argparse
import pathlib
import re
import sys


def read_report(path):
    report = pathlib.Path(path)
    if not report.is_file():
        sys.exit(f"scan chains: no report {report}")
    rows = [line.split() for line in report.read_text().splitlines() if line.strip()]
    if len(rows) < 2 or rows[0][:3] != ["chain", "clock", "flops"]:
        sys.exit(f"scan chains: {report} holds no chain")

    chains = {}
    for row in rows[1:]:
        if len(row) != 4 or not row[0].isdigit() or not row[2].isdigit():
            sys.exit(f"scan chains: unreadable line in {report}: {' '.join(row)}")
        index = int(row[0])
        if index in chains:
            sys.exit(f"scan chains: chain {index} listed twice in {report}")
        chains[index] = {"clock": row[1], "flops": int(row[2]), "last": row[3].replace("\\", "")}

    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan chains: chain numbers in {report} are not 0 to {len(chains) - 1}")
    empty = [index for index, chain in chains.items() if chain["flops"] == 0]
    if empty:
        sys.exit(f"scan chains: chain {empty[0]} in {report} has no flop")
    return [chains[index] for index in range(len(chains))]


# ---------------- Testbench include
def write_include(arguments):
    chains = read_report(arguments.report)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    text = (
        f"// Scan chains of {arguments.report}\n"
        f"localparam int    SCAN_CHAINS  = {len(chains)};\n"
        f"localparam int    SCAN_LONGEST = {max(chain['flops'] for chain in chains)};\n"
        f"localparam int    SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam string SCAN_CLOCK  [SCAN_CHAINS] = '{{{clocks}}};\n"
    )
    pathlib.Path(arguments.output).write_text(text)
    print(f"scan chains: {len(chains)} chains, longest {max(chain['flops'] for chain in chains)} flops")


# ---------------- Netlist with one chain cut
# The last flop of the chain takes a constant on its scan input, so the
# chain's output stays low whatever is shifted in.
def write_cut(arguments):
    chains = read_report(arguments.report)
    if not 0 <= arguments.chain < len(chains):
        sys.exit(f"scan chains: no chain {arguments.chain} in {arguments.report}")
    flop = chains[arguments.chain]["last"]

    lines = pathlib.Path(arguments.netlist).read_text().splitlines(keepends=True)
    opening = re.compile(r"^\s*sg13g2_\w+\s+\\?" + re.escape(flop) + r"\s+\(")
    scan_input = re.compile(r"\.SCD\([^()]*\)")
    start = next((number for number, line in enumerate(lines) if opening.match(line)), None)
    if start is None:
        sys.exit(f"scan chains: flop {flop} not found in {arguments.netlist}")

    for number in range(start, len(lines)):
        if scan_input.search(lines[number]):
            lines[number] = scan_input.sub(".SCD(1'b0)", lines[number])
            break
        if lines[number].rstrip().endswith(");"):
            sys.exit(f"scan chains: flop {flop} has no scan input")

    pathlib.Path(arguments.output).write_text("".join(lines))
    print(f"scan chains: chain {arguments.chain} cut at the scan input of {flop}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    include = commands.add_parser("include", help="write the chain lengths as a SystemVerilog include")
    include.add_argument("report")
    include.add_argument("output")
    include.set_defaults(action=write_include)

    cut = commands.add_parser("cut", help="write a netlist copy with one chain cut")
    cut.add_argument("report")
    cut.add_argument("netlist")
    cut.add_argument("chain", type=int)
    cut.add_argument("output")
    cut.set_defaults(action=write_cut)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
