#!/usr/bin/env python3
# ------------------------------------------------------------------
# hop_statistics.py   False hops and detection delay of the hop rules
# ------------------------------------------------------------------

# Noise is white, so every window sum of a lane is a complex Gaussian.
# Powers are normalized to one window sum (E|S|^2 = 1), which makes a
# listen entry Exp(1) and an in-use entry, the power of S(h) - S(h-1),
# of mean 2. Rounding of the entries is neglected.

import argparse
import concurrent.futures
import math
import os
import shlex
import sys

# BLAS threads capped at four
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy

CANDIDATES = 24
OTHERS = CANDIDATES - 1
DEPTH = 10
LANES = 8
PAIRS = LANES // 2
RULES = ("1.0", "1.1")
MARGINS = range(8)
DETECTION_MARGINS = (2, 3)
FACTORS = (4, 8, 16, 32)
# Each listen entry of rule 1.1 is the larger of two Exp(1), mean 1.5
TERM_MEAN = 1.5
SUM_MEAN = DEPTH * PAIRS * TERM_MEAN
Z95 = 1.959964


# ---------------- Helpers

def log_sum_exp(values, axis=-1):
    top = numpy.max(values, axis=axis, keepdims=True)
    top = numpy.where(numpy.isfinite(top), top, 0.0)
    return numpy.squeeze(top, axis) + numpy.log(numpy.sum(numpy.exp(values - top), axis=axis))


def window_sums(rng, shape, power=1.0):
    scale = math.sqrt(power / 2)
    return scale * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def pair_maxima(entries):
    # Larger entry of lanes 2p and 2p+1, summed over the four pairs
    shape = entries.shape[:-1] + (PAIRS, 2)
    return entries.reshape(shape).max(axis=-1).sum(axis=-1)


def wilson(events, count):
    if events == 0:
        return 0.0, 0.0, 1.0 - 0.05 ** (1.0 / count)
    share = events / count
    denominator = 1 + Z95 ** 2 / count
    centre = (share + Z95 ** 2 / (2 * count)) / denominator
    half = Z95 * math.sqrt(share * (1 - share) / count + Z95 ** 2 / (4 * count ** 2)) / denominator
    return share, max(0.0, centre - half), min(1.0, centre + half)


def number(log10_value):
    if log10_value == -math.inf:
        return "0"
    exponent = math.floor(log10_value)
    mantissa = 10 ** (log10_value - exponent)
    if mantissa >= 9.995:
        mantissa, exponent = 1.0, exponent + 1
    return f"{mantissa:.2f}e{exponent:+d}"


def plain(value):
    return number(math.log10(value)) if value > 0 else "0"


# ---------------- Exact sum of one listen candidate (rule 1.1)
# The larger of two Exp(1) is Exp(2) + Exp(1), so the 40-term score is
# Gamma(40, rate 2) + Gamma(40, rate 1), whose CDF is one convolution.

def log_gamma_cdf(shape, values):
    values = numpy.asarray(values, dtype=float)
    result = numpy.empty_like(values)

    # Series below the mode, complement above it
    low = values < shape
    if low.any():
        point = values[low][:, None]
        steps = numpy.arange(1, 161)
        terms = numpy.cumsum(numpy.log(point) - numpy.log(shape + steps), axis=1)
        terms = numpy.concatenate([numpy.zeros_like(point), terms], axis=1)
        result[low] = (-point[:, 0] + shape * numpy.log(point[:, 0]) - math.lgamma(shape + 1)
                       + log_sum_exp(terms))
    high = ~low
    if high.any():
        point = values[high][:, None]
        orders = numpy.arange(shape)
        factorials = numpy.array([math.lgamma(order + 1) for order in orders])
        log_upper = log_sum_exp(-point + orders * numpy.log(point) - factorials)
        result[high] = numpy.log1p(-numpy.exp(log_upper))
    return result


