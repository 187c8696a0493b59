#!/usr/bin/env python3
"""The top's port groups around its timing models against a margin, and the margin against the readings it covers.

Every port group's setup and hold at SS and FF around the hand-off models, without the credit of the clock path that
a port register shares with the budgets' reference register, must be at least the margin. The margin must cover the
largest difference, for the same group, check and corner, between the model check, the routed top timed without the
credit, and flat timing of the top with its twelve tiles without the credit, alone and with the tiles' shapes under
the top's wires. Flat timing runs the functional mode, setup at SS and hold at FF, so the scan group, which the model
check times in shift, and the other two corner and check pairs are compared between the first two readings alone.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from compare import read  # noqa: E402

GROUPS = [("samples", "func"), ("decisions", "func"), ("apb", "func"), ("scan", "shift")]
CHECKS = [("setup", "ss"), ("hold", "ss"), ("setup", "ff"), ("hold", "ff")]
FLAT_VARIANTS = ("none", "heaviest", "everywhere", "placed")
FLAT_LINE = re.compile(r"^PORTS (\S+) (setup|hold) (ss|ff): slack (-?[0-9.]+) ps, without the credit (-?[0-9.]+) ps, "
                       r"endpoint (\S+)$")


class Unread(Exception):
    pass


def read_model_check(path):
    """{(group, check): (slack without the credit, path)} of one ROLE_MODE_CORNER.txt"""
    try:
        found = read(path)
    except ValueError as error:
        raise Unread(str(error))
    for (group, check), (slack, _, where) in found.items():
        if slack is None:
            raise Unread(f"{path}: no path for {group} {check}")
    return {key: (slack, where) for key, (slack, _, where) in found.items()}


def read_flat(path):
    """{(group, check, corner): (slack without the credit, endpoint)} of one flat session's log"""
    if not os.path.isfile(path):
        raise Unread(f"missing file {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("PORTS "):
                match = FLAT_LINE.match(line.rstrip("\n"))
                if not match:
                    raise Unread(f"{path}: unread line {line.strip()[:80]}")
                group, check, corner, _, plain, endpoint = match.groups()
                found[(group, check, corner)] = (float(plain), endpoint)
    if not found:
        raise Unread(f"{path} has no port group lines")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model-check", required=True, help="the model check's folder, ROLE_MODE_CORNER.txt")
    parser.add_argument("--flat", required=True, help="the tile under the top's folder, flat_VARIANT_CORNER.log")
    parser.add_argument("--margin", type=float, required=True, help="the margin in ps")
    args = parser.parse_args()

    try:
        model = {(mode, corner): read_model_check(os.path.join(args.model_check, f"model_{mode}_{corner}.txt"))
                 for mode in ("func", "shift") for corner in ("ss", "ff")}
        routed = {(mode, corner): read_model_check(os.path.join(args.model_check, f"routed_{mode}_{corner}.txt"))
                  for mode in ("func", "shift") for corner in ("ss", "ff")}
        flat = {(variant, corner): read_flat(os.path.join(args.flat, f"flat_{variant}_{corner}.log"))
                for variant in FLAT_VARIANTS for corner in ("ss", "ff")}
        rows = []
        for group, mode in GROUPS:
            for check, corner in CHECKS:
                key = (group, check)
                if key not in model[(mode, corner)] or key not in routed[(mode, corner)]:
                    raise Unread(f"no {group} {check} row at {corner} in the model check")
                readings = {"model": model[(mode, corner)][key][0], "routed": routed[(mode, corner)][key][0]}
                flat_side = "setup" if corner == "ss" else "hold"
                if mode == "func" and check == flat_side:
                    for variant in FLAT_VARIANTS:
                        found = flat[(variant, corner)].get((group, check, corner))
                        if found is None:
                            raise Unread(f"flat_{variant}_{corner}.log has no {group} {check} line")
                        readings[f"flat_{variant}"] = found[0]
                rows.append((group, mode, check, corner, readings, model[(mode, corner)][key][1]))
    except Unread as error:
        print(f"MARGIN FAIL: cannot check: {error}")
        return 2

    print(f"port groups around the models, without the credit, in ps; margin {args.margin:g} ps")
    header = ["model", "routed"] + [f"flat_{variant}" for variant in FLAT_VARIANTS]
    print(f"{'group':<10} {'mode':<6} {'check':<6} {'corner':<6} " + " ".join(f"{name:>15}" for name in header)
          + f" {'difference':>10}  result")
    largest = (0.0, "")
    failures = []
    for group, mode, check, corner, readings, where in rows:
        difference = max(readings.values()) - min(readings.values())
        if difference > largest[0]:
            largest = (difference, f"{group} {check} {corner}")
        result = "PASS" if readings["model"] >= args.margin else "FAIL"
        if result == "FAIL":
            failures.append(f"{group} {check} {corner} {readings['model']:.1f} ps ({where})")
        cells = " ".join(f"{readings[name]:15.1f}" if name in readings else f"{'':>15}" for name in header)
        print(f"{group:<10} {mode:<6} {check:<6} {corner:<6} {cells} {difference:10.1f}  {result}")
    print(f"largest difference between the readings: {largest[0]:.1f} ps ({largest[1]})")
    if largest[0] > args.margin:
        failures.append(f"the margin of {args.margin:g} ps is below the largest difference of {largest[0]:.1f} ps")
    if failures:
        print(f"MARGIN FAIL: {'; '.join(failures)}")
        return 1
    print(f"MARGIN PASS: {len(rows)} rows at or above {args.margin:g} ps, which covers the largest difference of "
          f"{largest[0]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
