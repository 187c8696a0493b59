#!/usr/bin/env python3
"""Drop sources of a sign-off configuration, from the supply points that a floorplan writes."""

import argparse
import re
import sys


def supply_points(path, spread):
    points = {"VDD": [], "VSS": []}
    with open(path) as listing:
        header = listing.readline().split()
        if header != ["net", "layer", "x_um", "y_um"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(listing, start=2):
            words = line.split()
            if len(words) != 4 or words[0] not in points:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            net, layer, x, y = words
            for dy in spread:
                points[net].append((layer, float(x), float(y) + dy))
    for net, found in points.items():
        if not found:
            raise SystemExit(f"{path}: no point on {net}")
    return points


def source_list(net, points):
    lines = [f"sources.{net} = ["]
    lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("config")
    parser.add_argument("--spread", default="0", help="y offsets in um at which each listed point is fed")
    parser.add_argument("--target", required=True, help="the make target that writes the sources")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true")
    action.add_argument("--update", action="store_true")
    arguments = parser.parse_args()

    spread = [float(dy) for dy in arguments.spread.split(",")]
    points = supply_points(arguments.points, spread)
    with open(arguments.config) as config:
        text = config.read()

    new_text = text
    for net in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{net} = \[\n(?:.*\n)*?\]$", re.MULTILINE)
        if len(pattern.findall(new_text)) != 1:
            raise SystemExit(f"{arguments.config}: needs one multi-line sources.{net} list")
        new_text = pattern.sub(source_list(net, points[net]), new_text)

    count = sum(map(len, points.values()))
    if new_text == text:
        print(f"{arguments.config}: drop sources equal the {count} points from {arguments.points}")
        return 0
    # The drop check must be fed exactly where the floorplan puts the supply, so any difference fails.
    if arguments.check:
        print(f"{arguments.config}: drop sources differ from {arguments.points}; run make {arguments.target}")
        return 1
    with open(arguments.config, "w") as config:
        config.write(new_text)
    print(f"{arguments.config}: {count} drop sources written from {arguments.points}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
