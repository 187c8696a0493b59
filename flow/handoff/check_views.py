#!/usr/bin/env python3
"""Timing views of one block: each file's header against its corner, and each corner's delays against the next
slower corner's."""

import argparse
import re
import sys

# nominal voltage and temperature of the kit's corners, from the slowest to the fastest
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

# On these views a faster corner's clock-to-output, clock tree delay and minimum period are 0.54 to 0.83 of the
# next slower corner's, since the wires do not speed up with the cells. A view written with another corner's
# delays reads about 1.
MOST_RATIO = 0.9


def blocks(text, keyword):
    """(argument, body) of every group KEYWORD("argument") { ... } in text, braces matched."""
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unclosed {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():index - 1]


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*([^;]+);", text, re.M)
    return match.group(1).strip().strip('"') if match else None


def library(path):
    """The body of a view's one library group."""
    with open(path) as handle:
        text = handle.read()
    libraries = list(blocks(text, "library"))
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    return libraries[0][1]


def read(path):
    """Header figures and {(pin, related pin, timing type, early or late, table): first value} of a view."""
    body = library(path)
    supply = re.search(r'voltage_map\s*\(\s*"?VDD"?\s*,\s*([-0-9.]+)\s*\)', body)
    header = {"nom_voltage": attribute(body, "nom_voltage"), "nom_temperature": attribute(body, "nom_temperature"),
              "VDD": supply.group(1) if supply else None}
    cells = list(blocks(body, "cell"))
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    values = {}
    for pin, pin_body in blocks(cells[0][1], "pin"):
        for _, timing in blocks(pin_body, "timing"):
            kind = attribute(timing, "timing_type")
            if kind not in ("rising_edge", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            side = "early" if attribute(timing, "sdf_cond") else "late"
            for table in ("cell_rise", "cell_fall", "rise_constraint"):
                found = re.search(rf'\b{table}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*"([^"]+)"', timing)
                if found:
                    first = float(found.group(1).split(",")[0])
                    values[(pin, attribute(timing, "related_pin"), kind, side, table)] = first
    if not values:
        raise ValueError(f"{path} has no clock-to-output, clock tree or period values")
    return header, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", metavar="CORNER=FILE", help="a view of each corner, for example ss=a.lib")
    args = parser.parse_args()

    views = {}
    for item in args.views:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            print(f"VIEWS FAIL: unread argument {item}")
            return 2
        views[corner] = path

    failures = []
    read_views = {}
    try:
        for corner, path in views.items():
            header, values = read(path)
            read_views[corner] = values
            voltage, temperature = CORNERS[corner]
            for key, expected in (("nom_voltage", voltage), ("VDD", voltage), ("nom_temperature", temperature)):
                figure = header[key]
                if figure is None or abs(float(figure) - expected) > 1e-6:
                    failures.append(f"{path}: {key} is {figure}, not {expected:g} of {corner}")
            print(f"  {corner}: {path}, {header['nom_voltage']} V, {header['nom_temperature']} C, {len(values)} values")
    except (OSError, ValueError) as error:
        print(f"VIEWS FAIL: cannot read: {error}")
        return 2

    # each corner against the next slower one that is given
    order = [corner for corner in CORNERS if corner in read_views]
    for slower, faster in zip(order, order[1:]):
        slow, fast = read_views[slower], read_views[faster]
        if set(slow) != set(fast):
            failures.append(f"{views[slower]} and {views[faster]} have different arcs")
            continue
        ratios = sorted(((fast[key] / slow[key], key) for key in slow if slow[key] > 0), key=lambda item: item[0])
        worst, key = ratios[-1]
        print(f"  {faster} against {slower}: {len(ratios)} values, ratio {ratios[0][0]:.2f} to {worst:.2f}")
        for ratio, key in ratios:
            if ratio > MOST_RATIO:
                failures.append(f"{views[faster]}: {key[2]} of {key[0]} ({key[3]}, {key[4]}) is {ratio:.2f} of "
                                f"{slower}'s")

    for text in failures[:10]:
        print(f"  MISS {text}")
    if len(failures) > 10:
        print(f"  ... {len(failures) - 10} more")
    if failures:
        print(f"VIEWS FAIL: {len(failures)} misses")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
