#!/usr/bin/env python3
"""Tile windows that tell single-bit changes of the ACS compare from the model."""

import argparse
import collections
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import mlsd_model as model  # noqa: E402

DEPTH = 5
WIDTH = model.window_length(DEPTH)
STEPS = DEPTH + 2
MASK = model.PM_MODULUS - 1
DEFAULT_MARGIN = 4
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
CASE_FILE = os.path.join("tests", "cases", "acs_compare", "acs_compare_cases_pkg.sv")

# One changed operand bit in one compare of one ACS step.
# operand "minus_branch" is ~{3'b000, branch_a} wherever the compare reads it. Operand "sum_branch" is
# {3'b000, branch_b} at the XOR that forms the first sum only, the first carry row keeping the true value.
Change = collections.namedtuple("Change", "array step state pair operand bit value text")

CHANGES = {
    "survivor_11": Change("forward", 1, 2, (0, 2), "minus_branch", 1, 0,
                          "bit 1 of ~{3'b000, branch_a} stuck at 0 in forward step 1, state 2, wins_02"),
    # Forward step 1 has zero metrics, so synthesis reduces the first sum to ~{3'b000, branch_b} and the
    # sign-off mutant sits on that NOT. Clearing the bit at the first-sum XOR is the same function there.
    "survivor_13": Change("forward", 1, 3, (2, 3), "sum_branch", 0, 0,
                          "bit 0 of branch_b stuck at 0 in the first sum of forward step 1, state 3, wins_23"),
    "survivor_18": Change("backward", 2, 1, (0, 2), "sum_branch", 1, 0,
                          "bit 1 of plus_branch stuck at 0 in the first sum of backward step 2, state 1, wins_02"),
    # Bits 8 to 6 of minus_branch are always 1, so no window can tell this one from the model.
    "inert": Change("forward", 1, 2, (0, 2), "minus_branch", 7, 1,
                    "bit 7 of ~{3'b000, branch_a} stuck at 1 in forward step 1, state 2, wins_02"),
}
SURVIVORS = ("survivor_11", "survivor_13", "survivor_18")


# Carry-save compare and one-hot select

def force_bit(value, bit, level):
    return value | (1 << bit) if level else value & ~(1 << bit) & MASK


def beats(metric_a, branch_a, metric_b, branch_b, change=None):
    """Candidate a beats b, a tie included, when bit 8 of Mb + Bb - Ma - Ba is clear."""
    plus_branch = branch_b
    minus_metric = ~metric_a & MASK
    minus_branch = ~branch_a & MASK
    sum_branch = plus_branch
    if change is not None:
        if change.operand == "minus_branch":
            minus_branch = force_bit(minus_branch, change.bit, change.value)
        else:
            sum_branch = force_bit(sum_branch, change.bit, change.value)

    first_sum = metric_b ^ sum_branch ^ minus_metric
    first_carry = ((((metric_b & plus_branch) | (metric_b & minus_metric) | (plus_branch & minus_metric)) << 1) | 1) & MASK
    second_sum = first_sum ^ first_carry ^ minus_branch
    second_carry = ((((first_sum & first_carry) | (first_sum & minus_branch) | (first_carry & minus_branch)) << 1) | 1) & MASK
    total = (second_sum + second_carry) & MASK
    return not total & model.PM_SIGN_BIT


def acs_step(pm, bm, backward, change=None, survivor_in=None):
    """New metrics, winners and exchanged survivors of one step, with the change in its state and pair."""
    new_pm = []
    winners = []
    exchanged = []
    for state in range(4):
        branch = [bm[state][other] if backward else bm[other][state] for other in range(4)]
        candidate = [(pm[other] + branch[other]) & MASK for other in range(4)]
        wins = {}
        for a, b in PAIRS:
            edit = change if change is not None and change.state == state and change.pair == (a, b) else None
            wins[a, b] = beats(pm[a], branch[a], pm[b], branch[b], edit)
        select = (wins[0, 1] and wins[0, 2] and wins[0, 3],
                  not wins[0, 1] and wins[1, 2] and wins[1, 3],
                  not wins[0, 2] and not wins[1, 2] and wins[2, 3],
                  not wins[0, 3] and not wins[1, 3] and not wins[2, 3])

        # A state with no candidate selected takes metric 0, and two selected give the OR of both.
        metric = 0
        carried = 0
        for other in range(4):
            if select[other]:
                metric |= candidate[other]
                if survivor_in is not None:
                    carried |= survivor_in[other]
        new_pm.append(metric)
        winners.append((2 if select[2] or select[3] else 0) | (1 if select[1] or select[3] else 0))
        exchanged.append(carried)
    return new_pm, winners, exchanged


