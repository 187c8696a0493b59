#!/usr/bin/env python3
"""The top's timing models against its routed netlist, port group by port group at each corner."""

import argparse
import os
import sys

# Each group is timed in the mode in which its ports work, scan in shift and the rest in func. A clock's group is
# its minimum period, a setup figure alone.
GROUPS = [("samples", "func", ("setup", "hold")), ("decisions", "func", ("setup", "hold")),
          ("apb", "func", ("setup", "hold")), ("scan", "shift", ("setup", "hold")),
          ("core_clk", "func", ("setup",)), ("pclk", "func", ("setup",))]
CORNERS = ("ss", "ff")

# Once the routed side leaves out the shared clock path credit, both sides time the same paths with the same
# constraints and delays. What is left is the model's interpolation in its slew and load tables, and the lumped pin
# load that a port's driver sees around the model where the routed top has the wire, under 1 ps on every row of this
# top. 5 ps leaves room for that and stays below what the slow corner's delays in the FF model move each row (16 ps
# at the least, in the cases).
TOLERANCE_PS = 5.0


def read(path):
    """{(group, check): (slack, slack with the shared clock path, path)}"""
    if not os.path.isfile(path):
        raise ValueError(f"missing file {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(maxsplit=5)
            if not words or words[0] == "reference":
                continue
            if words[0] != "slack" or len(words) < 5:
                raise ValueError(f"{path}:{number}: unread line {line.strip()[:80]}")
            group, check, slack, credited = words[1:5]
            where = words[5].strip().strip("{}") if len(words) > 5 else ""
            slacks[(group, check)] = (None if slack == "none" else float(slack),
                                      None if credited == "none" else float(credited), where)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the results, ROLE_MODE_CORNER.txt")
    args = parser.parse_args()

    try:
        results = {(role, mode, corner): read(os.path.join(args.folder, f"{role}_{mode}_{corner}.txt"))
                   for role in ("routed", "model") for mode in ("func", "shift") for corner in CORNERS}
    except ValueError as error:
        print(f"MODEL CHECK FAIL: cannot compare: {error}")
        return 2

    print(f"model check of mlsd_top: slack in ps, model against routed, tolerance {TOLERANCE_PS:.0f} ps; credit is "
          f"what the shared clock path adds to the routed slack in sign-off's reading")
    print(f"{'group':<10} {'mode':<6} {'corner':<6} {'check':<6} {'model':>9} {'routed':>9} {'difference':>10} "
          f"{'credit':>7}  result")
    failures = 0
    rows = 0
    for group, mode, checks in GROUPS:
        for corner in CORNERS:
            for check in checks:
                model = results[("model", mode, corner)].get((group, check))
                routed = results[("routed", mode, corner)].get((group, check))
                rows += 1
                if model is None or routed is None or model[0] is None or routed[0] is None:
                    failures += 1
                    print(f"{group:<10} {mode:<6} {corner:<6} {check:<6} {'none':>9} {'none':>9} {'':>10} {'':>7}  "
                          f"no path FAIL")
                    continue
                difference = model[0] - routed[0]
                credit = routed[1] - routed[0] if routed[1] is not None else 0.0
                result = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
                if result == "FAIL":
                    failures += 1
                print(f"{group:<10} {mode:<6} {corner:<6} {check:<6} {model[0]:9.1f} {routed[0]:9.1f} "
                      f"{difference:+10.1f} {credit:+7.1f}  {result}")
    if not rows:
        print("MODEL CHECK FAIL: no rows")
        return 2
    if failures:
        print(f"MODEL CHECK FAIL: {failures} of {rows} rows differ by more than {TOLERANCE_PS:.0f} ps")
        return 1
    print(f"MODEL CHECK PASS: {rows} rows within {TOLERANCE_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
