#!/usr/bin/env python3
"""Drop sources of the top's sign-off configuration, from the bumps that its floorplan writes."""

import argparse
import re
import sys

# M9 is thin, so one source at a bump's centre would overstate the drop. The floorplan lists the middle of each
# strap under a bump, and each is fed at points along the 17 um that the bump covers.
STRAP_POINTS_Y = (-8.0, -4.0, 0.0, 4.0, 8.0)


def bump_points(path):
    points = {"VDD": [], "VSS": []}
    with open(path) as bumps:
        header = bumps.readline().split()
        if header != ["net", "layer", "x_um", "y_um"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(bumps, start=2):
            words = line.split()
            if len(words) != 4 or words[0] not in points:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            net, layer, x, y = words
            for dy in STRAP_POINTS_Y:
                points[net].append((layer, float(x), float(y) + dy))
    for net, found in points.items():
        if not found:
            raise SystemExit(f"{path}: no bump on {net}")
    return points


def source_list(net, points):
    lines = [f"sources.{net} = ["]
    lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps")
    parser.add_argument("config")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true")
    action.add_argument("--update", action="store_true")
    arguments = parser.parse_args()

    points = bump_points(arguments.bumps)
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
        print(f"{arguments.config}: drop sources equal the {count} points of the bumps in {arguments.bumps}")
        return 0
    if arguments.check:
        print(f"{arguments.config}: drop sources differ from the bumps in {arguments.bumps}; run make top-sources")
        return 1
    with open(arguments.config, "w") as config:
        config.write(new_text)
    print(f"{arguments.config}: {count} drop sources written from {arguments.bumps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
