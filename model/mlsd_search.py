#!/usr/bin/env python3
"""Exhaustive searches that the tile recursion is checked against."""

import argparse
import random
import sys

import mlsd_model as model


def position_branch_metrics(window, level_sets, depth):
    """Branch metrics bm[i][p][c] of every window position.

    Position i is matched by forward step i+1 up to D+1 and by backward step
    W-i from D+2 on, so each position has exactly one level set.
    """
    width = model.window_length(depth)
    sets = model.step_level_sets(level_sets, depth)
    tables = []
    for position in range(width):
        step = position + 1 if position <= depth + 1 else width - position
        tables.append(model.branch_metrics(window[position], sets[step - 1]))
    return tables


def tie_key(symbols, depth):
    """Order in which equal-metric sequences are ranked.

    The tile keeps the lowest a_{D+1}, then the lowest a_{D+2}, then the
    lowest a_{D+3}, and independently of those the lowest a_D.
    """
    return (symbols[depth + 1], symbols[depth + 2], symbols[depth + 3], symbols[depth])


def brute_force(window, level_sets, depth):
    """Search all 4^W symbol sequences of a window in exact integers.

    The symbol before the window is free, so the first sample takes the
    smallest branch metric over the previous state. Returns the minimum
    metric, the minimum for every value of a_{D+1}, the owned symbols chosen
    by tie_key, the owned symbols of the first optimal sequence in reading
    order (a_0 most significant) and the number of distinct owned tuples
    among the optimal sequences.
    """
    width = model.window_length(depth)
    tables = position_branch_metrics(window, level_sets, depth)

    # metric of every prefix, index in base 4 with a_0 most significant
    costs = [min(tables[0][p][c] for p in range(4)) for c in range(4)]
    for position in range(1, width):
        table = tables[position]
        costs = [cost + table[index & 3][c]
                 for index, cost in enumerate(costs) for c in range(4)]

    def symbols_of(index):
        return [(index >> (2 * (width - 1 - i))) & 3 for i in range(width)]

    best = min(costs)
    state_shift = 2 * (width - 1 - (depth + 1))
    state_best = [None] * 4
    optimal = []
    for index, cost in enumerate(costs):
        state = (index >> state_shift) & 3
        if state_best[state] is None or cost < state_best[state]:
            state_best[state] = cost
        if cost == best:
            optimal.append(symbols_of(index))

    chosen = min(optimal, key=lambda symbols: tie_key(symbols, depth))
    owned = depth, depth + 4
    return {
        "best": best,
        "state_best": state_best,
        "symbols": chosen[owned[0]:owned[1]],
        "reading_order_symbols": optimal[0][owned[0]:owned[1]],
        "owned_tuples": len({tuple(s[owned[0]:owned[1]]) for s in optimal}),
    }


def owned_search(window, level_sets, depth):
    """Search all 4^4 owned symbol tuples, the warm-up parts by exact DP.

    Works at every depth. Returns the same keys as brute_force except the
    reading-order choice.
    """
    width = model.window_length(depth)
    tables = position_branch_metrics(window, level_sets, depth)

    # best metric of positions 0..D ending in a_D
    left = [min(tables[0][p][c] for p in range(4)) for c in range(4)]
    for position in range(1, depth + 1):
        left = [min(left[p] + tables[position][p][c] for p in range(4)) for c in range(4)]

    # best metric of positions D+4..W-1 starting from a_{D+3}
    right = [0, 0, 0, 0]
    for position in range(width - 1, depth + 3, -1):
        right = [min(tables[position][p][c] + right[c] for c in range(4)) for p in range(4)]

    candidates = []
    for a0 in range(4):
        for a1 in range(4):
            for a2 in range(4):
                for a3 in range(4):
                    cost = (left[a0] + tables[depth + 1][a0][a1]
                            + tables[depth + 2][a1][a2] + tables[depth + 3][a2][a3]
                            + right[a3])
                    candidates.append((cost, [a0, a1, a2, a3]))

    best = min(cost for cost, _ in candidates)
    state_best = [min(cost for cost, owned in candidates if owned[1] == s) for s in range(4)]
    optimal = [owned for cost, owned in candidates if cost == best]
    chosen = min(optimal, key=lambda owned: (owned[1], owned[2], owned[3], owned[0]))
    return {
        "best": best,
        "state_best": state_best,
        "symbols": chosen,
        "owned_tuples": len({tuple(owned) for owned in optimal}),
    }


# Random windows

PM_TARGET = 512
MODES = ("channel", "split", "raw", "coarse", "far")