# Tile

def array_change(change, array, step):
    if change is not None and change.array == array and change.step == step:
        return change
    return None


def tile_compare(window, level_set, margin_thresh, change=None):
    """Tile with the carry-save compare in every step, as the RTL builds it."""
    pm = [0, 0, 0, 0]
    for k in range(1, STEPS + 1):
        bm = model.branch_metrics(window[k - 1], level_set)
        pm, forward_survivors, _ = acs_step(pm, bm, False, array_change(change, "forward", k))
    forward_pm = pm

    pm = [0, 0, 0, 0]
    previous_winners = None
    for k in range(1, STEPS + 1):
        bm = model.branch_metrics(window[WIDTH - k], level_set)
        pm, winners, exchanged = acs_step(pm, bm, True, array_change(change, "backward", k), previous_winners)
        previous_winners = winners
    result = model.merge(forward_pm, pm, forward_survivors, winners, exchanged, margin_thresh)
    return model.dec_sym_bits(result["symbols"]), result["margin"], result["low_margin"]


def tile_fast(window, level_set, change):
    """The same tile with the model's own steps everywhere but the changed one. Returns dec_sym and margin."""
    pm = [0, 0, 0, 0]
    for k in range(1, STEPS + 1):
        bm = model.branch_metrics(window[k - 1], level_set)
        if array_change(change, "forward", k):
            pm, forward_survivors, _ = acs_step(pm, bm, False, change)
        else:
            pm, forward_survivors = model.acs_forward_step(pm, bm)
    forward_pm = pm

    pm = [0, 0, 0, 0]
    history = []
    for k in range(1, STEPS + 1):
        bm = model.branch_metrics(window[WIDTH - k], level_set)
        if array_change(change, "backward", k):
            pm, winners, _ = acs_step(pm, bm, True, change)
        else:
            pm, winners = model.acs_backward_step(pm, bm)
        history.append(winners)
    backward_next = [history[-2][c] for c in history[-1]]
    result = model.merge(forward_pm, pm, forward_survivors, history[-1], backward_next, 0)
    return model.dec_sym_bits(result["symbols"]), result["margin"]


def changed_position(change):
    return change.step - 1 if change.array == "forward" else WIDTH - change.step


def metrics_before(window, level_set, change):
    """Path metrics that enter the changed step, which the change cannot reach."""
    pm = [0, 0, 0, 0]
    for k in range(1, change.step):
        if change.array == "forward":
            pm, _ = model.acs_forward_step(pm, model.branch_metrics(window[k - 1], level_set))
        else:
            pm, _ = model.acs_backward_step(pm, model.branch_metrics(window[WIDTH - k], level_set))
    return pm


def trigger_samples(change, level_set, pm, cache):
    """Samples of the changed step's position for which the changed compare reads differently."""
    key = (tuple(level_set), tuple(pm))
    if key not in cache:
        a, b = change.pair
        if change.array == "forward":
            level_a, level_b = model.level(level_set, a, change.state), model.level(level_set, b, change.state)
        else:
            level_a, level_b = model.level(level_set, change.state, a), model.level(level_set, change.state, b)
        samples = []
        for x in range(-64, 64):
            branch_a = model.branch_metric(x, level_a)
            branch_b = model.branch_metric(x, level_b)
            if beats(pm[a], branch_a, pm[b], branch_b) != beats(pm[a], branch_a, pm[b], branch_b, change):
                samples.append(x)
        cache[key] = samples
    return cache[key]


# Self-check of the unchanged compare

def random_metrics(rng):
    """Four metrics within 126 of each other, anywhere on the 512 circle."""
    base = rng.randrange(model.PM_MODULUS)
    return [(base + rng.randrange(127)) & MASK for _ in range(4)]


