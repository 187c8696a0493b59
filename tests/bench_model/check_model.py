#!/usr/bin/env python3
"""Compare the testbench's SystemVerilog reference model with the Python model and the hand-worked cases."""

import argparse
import json
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import mlsd_model as model  # noqa: E402

MAX_DEPTH = 6
MAX_WINDOW = 4 + 2 * MAX_DEPTH
MAX_STEPS = MAX_DEPTH + 2
GRAY = (0b00, 0b01, 0b11, 0b10)


def build(build_dir, package):
    os.makedirs(build_dir, exist_ok=True)
    command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "model_check",
               "-Mdir", os.path.join(build_dir, "obj"), "-j", "4",
               package, os.path.join(ROOT, "tests", "bench_model", "model_check.sv"),
               "-o", "model_check"]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build_dir, "obj", "model_check")


def step_pairs(pairs):
    """Per-step (alpha, scale) padded to MAX_STEPS."""
    pairs = list(pairs) + [pairs[-1]] * (MAX_STEPS - len(pairs))
    return " ".join(f"{a} {s}" for a, s in pairs)


def cases(seed, count):
    """(input line, expected answer, label) triples."""
    rng = random.Random(seed)
    out = []

    # Hand-worked cases
    levels_cases = json.load(open(os.path.join(ROOT, "tests", "cases", "levels.json")))["cases"]
    for case in levels_cases:
        expected = f"L {int(case['lvl_data'], 16):032x} {model.slicer_threshold(case['scale_q'])}"
        out.append((f"L {case['alpha']} {case['scale_q']}", expected, f"levels.json {case['name']}"))
    slicer = json.load(open(os.path.join(ROOT, "tests", "cases", "slicer.json")))
    for case in slicer["thresholds"]:
        out.append((f"L 0 {case['scale_q']}", None, f"slicer.json scale {case['scale_q']}", case["threshold"]))
    for case in slicer["decisions"]:
        for x, symbol in zip(case["samples"], case["symbols"]):
            out.append((f"X {x} {case['threshold']}", f"X {symbol}", f"slicer.json x {x} t {case['threshold']}"))
    for name in ("tile_d2_ties", "tile_d6_wrap"):
        case = json.load(open(os.path.join(ROOT, "tests", "cases", name + ".json")))
        depth = case["depth"]
        window = case["window"] + [0] * (MAX_WINDOW - len(case["window"]))
        for threshold, flag in case["low_margin"]:
            line = f"T {depth} {threshold} " + " ".join(map(str, window)) + " " + step_pairs([(case["alpha"], case["scale_q"])])
            symbols = " ".join(map(str, case["symbols"]))
            out.append((line, f"T {symbols} {case['margin']} {int(flag)}", f"{name}.json threshold {threshold}"))

    # Random tiles and blocks against the Python model, with a level change inside the block
    for i in range(count):
        depth = rng.randint(2, 6)
        threshold = rng.choice([0, 4, rng.randint(0, 127)])
        pairs = [(rng.randint(0, 31), rng.randint(0, 255))]
        if rng.random() < 0.5:
            change = rng.randint(1, depth + 1)
            new = (rng.randint(0, 31), rng.randint(0, 255))
            pairs = [pairs[0]] * change + [new] * (depth + 2 - change)
        else:
            pairs = pairs * (depth + 2)
        sets = [model.levels(a, s) for a, s in pairs]
        style = rng.choice(["uniform", "extreme", "small", "zero"])

        def sample():
            if style == "uniform":
                return rng.randint(-64, 63)
            if style == "extreme":
                return rng.choice([-64, 63, -63, 62, rng.randint(-64, 63)])
            if style == "small":
                return rng.randint(-6, 6)
            return 0

        if i % 2 == 0:
            window = [sample() for _ in range(4 + 2 * depth)]
            result = model.run_tile(window, sets, threshold, depth)
            line = f"T {depth} {threshold} " + " ".join(map(str, window + [0] * (MAX_WINDOW - len(window)))) + " " + step_pairs(pairs)
            expected = "T " + " ".join(map(str, result["symbols"])) + f" {result['margin']} {int(result['low_margin'])}"
            out.append((line, expected, f"random tile {i} depth {depth}"))
        else:
            blocks = [[sample() for _ in range(48)] for _ in range(3)]
            if rng.random() < 0.2:
                blocks[0] = None
            if rng.random() < 0.2:
                blocks[2] = None
            decisions, flags = model.detect_block(blocks[0], blocks[1], blocks[2], sets, threshold, depth)
            word = 0
            for lane, code in enumerate(decisions):
                word |= code << (2 * lane)
            flag_word = sum(int(f) << j for j, f in enumerate(flags))
            filled = [b if b is not None else [0] * 48 for b in blocks]
            line = f"B {depth} {threshold} " + " ".join(str(x) for b in filled for x in b) + " " + step_pairs(pairs)
            out.append((line, f"B {word:024x} {flag_word:03x}", f"random block {i} depth {depth}"))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb", "bench_model"))
    parser.add_argument("--package", default=os.path.join(ROOT, "tb", "mlsd_ref_pkg.sv"),
                        help="reference package to check, for trying a broken copy")
    args = parser.parse_args()

    binary = build(args.build, args.package)
    all_cases = cases(args.seed, args.count)
    path = os.path.join(args.build, "cases.txt")
    with open(path, "w") as handle:
        for case in all_cases:
            handle.write(case[0] + "\n")
    run = subprocess.run([binary, f"+cases={path}"], check=True, capture_output=True, text=True)
    answers = [line for line in run.stdout.splitlines() if line[:2] in ("L ", "X ", "T ", "B ")]
    if len(answers) != len(all_cases):
        print(f"FAIL: {len(answers)} answers for {len(all_cases)} cases")
        return 1

    failures = 0
    for case, answer in zip(all_cases, answers):
        if case[1] is None:
            ok = int(answer.split()[2]) == case[3]
            expected = f"threshold {case[3]}"
        else:
            ok = answer.split() == case[1].split()
            expected = case[1]
        if not ok:
            failures += 1
            if failures <= 10:
                print(f"mismatch in {case[2]}: expected {expected}, got {answer}")
    print(f"{len(all_cases)} cases, {failures} mismatches")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