def sum_log_cdf_table():
    grid = numpy.geomspace(1e-2, 400.0, 2400)
    nodes, weights = numpy.polynomial.legendre.leggauss(24)
    panels = 16
    half_terms = DEPTH * PAIRS
    log_table = numpy.empty_like(grid)

    # Composite Gauss-Legendre over u, the Gamma(40, rate 2) part
    for start in range(0, grid.size, 100):
        points = grid[start:start + 100]
        upper = numpy.minimum(points, 100.0)
        edges = upper[:, None] * numpy.linspace(0.0, 1.0, panels + 1)[None, :]
        left, width = edges[:, :-1], numpy.diff(edges, axis=1)
        inner = left[:, :, None] + width[:, :, None] * (nodes + 1) / 2
        log_weight = numpy.log(width[:, :, None] / 2 * weights)
        log_density = (half_terms * math.log(2) + (half_terms - 1) * numpy.log(inner) - 2 * inner
                       - math.lgamma(half_terms))
        rest = points[:, None, None] - inner
        log_rest = log_gamma_cdf(half_terms, rest.ravel()).reshape(rest.shape)
        flat = (log_weight + log_density + log_rest).reshape(points.size, -1)
        log_table[start:start + 100] = log_sum_exp(flat)
    return grid, numpy.minimum(log_table, 0.0)


class SumDistribution:
    def __init__(self):
        self.grid, self.log_cdf = sum_log_cdf_table()
        self.log_grid = numpy.log(self.grid)

    def log(self, values):
        log_values = numpy.log(numpy.maximum(values, 1e-300))
        result = numpy.interp(log_values, self.log_grid, self.log_cdf)
        # Below the grid F grows as x^80
        below = log_values < self.log_grid[0]
        result[below] = self.log_cdf[0] + 2 * DEPTH * PAIRS * (log_values[below] - self.log_grid[0])
        return result

    def minimum_mean(self):
        # E[min of 23] = integral of (1 - F)^23
        points = numpy.concatenate([[0.0], self.grid])
        survival = numpy.concatenate([[1.0], -numpy.expm1(self.log_cdf)]) ** OTHERS
        return numpy.trapezoid(survival, points)


def log_any_below(log_cdf):
    # log of 1 - (1 - F)^23, the chance that the best of 23 lies below
    cdf = numpy.exp(log_cdf)
    with numpy.errstate(divide="ignore"):
        exact = numpy.log(-numpy.expm1(OTHERS * numpy.log1p(-numpy.minimum(cdf, 1.0))))
    return numpy.where(cdf < 1e-12, math.log(OTHERS) + log_cdf, exact)


# ---------------- Difference form of the in-use entries

def difference_form():
    difference = numpy.zeros((DEPTH, DEPTH + 1))
    for index in range(DEPTH):
        difference[index, index] = -1.0
        difference[index, index + 1] = 1.0
    return difference.T @ difference


# ---------------- Monte Carlo of one decision

def chance_below_old(scores, margin):
    # Rule 1.0: each listen score is the largest of 80 Exp(1)
    rise = -numpy.expm1(-scores / 2 ** margin)
    cdf = rise ** (DEPTH * LANES)
    return -numpy.expm1(OTHERS * numpy.log1p(-numpy.minimum(cdf, 1.0)))


def false_hop_chunk(task):
    seed, index, size, checks = task
    rng = numpy.random.default_rng([seed, 1, index])
    listen = rng.standard_exponential((size, OTHERS, DEPTH, LANES))
    sums = window_sums(rng, (size, DEPTH + 1, LANES))
    in_use = numpy.abs(numpy.diff(sums, axis=1)) ** 2

    best_old = listen.max(axis=(2, 3)).min(axis=1)
    score_old = in_use.max(axis=(1, 2))
    listen_sums = pair_maxima(listen).sum(axis=-1)
    best_new = listen_sums.min(axis=1)
    score_new = pair_maxima(in_use).sum(axis=-1) / 2

    events = numpy.zeros((len(RULES), len(MARGINS)), dtype=numpy.int64)
    conditional = numpy.zeros((2, len(MARGINS)))
    for column, margin in enumerate(MARGINS):
        events[0, column] = numpy.count_nonzero(best_old * 2 ** margin < score_old)
        events[1, column] = numpy.count_nonzero(best_new * 2 ** margin < score_new)
        chance = chance_below_old(score_old, margin)
        conditional[:, column] = chance.sum(), (chance ** 2).sum()
    check_counts = numpy.array([numpy.count_nonzero(listen_sums <= level) for level in checks])
    return events, conditional, check_counts, best_new.sum()