def random_case(rng, depth, mode):
    """A random window with its D+2 level sets, of one of five kinds.

    channel: one level set and a noisy channel; split: a different level set
    at every step; raw: arbitrary 8-bit levels and uniform samples; coarse:
    small scale and small samples, so ties are frequent; far: every level
    well above every sample, so the merge sums come out near 512 and often
    lie on both sides of it.
    """
    width = model.window_length(depth)
    steps = depth + 2
    if mode == "channel":
        alpha, scale_q = rng.randrange(32), rng.randrange(24, 160)
        _, window = model.channel(rng.randrange(1 << 30), width, alpha, scale_q,
                                  rng.choice((0.0, 2.0, 5.0, 10.0)))
        sets = [model.levels(alpha, scale_q)] * steps
    elif mode == "split":
        sets = [model.levels(rng.randrange(32), rng.randrange(256)) for _ in range(steps)]
        window = [rng.randrange(-64, 64) for _ in range(width)]
    elif mode == "raw":
        sets = [[rng.randrange(-128, 128) for _ in range(16)] for _ in range(steps)]
        window = [rng.randrange(-64, 64) for _ in range(width)]
    elif mode == "coarse":
        sets = [model.levels(rng.randrange(32), rng.randrange(12))] * steps
        window = [rng.randrange(-4, 5) for _ in range(width)]
    elif mode == "far":
        low = PM_TARGET // width - 64 - rng.randrange(24)
        sets = [[rng.randrange(low, min(127, low + 80) + 1) for _ in range(16)]
                for _ in range(steps)]
        window = [rng.randrange(-64, -59) for _ in range(width)]
    else:
        raise ValueError(f"unknown mode {mode}")
    return window, sets


def compare(window, sets, depth, reference):
    """List of differences between the tile and a search result."""
    tile = model.run_tile(window, sets, 0, depth)
    problems = []
    if tile["symbols"] != reference["symbols"]:
        problems.append(f"symbols {tile['symbols']} != {reference['symbols']}")
    if tile["sums"][tile["best"]] != reference["best"] % model.PM_MODULUS:
        problems.append(f"best sum {tile['sums'][tile['best']]} != {reference['best']}")
    expected_sums = [cost % model.PM_MODULUS for cost in reference["state_best"]]
    if tile["sums"] != expected_sums:
        problems.append(f"sums {tile['sums']} != {expected_sums}")
    others = [cost - reference["best"] for s, cost in enumerate(reference["state_best"])
              if s != reference["symbols"][1]]
    if tile["margin"] != min(others):
        problems.append(f"margin {tile['margin']} != {min(others)}")
    return problems


def cross_check(count, seed, depth, exhaustive):
    """Compare count random windows; returns summary counts and failures."""
    rng = random.Random(seed)
    summary = {"windows": 0, "ties": 0, "reading_order_differs": 0,
               "straddle": 0, "failures": []}
    for number in range(count):
        mode = MODES[number % len(MODES)]
        window, sets = random_case(rng, depth, mode)
        if exhaustive:
            reference = brute_force(window, sets, depth)
        else:
            reference = owned_search(window, sets, depth)
        problems = compare(window, sets, depth, reference)
        if problems:
            summary["failures"].append((mode, window, sets, problems))
        summary["windows"] += 1
        if reference["owned_tuples"] > 1:
            summary["ties"] += 1
        if exhaustive and reference["reading_order_symbols"] != reference["symbols"]:
            summary["reading_order_differs"] += 1
        if min(reference["state_best"]) < model.PM_MODULUS <= max(reference["state_best"]):
            summary["straddle"] += 1
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cross-check tile windows against search.")
    parser.add_argument("--windows", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, action="append",
                        help="depth to check (repeatable, default 2..6)")
    args = parser.parse_args(argv)

    failed = False
    for depth in args.depth or range(model.MIN_DEPTH, model.MAX_DEPTH + 1):
        searches = [("owned", False)]
        if depth == 2:
            searches.insert(0, ("brute", True))
        for name, exhaustive in searches:
            summary = cross_check(args.windows, args.seed, depth, exhaustive)
            print(f"D={depth} {name:5s} windows {summary['windows']} "
                  f"failures {len(summary['failures'])} ties {summary['ties']} "
                  f"reading_order_differs {summary['reading_order_differs']} "
                  f"straddle {summary['straddle']}")
            for mode, window, sets, problems in summary["failures"][:5]:
                print(f"  {mode} window {window}: {'; '.join(problems)}")
            failed = failed or bool(summary["failures"])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
