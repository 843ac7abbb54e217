# ------------------------------------------------------------------
# power_ratio.py   Virus to workload power ratio and its inputs
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Unusable(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unusable(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def figure(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Unusable(f"no '{pattern.split(' ')[0].strip('^')}' figure in {source}")
    return match.group(1)


def measure(run, folder):
    simulation = read(folder / f"{run}_sim.log")
    if "BENCH PASS" not in simulation:
        raise Unusable(f"the {run} run on the netlist did not end with BENCH PASS")
    if "ACTIVITY window closed" not in simulation:
        raise Unusable(f"the {run} run did not close its activity window")

    # Total row of report_power: internal, switching, leakage, total
    report_path = folder / f"{run}.power"
    report = read(report_path)
    total = figure(rf"^Total\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})", report, report_path)

    annotation_path = folder / f"{run}.power.annotation"
    annotation = read(annotation_path)
    # The reader leaves out the line of a source that annotated nothing.
    open_pins = int(figure(r"^\s*unannotated\s+(\d+)\s*$", annotation, annotation_path))
    annotated = re.search(r"^\s*saif\s+(\d+)\s*$", annotation, re.MULTILINE)
    pins = int(annotated.group(1)) if annotated else 0

    log_path = folder / f"{run}_power.log"
    log = read(log_path)
    nets = int(figure(r"^POWER nets (\d+)$", log, log_path))
    nets_annotated = int(figure(r"^POWER nets_annotated (\d+)$", log, log_path))
    nets_clock = int(figure(r"^POWER nets_clock (\d+)$", log, log_path))

    # Parasitics that name pins or nets the netlist lacks belong to another layout.
    mismatches = len(re.findall(r"^Warning \d+: .*\.spef line", log, re.MULTILINE))
    if mismatches:
        raise Unusable(f"{mismatches} lines of the parasitics do not match the netlist in the {run} session")
    drivers = int(figure(r"^Found (\d+) unannotated drivers", log, log_path))
    partial = int(figure(r"^Found (\d+) partially unannotated drivers", log, log_path))

    return {
        "total": float(total),
        "pins": pins,
        "pin_count": pins + open_pins,
        "nets": nets_annotated,
        "net_count": nets,
        "clock_nets": nets_clock,
        "wires": nets - drivers - partial,
    }


def share(part, whole):
    return part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--annotated", type=float, required=True)
    options = parser.parse_args()

    runs = ("workload", "virus")
    try:
        figures = {run: measure(run, options.folder) for run in runs}
    except (Unusable, ValueError) as problem:
        print(f"POWER RATIO FAIL: {problem}")
        return 1

    # Figures of both runs
    print(f"{'run':10}{'power (W)':>12}{'pins annotated':>22}{'nets annotated':>22}{'clock nets':>12}"
          f"{'nets with parasitics':>24}")
    for run in runs:
        item = figures[run]
        pins = f"{item['pins']} of {item['pin_count']}"
        nets = f"{item['nets']} of {item['net_count']}"
        wires = f"{item['wires']} of {item['net_count']}"
        print(f"{run:10}{item['total']:>12.6f}{pins:>22}{nets:>22}{item['clock_nets']:>12}{wires:>24}")

    failures = []
    for run in runs:
        item = figures[run]
        for kind, count, what in (("pins", "pin_count", "pins with activity"),
                                  ("nets", "net_count", "nets with activity"),
                                  ("wires", "net_count", "nets with parasitics")):
            fraction = share(item[kind], item[count])
            if fraction < options.annotated:
                failures.append(f"{run} has {fraction:.1%} {what}, below {options.annotated:.0%}")
        if item["total"] <= 0.0:
            failures.append(f"{run} power is not positive")

    workload = figures["workload"]["total"]
    virus = figures["virus"]["total"]
    ratio = virus / workload if workload > 0.0 else 0.0
    print(f"POWER RATIO {ratio:.3f}, bound {options.bound}")
    if ratio < options.bound:
        failures.append(f"ratio {ratio:.3f} is below {options.bound}")

    if failures:
        for failure in failures:
            print(f"POWER RATIO FAIL: {failure}")
        return 1
    print(f"POWER RATIO PASS virus {virus:.6f} W workload {workload:.6f} W")
    return 0


if __name__ == "__main__":
    sys.exit(main())