def false_hops(pool, decisions, chunk, seed, checks):
    tasks = [(seed, index, min(chunk, decisions - start), checks)
             for index, start in enumerate(range(0, decisions, chunk))]
    events = numpy.zeros((len(RULES), len(MARGINS)), dtype=numpy.int64)
    conditional = numpy.zeros((2, len(MARGINS)))
    check_counts = numpy.zeros(len(checks), dtype=numpy.int64)
    minimum_total = 0.0
    for part in pool.map(false_hop_chunk, tasks):
        events += part[0]
        conditional += part[1]
        check_counts += part[2]
        minimum_total += part[3]
    mean = conditional[0] / decisions
    error = numpy.sqrt(numpy.maximum(conditional[1] / decisions - mean ** 2, 0.0) / decisions)
    return events, mean, error, check_counts, minimum_total / decisions


# ---------------- Rule 1.1 tail by tilted sampling
# The in-use window sums are drawn from exp(theta D) times their density,
# D being the sum of all in-use entries, and the best of the 23 listen
# sums is taken from its exact CDF, so each sample weighs
# P(best < T / 2^m) exp(-theta D) / det(I - theta K)^8.

def tilted_sample(task):
    seed, key, theta, samples = task
    rng = numpy.random.default_rng([seed] + list(key))
    form = difference_form()
    tilt = numpy.eye(DEPTH + 1) - theta * form
    factor = numpy.linalg.cholesky(numpy.linalg.inv(tilt))
    log_determinant = numpy.linalg.slogdet(tilt)[1]
    sums = factor @ window_sums(rng, (samples, DEPTH + 1, LANES))
    entries = numpy.abs(numpy.diff(sums, axis=1)) ** 2
    halved = pair_maxima(entries).sum(axis=-1) / 2
    log_weight = -theta * entries.sum(axis=(1, 2)) - LANES * log_determinant
    return halved, log_weight


def tilted_estimate(halved, log_weight, margin, distribution):
    values = log_any_below(distribution.log(halved / 2 ** margin)) + log_weight
    top = values.max()
    if top == -math.inf:
        return -math.inf, math.inf
    scaled = numpy.exp(values - top)
    mean = scaled.mean()
    error = scaled.std() / math.sqrt(scaled.size) / mean
    return (top + math.log(mean)) / math.log(10), error


def tail_new(pool, distribution, seed, pilot, samples, chunk):
    limit = 1.0 / numpy.linalg.eigvalsh(difference_form()).max()
    thetas = numpy.round(numpy.arange(0.0, limit, 0.02), 2)

    # Pilot picks, for each margin, the tilt of least relative error
    tasks = [(seed, (2, column), theta, pilot) for column, theta in enumerate(thetas)]
    errors = numpy.array([[tilted_estimate(halved, log_weight, margin, distribution)[1]
                           for margin in MARGINS]
                          for halved, log_weight in pool.map(tilted_sample, tasks)])
    choices = errors.argmin(axis=0)

    results = {}
    for column in sorted(set(choices)):
        theta = thetas[column]
        tasks = [(seed, (3, column, index), theta, min(chunk, samples - start))
                 for index, start in enumerate(range(0, samples, chunk))]
        parts = list(pool.map(tilted_sample, tasks))
        halved = numpy.concatenate([part[0] for part in parts])
        log_weight = numpy.concatenate([part[1] for part in parts])
        for margin in MARGINS:
            if choices[margin] == column:
                results[margin] = tilted_estimate(halved, log_weight, margin, distribution) + (theta,)
    return results


# ---------------- Bounds
# Rule 1.1: T <= D/2, so P(hop) <= 23 min over s of E[exp(s D/2)] E[exp(-s 2^m S)].
# Rule 1.0: P(T > t) <= 80 exp(-t/2), integrated against the exact law
# of the best of 23 maxima. Both are upper bounds.

