#!/usr/bin/env python3
"""Drop sources of the top's sign-off configuration, from the bump pads that its floorplan writes."""

import argparse
import re
import sys

# M9 is thin, so one source at a pad's centre would overstate the drop. Each pad is fed at points spread over the
# part of its net's M9 strap (8 um wide) that the 16 um pad covers.
STRAP_POINTS_X = (-3.0, 0.0, 3.0)
STRAP_POINTS_Y = (-7.0, -3.5, 0.0, 3.5, 7.0)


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
            for dx in STRAP_POINTS_X:
                for dy in STRAP_POINTS_Y:
                    points[net].append((layer, float(x) + dx, float(y) + dy))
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
