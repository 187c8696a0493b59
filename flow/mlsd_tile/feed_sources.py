#!/usr/bin/env python3
"""Drop sources of the tile's sign-off configuration, from the feed points that its floorplan writes."""

import argparse
import re
import sys


def feed_points(path):
    points = {"VDD": [], "VSS": []}
    with open(path) as feed:
        header = feed.readline().split()
        if header != ["net", "layer", "x_um", "y_um"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(feed, start=2):
            words = line.split()
            if len(words) != 4 or words[0] not in points:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            net, layer, x, y = words
            points[net].append((layer, float(x), float(y)))
    for net, found in points.items():
        if not found:
            raise SystemExit(f"{path}: no feed point on {net}")
    return points


def source_list(net, points):
    lines = [f"sources.{net} = ["]
    lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feed")
    parser.add_argument("config")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true")
    action.add_argument("--update", action="store_true")
    arguments = parser.parse_args()

    points = feed_points(arguments.feed)
    with open(arguments.config) as config:
        text = config.read()

    new_text = text
    for net in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{net} = \[\n(?:.*\n)*?\]$", re.MULTILINE)
        if len(pattern.findall(new_text)) != 1:
            raise SystemExit(f"{arguments.config}: needs one multi-line sources.{net} list")
        new_text = pattern.sub(source_list(net, points[net]), new_text)

    if new_text == text:
        print(f"{arguments.config}: drop sources equal the {sum(map(len, points.values()))} feed points")
        return 0
    # The drop check must be fed exactly where the top's M6 straps cross the tile's M5, so any difference fails.
    if arguments.check:
        print(f"{arguments.config}: drop sources differ from the feed points in {arguments.feed}; run make tile-sources")
        return 1
    with open(arguments.config, "w") as config:
        config.write(new_text)
    print(f"{arguments.config}: drop sources written from {arguments.feed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
