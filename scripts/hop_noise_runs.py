#!/usr/bin/env python3
# ----------------------------------------------------------------
# hop_noise_runs.py   Hop decisions under AFE noise over many seeds
# ----------------------------------------------------------------

import argparse
import concurrent.futures
import re
import statistics
import subprocess
import sys

STEADY = re.compile(r"^STEADY margin (\d+) decisions (\d+) hops (\d+)")
FACTOR = re.compile(r"^DETECT factor ([\d.]+)")
WINDOWS = re.compile(r"^DETECT windows (\d+) bound (\d+)")
EARLY = re.compile(r"^DETECT hop (\d+) windows before the rise")
ERROR = re.compile(r"^ERROR cycle \d+: (.*)")

# Errors that only report the hops counted here
HOP_ERRORS = re.compile(r"hops at margin|^HOP_COUNT .* hops seen|hop before the rise|no hop within")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def run(bench, tree, arguments):
    command = [bench, "+verilator+seed+1", "+period_ns=6.25"] + arguments
    result = subprocess.run(command, cwd=tree, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    others = []
    for line in lines:
        match = ERROR.match(line)
        if match and not HOP_ERRORS.search(match.group(1)):
            others.append(line)
    return " ".join(command), lines, others


def spread(values):
    if not values:
        return "-"
    return "%g / %g / %g" % (min(values), statistics.median(values), max(values))


def main():
    parser = argparse.ArgumentParser(description="Run the steady and detect cases of the bench over many seeds.")
    parser.add_argument("--bench", required=True, help="built bench binary")
    parser.add_argument("--tree", required=True, help="source tree to run in")
    parser.add_argument("--seeds", default="1-16", help="noise seeds, e.g. 1-16 or 3,5,9")
    parser.add_argument("--lines", type=int, default=2000, help="decisions (lines) per margin and seed")
    parser.add_argument("--margins", default="3,2,1,0", help="HOP_MARGIN values, one run each")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-detect", action="store_true", help="skip the detect runs")
    options = parser.parse_args()

    seeds = seed_list(options.seeds)
    margins = [int(m) for m in options.margins.split(",")]

    # Jobs, one run per seed and margin, then one detect run per seed
    jobs = []
    for seed in seeds:
        for margin in margins:
            jobs.append(("steady", seed, margin, ["+test=steady", "+noise_seed=%d" % seed,
                                                  "+steady_margins=%d" % margin,
                                                  "+steady_decisions=%d" % options.lines]))
        if not options.no_detect:
            jobs.append(("detect", seed, None, ["+test=detect", "+noise_seed=%d" % seed]))

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(lambda job: run(options.bench, options.tree, job[3]), jobs))

    # Steady figures per margin
    totals = {m: [0, 0, 0] for m in margins}
    failed = []
    hopped = []
    detect = {"windows": [], "factors": [], "early": [], "missed": 0, "bound": None}
    for (kind, seed, margin, _), (command, lines, others) in zip(jobs, results):
        if others:
            failed.append((command, others[0]))
        if kind == "steady":
            found = [STEADY.match(line) for line in lines if STEADY.match(line)]
            if len(found) != 1:
                failed.append((command, "no STEADY figure"))
                continue
            totals[margin][0] += 1
            totals[margin][1] += int(found[0].group(2))
            totals[margin][2] += int(found[0].group(3))
            if margin >= 1 and int(found[0].group(3)) > 0:
                hopped.append("seed %d margin %d hops %s" % (seed, margin, found[0].group(3)))
            continue
        reported = False
        for line in lines:
            if FACTOR.match(line):
                detect["factors"].append(float(FACTOR.match(line).group(1)))
            if WINDOWS.match(line):
                detect["windows"].append(int(WINDOWS.match(line).group(1)))
                detect["bound"] = int(WINDOWS.match(line).group(2))
                reported = True
            if EARLY.match(line):
                detect["early"].append(int(EARLY.match(line).group(1)))
                reported = True
            if line.startswith("DETECT windows none"):
                detect["missed"] += 1
                reported = True
        if not reported:
            failed.append((command, "no DETECT figure"))

    print("bench %s, tree %s, seeds %s" % (options.bench, options.tree, options.seeds))
    print()
    print("%-8s %6s %10s %11s %13s" % ("margin", "runs", "decisions", "false hops", "per decision"))
    for margin in margins:
        runs, decisions, hops = totals[margin]
        rate = "%.2e" % (hops / decisions) if decisions else "-"
        print("%-8d %6d %10d %11d %13s" % (margin, runs, decisions, hops, rate))
    for text in hopped:
        print("false hop at margin 1 or more: %s" % text)
    if not options.no_detect:
        print()
        print("detect runs                  %d" % len(seeds))
        print("hopped before the rise       %d (windows ahead: %s)" % (len(detect["early"]), spread(detect["early"])))
        print("no hop within the bound      %d" % detect["missed"])
        print("windows min / median / max   %s (bound %s)" % (spread(detect["windows"]), detect["bound"]))
        print("factor min / median / max    %s" % spread(detect["factors"]))
    if failed:
        print()
        for command, reason in failed:
            print("FAILED %s: %s" % (command, reason))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
