#!/usr/bin/env python3
"""Bit slices of the tile: every path-metric and survivor flop in the column and row that the slice report assigns."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import Def, ReadError, kit_lef, latest_def  # noqa: E402

HEADER = ["flop", "array", "step", "state", "bit", "column", "x", "(um)", "row", "placed", "x", "y", "(um)"]
LINE = re.compile(r"^(\S+)\s+(forward|backward)\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)-(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
SLICE_FLOP = re.compile(r"^(forward|backward)_step\[\d+\]\.u_acs\.(path_metric|survivor)\[\d+\]")

# Repair names its tie cells after the flop that they feed, so the master tells the flops apart.
FLOP_MASTER = re.compile(r"^(SDF|DFF)")


def read_report(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing file {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[0].split() != HEADER:
        raise ReadError(f"{path} does not start with the slice report's header")
    entries = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ReadError(f"{path}:{number}: unread line {line.strip()[:80]}")
        name, array, step, state, bit, left, right, row, _, _ = match.groups()
        entries.append({"name": name, "array": array, "step": int(step), "state": int(state), "bit": int(bit),
                        "left": round(float(left) * 1000), "right": round(float(right) * 1000), "row": int(row)})
    if not entries:
        raise ReadError(f"{path} assigns no flops")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/mlsd_tile/3_place_slices.rpt")
    parser.add_argument("--def", dest="def_path", help="routed or placed DEF (default: the latest of build/mlsd_tile)")
    args = parser.parse_args()
    def_path = args.def_path or latest_def("mlsd_tile")
    print(f"slice check of mlsd_tile: {args.report} against {def_path}")

    try:
        entries = read_report(args.report)
        layout = Def(def_path)
        if layout.dbu != 1000:
            raise ReadError(f"{def_path} has {layout.dbu} units a micron, not 1000")
        lef = kit_lef()
        rows = sorted(row["y"] for row in layout.rows)

        misses = []
        outside_column = 0
        outside_row = 0
        worst = 0
        steps = set()
        for entry in entries:
            steps.add((entry["array"], entry["step"]))
            component = layout.components.get(entry["name"])
            if component is None:
                misses.append(f"{entry['name']} is not in the DEF")
                continue
            if component.x is None:
                misses.append(f"{entry['name']} is not placed")
                continue
            if entry["row"] >= len(rows):
                raise ReadError(f"row {entry['row']} of {entry['name']} is beyond the {len(rows)} rows")
            width = round(lef.size(component.master)[0] * 1000)
            excursion = max(entry["left"] - component.x, component.x + width - entry["right"], 0)
            worst = max(worst, excursion)
            if excursion:
                outside_column += 1
                misses.append(f"{entry['name']} at x {component.x / 1000:.3f} um ({width / 1000:.3f} wide) is outside "
                              f"its column {entry['left'] / 1000:.3f}-{entry['right'] / 1000:.3f}")
            if component.y != rows[entry["row"]]:
                outside_row += 1
                misses.append(f"{entry['name']} at y {component.y / 1000:.3f} um is not in its row {entry['row']} "
                              f"(y {rows[entry['row']] / 1000:.3f})")

        assigned = {entry["name"] for entry in entries}
        unassigned = sorted(name for name, component in layout.components.items()
                            if SLICE_FLOP.match(name) and FLOP_MASTER.match(component.master) and name not in assigned)
        for name in unassigned:
            misses.append(f"{name} has no slice in the report")
    except ReadError as error:
        print(f"SLICES mlsd_tile FAIL: cannot check: {error}")
        return 2

    for text in misses[:20]:
        print(f"  MISS {text}")
    if len(misses) > 20:
        print(f"  ... {len(misses) - 20} more")
    print(f"  flops {len(entries)} in {len(steps)} steps: {len(entries) - outside_column} in their column, "
          f"{len(entries) - outside_row} in their row; worst excursion {worst / 1000:.3f} um; unassigned {len(unassigned)}")
    if misses:
        print(f"SLICES mlsd_tile FAIL: {len(misses)} misses")
        return 1
    print("SLICES mlsd_tile PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