def self_check(rng, steps, windows):
    """Count the steps and windows on which the unchanged compare disagrees with the model."""
    failures = 0
    for _ in range(steps):
        pm = random_metrics(rng)
        bm = [[rng.choice((0, 63, rng.randrange(64))) for _ in range(4)] for _ in range(4)]
        backward = rng.random() < 0.5
        expected = model.acs_backward_step(pm, bm) if backward else model.acs_forward_step(pm, bm)
        got, winners, _ = acs_step(pm, bm, backward)
        if (got, winners) != expected:
            failures += 1

    for number in range(windows):
        alpha, scale = draw_setting(rng)
        level_set = model.levels(alpha, scale)
        window = draw_window(rng, level_set) if number % 2 else [rng.randrange(-64, 64) for _ in range(WIDTH)]
        margin_thresh = rng.randrange(128)
        reference = model.run_tile(window, level_set, margin_thresh, DEPTH)
        got = tile_compare(window, level_set, margin_thresh)
        if got != (reference["dec_sym"], reference["margin"], reference["low_margin"]):
            failures += 1
    return failures


# Stimulus

def draw_setting(rng):
    """ALPHA and SCALE: mostly a small scale under a strong tap, where candidates tie."""
    roll = rng.random()
    if roll < 0.6:
        return rng.randrange(12, 32), rng.randrange(1, 25)
    if roll < 0.8:
        return rng.randrange(32), rng.randrange(160, 256)
    return rng.randrange(32), rng.randrange(256)


def draw_window(rng, level_set):
    """Samples on the levels, between two levels, saturated or anywhere."""
    sorted_levels = sorted(set(level_set))
    previous = rng.randrange(4)
    noise = rng.choice((0, 1, 1, 2, 3))
    window = []
    for _ in range(WIDTH):
        current = rng.randrange(4)
        roll = rng.random()
        if roll < 0.55:
            x = model.level(level_set, previous, current) + rng.randint(-noise, noise)
        elif roll < 0.8:
            low, high = rng.choice(sorted_levels), rng.choice(sorted_levels)
            x = (low + high) // 2 + rng.randint(-1, 1)
        elif roll < 0.9:
            x = rng.choice((-64, -63, 62, 63))
        else:
            x = rng.randrange(-64, 64)
        window.append(model.saturate(x, model.SAMPLE_BITS))
        previous = current
    return window


# Search

def search(change, rng, count, bound, windows_per_setting=40):
    """Windows where the change alters dec_sym, at most bound windows drawn.

    The sample that the changed step reads is set to one for which the changed compare differs, given the
    metrics that enter the step, and the rest of the window is drawn at random.
    """
    found = []
    drawn = 0
    triggered = 0
    cache = {}
    while drawn < bound and len(found) < count:
        alpha, scale = draw_setting(rng)
        level_set = model.levels(alpha, scale)
        for _ in range(windows_per_setting):
            drawn += 1
            window = draw_window(rng, level_set)
            samples = trigger_samples(change, level_set, metrics_before(window, level_set, change), cache)
            if not samples:
                continue
            window[changed_position(change)] = rng.choice(samples)
            triggered += 1
            unchanged = tile_fast(window, level_set, None)
            changed = tile_fast(window, level_set, change)
            if unchanged[0] == changed[0]:
                continue
            found.append({"alpha": alpha, "scale": scale, "window": window,
                          "unchanged": unchanged, "changed": changed})
            break
    return found, drawn, triggered


def choose_margin(case):
    """MARGIN at which the low-margin flag differs as well, where the two margins differ."""
    margins = case["unchanged"][1], case["changed"][1]
    if margins[0] != margins[1]:
        return min(margins)
    return DEFAULT_MARGIN


def confirm(case, change):
    """The case again through the carry-save compare in every step, at its MARGIN."""
    level_set = model.levels(case["alpha"], case["scale"])
    unchanged = tile_compare(case["window"], level_set, case["margin"])
    changed = tile_compare(case["window"], level_set, case["margin"], change)
    reference = model.run_tile(case["window"], level_set, case["margin"], DEPTH)
    case["unchanged_flag"] = unchanged[2]
    case["changed_flag"] = changed[2]
    return (unchanged[:2] == case["unchanged"] and changed[:2] == case["changed"]
            and unchanged == (reference["dec_sym"], reference["margin"], reference["low_margin"]))


# Case file