def chernoff_new(form, margin):
    eigenvalues = numpy.linalg.eigvalsh(form)
    slopes = numpy.linspace(0.0, 2.0 / eigenvalues.max(), 4001)[1:-1]
    log_moment = -LANES * numpy.log1p(-numpy.outer(slopes / 2, eigenvalues)).sum(axis=1)
    scaled = slopes * 2 ** margin
    log_listen = -DEPTH * PAIRS * (numpy.log1p(scaled / 2) + numpy.log1p(scaled))
    log_bound = math.log(OTHERS) + (log_moment + log_listen).min()
    return min(0.0, log_bound) / math.log(10)


def union_old(margin):
    entries = DEPTH * LANES
    points = numpy.linspace(1e-6, 3000.0, 600001)
    scaled = points / 2 ** margin
    rise = -numpy.expm1(-scaled)
    log_cdf = entries * numpy.log(rise)
    cdf = numpy.exp(log_cdf)
    with numpy.errstate(divide="ignore"):
        log_slope = (math.log(OTHERS) + (OTHERS - 1) * numpy.log1p(-numpy.minimum(cdf, 1.0))
                     + math.log(entries) + (entries - 1) * numpy.log(rise) - scaled
                     - margin * math.log(2))
    log_tail = numpy.minimum(0.0, math.log(entries) - points / 2)
    values = log_slope + log_tail
    top = values.max()
    integral = numpy.trapezoid(numpy.exp(values - top), points)
    return (top + math.log(integral)) / math.log(10)


# ---------------- Detection after a rise of the in-use noise
# Candidate 0 is in use. Window w (from 0) measures candidate
# (phase + w) mod 24, and the in-use sums of every window from 0 on carry
# F times the power. Decisions follow every window close. A trial counts
# for a rule and margin only if its decision just before the rise did not
# hop, the candidate having been kept until then.

def detection(task):
    factor, trials, entry_cap, seed = task
    rng = numpy.random.default_rng([seed, 4, factor])
    rows = numpy.arange(trials)

    # Steady history
    slots_old = numpy.zeros((trials, CANDIDATES, DEPTH))
    slots_new = numpy.zeros((trials, CANDIDATES, DEPTH))
    for candidate in range(1, CANDIDATES):
        listen = rng.standard_exponential((trials, DEPTH, LANES))
        slots_old[:, candidate] = listen.max(axis=-1)
        slots_new[:, candidate] = pair_maxima(listen)
    sums = window_sums(rng, (trials, DEPTH + 1, LANES))
    in_use = numpy.abs(numpy.diff(sums, axis=1)) ** 2
    slots_old[:, 0] = in_use.max(axis=-1)
    slots_new[:, 0] = pair_maxima(in_use)
    previous = sums[:, -1].copy()
    score_old = slots_old.max(axis=-1)
    score_new = slots_new.sum(axis=-1)
    written = numpy.zeros((trials, CANDIDATES), dtype=numpy.int64)
    phase = rng.integers(0, CANDIDATES, trials)

    cases = [(rule, margin) for rule in RULES for margin in DETECTION_MARGINS]

    def decide():
        best_old = score_old[:, 1:].min(axis=1)
        best_new = score_new[:, 1:].min(axis=1)
        return {(rule, margin): (best_old * 2 ** margin < score_old[:, 0]) if rule == "1.0"
                else (best_new * 2 ** (margin + 1) < score_new[:, 0])
                for rule, margin in cases}

    kept = {case: ~hop for case, hop in decide().items()}
    first_window = {case: numpy.full(trials, -1) for case in cases}
    first_entries = {case: numpy.full(trials, -1) for case in cases}

    for window in range(CANDIDATES * entry_cap):
        candidate = (phase + window) % CANDIDATES
        measured = candidate == 0
        sums = window_sums(rng, (trials, LANES))
        sums[measured] *= math.sqrt(factor)
        entries = numpy.abs(sums) ** 2
        entries[measured] = numpy.abs(sums[measured] - previous[measured]) ** 2
        previous[measured] = sums[measured]

        # Oldest slot of the measured candidate
        slot = written[rows, candidate] % DEPTH
        slots_old[rows, candidate, slot] = entries.max(axis=-1)
        slots_new[rows, candidate, slot] = pair_maxima(entries)
        written[rows, candidate] += 1
        score_old[rows, candidate] = slots_old[rows, candidate].max(axis=-1)
        score_new[rows, candidate] = slots_new[rows, candidate].sum(axis=-1)

        open_cases = 0
        for case, hop in decide().items():
            fresh = hop & (first_window[case] < 0)
            first_window[case][fresh] = window + 1
            first_entries[case][fresh] = written[fresh, 0]
            open_cases += numpy.count_nonzero(kept[case] & (first_window[case] < 0))
        if open_cases == 0:
            break

    results = {}
    for case in cases:
        windows = first_window[case][kept[case]].astype(float)
        entries = first_entries[case][kept[case]].astype(float)
        missing = windows < 0
        windows[missing] = math.inf
        entries[missing] = math.inf
        results[case] = (windows, entries)
    return results


