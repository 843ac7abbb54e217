#!/usr/bin/env python3
# ------------------------------------------------------------------
# hop_rounding.py   False hops with the stores' rounding of powers
# ------------------------------------------------------------------

# Each lane's window sums, after the shift by 16, are taken as rounded-down
# Gaussians of standard deviation s, and each stored power as
# floor((I^2 + Q^2) / 128), as the spectrum stores compute it. The in-use
# entry has twice the variance. Decisions are independent full histories
# with 23 competitors. Printed: the chance that one decision hops, by
# margin, for release 1.0, the summed score without the 20, and release 1.1.

import argparse

import numpy

CANDIDATES = 24
DEPTH = 10
LANES = 8


def entries(generator, deviation, shape):
    sums = numpy.floor(generator.normal(0.0, deviation, shape + (LANES, 2)))
    return numpy.floor((sums ** 2).sum(-1) / 128)


def main():
    parser = argparse.ArgumentParser(description="False hops under rounded powers")
    parser.add_argument("--decisions", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--deviations", default="3,5,8,14,28,80")
    args = parser.parse_args()
    generator = numpy.random.default_rng(args.seed)

    print(f"{args.decisions} decisions a level, seed {args.seed}; s is the deviation of a window sum after the shift")
    print(f"{'s':>4} {'mean entry':>10}  {'rule':<14} margin 0   margin 1   margin 2   margin 3")
    for deviation in (float(value) for value in args.deviations.split(",")):
        others = entries(generator, deviation, (args.decisions, CANDIDATES - 1, DEPTH))
        in_use = entries(generator, deviation * numpy.sqrt(2.0), (args.decisions, DEPTH))
        pairs_others = numpy.maximum(others[..., 0::2], others[..., 1::2])
        pairs_in_use = numpy.maximum(in_use[..., 0::2], in_use[..., 1::2])
        rules = {
            "release 1.0": (pairs_others.max((2, 3)).min(1), pairs_in_use.max((1, 2)), 0, 0),
            "sum, no 20": (pairs_others.sum((2, 3)).min(1), pairs_in_use.sum((1, 2)), 1, 0),
            "release 1.1": (pairs_others.sum((2, 3)).min(1), pairs_in_use.sum((1, 2)), 1, 20),
        }
        for name, (best, used, extra, rounding) in rules.items():
            chances = [numpy.mean((best + rounding) * 2.0 ** (margin + extra) < used + rounding) for margin in range(4)]
            print(f"{deviation:4g} {deviation * deviation / 64:10.2f}  {name:<14} "
                  + "  ".join(f"{chance:9.4f}" for chance in chances))


if __name__ == "__main__":
    main()