def sv_list(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def case_text(cases, command):
    lines = [
        f"// Generated by tests/acs_compare/search.py ({command}); rerun it rather than editing this file",
        "package acs_compare_cases_pkg;",
        "",
        f"  localparam int ACS_CASE_DEPTH = {DEPTH};",
        f"  localparam int ACS_CASE_WIDTH = {WIDTH};",
        f"  localparam int ACS_CASE_COUNT = {len(cases)};",
        "",
        "  // sign-off survivor number of the change that each window tells apart",
        f"  localparam int ACS_CASE_SURVIVOR [ACS_CASE_COUNT] = {sv_list(c['survivor'] for c in cases)};",
        f"  localparam int ACS_CASE_ALPHA [ACS_CASE_COUNT] = {sv_list(c['alpha'] for c in cases)};",
        f"  localparam int ACS_CASE_SCALE [ACS_CASE_COUNT] = {sv_list(c['scale'] for c in cases)};",
        f"  localparam int ACS_CASE_MARGIN [ACS_CASE_COUNT] = {sv_list(c['margin'] for c in cases)};",
        "",
        "  // window positions 0 to 13; dec_sym, margin and flag at MARGIN of the tile as specified and with the change",
        "  localparam int ACS_CASE_WINDOW [ACS_CASE_COUNT][ACS_CASE_WIDTH] = '{",
    ]
    for index, case in enumerate(cases):
        separator = "," if index + 1 < len(cases) else ""
        lines.append(f"    // survivor {case['survivor']}: dec_sym {case['unchanged'][0]:08b} margin {case['unchanged'][1]}"
                     f" flag {int(case['unchanged_flag'])}, changed {case['changed'][0]:08b} margin {case['changed'][1]}"
                     f" flag {int(case['changed_flag'])}")
        lines.append(f"    {sv_list(case['window'])}{separator}")
    lines += ["  };", "", "endpackage", ""]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Search tile windows that expose changes of the ACS compare.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3, help="windows per change")
    parser.add_argument("--bound", type=int, default=60000, help="windows drawn per change at most")
    parser.add_argument("--change", action="append", choices=sorted(CHANGES),
                        help="change to search (repeatable, default the three survivors)")
    parser.add_argument("--check-windows", type=int, default=1500,
                        help="random windows on which the unchanged compare must match the model")
    parser.add_argument("--output", help=f"case file to write (default {CASE_FILE}, '-' for none)")
    args = parser.parse_args(argv)

    started = time.monotonic()
    rng = random.Random(args.seed)

    # unchanged compare against the model
    failures = self_check(rng, 20 * args.check_windows, args.check_windows)
    print(f"self-check: {20 * args.check_windows} steps and {args.check_windows} windows, {failures} differ from the model")
    if failures:
        print("SEARCH FAIL: the unchanged compare differs from the model")
        return 1

    names = args.change or list(SURVIVORS)
    cases = []
    missing = []
    for name in names:
        change = CHANGES[name]
        found, drawn, flips = search(change, rng, args.count, args.bound)
        print(f"{name}, {change.text}: {len(found)} of {args.count} windows after {drawn} drawn,"
              f" {flips} with the compare changed")
        for case in found:
            case["survivor"] = int(name.split("_")[1]) if name in SURVIVORS else 0
            case["margin"] = choose_margin(case)
            if not confirm(case, change):
                print(f"SEARCH FAIL: {name} window {case['window']} differs between the fast and the full tile")
                return 1
            print(f"  alpha {case['alpha']} scale {case['scale']} margin {case['margin']} window {case['window']}:"
                  f" dec_sym {case['unchanged'][0]:08b} -> {case['changed'][0]:08b},"
                  f" margin {case['unchanged'][1]} -> {case['changed'][1]}")
        if len(found) < args.count:
            missing.append(name)
        cases.extend(found)

    elapsed = time.monotonic() - started
    if missing:
        print(f"SEARCH FAIL: too few windows within {args.bound} for {', '.join(missing)} ({elapsed:.1f} s)")
        return 1

    output = args.output or os.path.join(ROOT, CASE_FILE)
    if output != "-":
        command = f"--seed {args.seed} --count {args.count} --bound {args.bound}"
        with open(output, "w") as handle:
            handle.write(case_text(cases, command))
        print(f"wrote {len(cases)} windows to {os.path.relpath(output)}")
    print(f"SEARCH PASS ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