def percentiles(values):
    return [numpy.percentile(values, level, method="inverted_cdf") for level in (50, 90, 99)]


def count(value, cap):
    return f">{cap}" if value == math.inf else f"{int(value)}"


def interval(log10_value, error):
    if log10_value == -math.inf:
        return "0"
    spread = Z95 * error
    low = log10_value + math.log10(1 - spread) if spread < 1 else -math.inf
    high = log10_value + math.log10(1 + spread)
    return f"{number(log10_value)} [{number(low)}, {number(high)}]"


# ---------------- Report

def main():
    parser = argparse.ArgumentParser(description="False hops and detection delay of the hop rules")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--decisions", type=int, default=1000000, help="Monte Carlo decisions")
    parser.add_argument("--samples", type=int, default=400000, help="tilted samples per tilt")
    parser.add_argument("--trials", type=int, default=40000, help="detection trials per factor")
    parser.add_argument("--entry-cap", type=int, default=20, help="new in-use entries simulated")
    parser.add_argument("--workers", type=int, default=4, choices=range(1, 5))
    arguments = parser.parse_args()

    print("command: python3 " + " ".join(shlex.quote(word) for word in sys.argv))
    print(f"numpy {numpy.__version__}, seed {arguments.seed}")
    print("Entries are taken as continuous (rounding neglected). Truncation lowers an entry by about")
    print("0.5 LSB, so this holds while the mean entry is well above 1 LSB (0.5% at 100 LSB).")
    print()

    checks = (30.0, 40.0, 50.0)
    distribution = SumDistribution()
    with concurrent.futures.ProcessPoolExecutor(arguments.workers) as pool:
        events, conditional, conditional_error, check_counts, minimum_sample = false_hops(
            pool, arguments.decisions, 5000, arguments.seed, checks)
        tails = tail_new(pool, distribution, arguments.seed, 20000, arguments.samples, 20000)
        tasks = [(factor, arguments.trials, arguments.entry_cap, arguments.seed) for factor in FACTORS]
        summary = dict(zip(FACTORS, pool.map(detection, tasks)))
    minimum_exact = distribution.minimum_mean()
    shortfall = 1 - minimum_exact / SUM_MEAN
    form = difference_form()

    # False hops
    decisions = arguments.decisions
    print(f"1. Hop chance of one decision, steady equal noise, {decisions} Monte Carlo decisions")
    print("   MC: share [95% Wilson interval], or 0 [one-sided 95% bound 1 - 0.05^(1/N)] with no event")
    print("   1.0 conditional: mean over the same decisions of the exact chance that the best of 23")
    print("     maxima lies below the in-use score, [95%], shown where its error is below 10%")
    print("   1.0 union: P(T > t) <= 80 exp(-t/2) against the same exact law, an upper bound that is")
    print("     tight where the hop needs P(T > t) << 1, from margin 3 up")
    print("   1.1 tilted: in-use sums drawn with exponential tilt theta on the sum D of in-use entries,")
    print("     exact CDF of the best of 23 sums, [95%]")
    print("   1.1 Chernoff: T <= D/2, 23 min over s of E[exp(s (D/2 - 2^m S))], an upper bound")
    print()
    print(f"   {'margin':<8}{'1.0 MC':<32}{'1.0 conditional':<32}{'1.0 union':<10}")
    for column, margin in enumerate(MARGINS):
        share, lower, upper = wilson(int(events[0, column]), decisions)
        sampled = f"{plain(share)} [{plain(lower)}, {plain(upper)}]"
        mean = conditional[column]
        relative = conditional_error[column] / mean if mean > 0 else math.inf
        exact = interval(math.log10(mean), relative) if relative < 0.1 else "not resolved"
        print(f"   {margin:<8}{sampled:<32}{exact:<32}{number(union_old(margin)):<10}")
    print()
    print(f"   {'margin':<8}{'1.1 MC':<32}{'1.1 tilted':<34}{'theta':<7}{'1.1 Chernoff':<12}")
    for column, margin in enumerate(MARGINS):
        share, lower, upper = wilson(int(events[1, column]), decisions)
        sampled = f"{plain(share)} [{plain(lower)}, {plain(upper)}]"
        log10_value, error, theta = tails[margin]
        print(f"   {margin:<8}{sampled:<32}{interval(log10_value, error):<34}{theta:<7.2f}"
              f"{number(chernoff_new(form, margin)):<12}")
    print()

    # Checks of the exact sum law
    print("   Listen sum S of rule 1.1, exact CDF against the Monte Carlo sums:")
    draws = decisions * OTHERS
    for level, hits in zip(checks, check_counts):
        exact = math.exp(distribution.log(numpy.array([level]))[0])
        print(f"     P(S <= {level:2.0f})  exact {exact:.5f}  MC {hits / draws:.5f}")
    print(f"   Best of 23 sums: exact mean {minimum_exact:.3f}, MC mean {minimum_sample:.3f}, "
          f"sum mean {SUM_MEAN:.0f}, so d = {shortfall:.4f}")
    print()

    # Detection
    cap_entries = arguments.entry_cap
    cap_windows = CANDIDATES * cap_entries
    print(f"2. Detection after the in-use noise power rises by F, M = 1, {arguments.trials} trials per F,")
    print(f"   up to {cap_entries} new in-use entries ({cap_windows} listen windows)")
    print("   kept: trials whose last decision before the rise did not hop")
    print("   entries: new in-use entries at the first hop, windows: listen windows from the rise")
    print("   early: share hopping before any new in-use entry, none: share without a hop")
    print("   closed form (1.1): j = 10 (2^m (1-d) - 1) / (F - 1), none above 10; the first new")
    print("     difference holds (1+F)/2, which adds 1/2; windows about 24 j - 11.5 at M = 1")
    print()
    print(f"   {'rule':<6}{'margin':<8}{'F':<4}{'kept':<7}{'entries 50/90/99%':<19}"
          f"{'windows 50/90/99%':<19}{'early':<8}{'none':<8}{'j':<7}{'j+1/2':<7}{'windows':<8}")
    for rule in RULES:
        for margin in DETECTION_MARGINS:
            for factor in FACTORS:
                windows, entries = summary[factor][(rule, margin)]
                entry_cells = "/".join(count(value, cap_entries) for value in percentiles(entries))
                window_cells = "/".join(count(value, cap_windows) for value in percentiles(windows))
                early = numpy.count_nonzero(entries == 0) / entries.size
                never = numpy.count_nonzero(entries == math.inf) / entries.size
                closed = ""
                if rule == "1.1":
                    bound = DEPTH * (2 ** margin * (1 - shortfall) - 1) / (factor - 1)
                    refined = bound + 0.5
                    if refined <= DEPTH:
                        closed = f"{bound:<7.2f}{refined:<7.2f}{24 * math.ceil(refined) - 11.5:<8.1f}"
                    else:
                        closed = f"{bound:<7.2f}{refined:<7.2f}{'none':<8}"
                print(f"   {rule:<6}{margin:<8}{factor:<4}{entries.size:<7}{entry_cells:<19}"
                      f"{window_cells:<19}{early:<8.4f}{never:<8.4f}{closed}".rstrip())


if __name__ == "__main__":
    main()
