#!/usr/bin/env python3
"""Port arcs of the top's timing models, as the chip reads them: the decision outputs' clock-to-output delay at the
specification's 4 fF load and the sample inputs' setup and hold, each at a clock edge of zero slew at the clock pin,
over every port of the group."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_views import attribute, blocks, library  # noqa: E402

DECISION_LOAD_FF = 4.0
DECISIONS = re.compile(r"^dec_(data\[\d+\]|valid)$")
SAMPLES = re.compile(r"^smp_(data\[\d+\]|valid)$")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def templates(body):
    """{name: (index_1, index_2)} of the library's table templates"""
    found = {}
    for name, template in blocks(body, "lu_table_template"):
        first = re.search(r'index_1\s*\(\s*"([^"]*)"', template)
        second = re.search(r'index_2\s*\(\s*"([^"]*)"', template)
        found[name] = (numbers(first.group(1)) if first else [], numbers(second.group(1)) if second else [])
    return found


def first_row_at(table, template, load):
    """The table's value at its first index_1 entry, interpolated on index_2 at load where there is one."""
    values = re.search(r'values\s*\(([^;]*)\)\s*;', table)
    if not values:
        raise ValueError("table without values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    first, second = template
    if not second:
        return rows[0][0]
    row = rows[0]
    if load <= second[0]:
        return row[0]
    for low, high, left, right in zip(second, second[1:], row, row[1:]):
        if load <= high:
            return left + (right - left) * (load - low) / (high - low)
    raise ValueError(f"load {load} beyond the table")


def arcs(path):
    """{(group, arc): [(value, port)]} of one model"""
    body = library(path)
    shapes = templates(body)
    found = {}
    for pin, pin_body in blocks(body, "pin"):
        group = "decisions" if DECISIONS.match(pin) else "samples" if SAMPLES.match(pin) else None
        if group is None:
            continue
        for _, timing in blocks(pin_body, "timing"):
            if attribute(timing, "related_pin") != "core_clk":
                continue
            kind = attribute(timing, "timing_type")
            if group == "decisions" and kind == "rising_edge":
                arc = "clock to output, early" if attribute(timing, "sdf_cond") else "clock to output, late"
                tables = ("cell_rise", "cell_fall")
            elif group == "samples" and kind in ("setup_rising", "hold_rising"):
                arc = "setup" if kind == "setup_rising" else "hold"
                tables = ("rise_constraint", "fall_constraint")
            else:
                continue
            for table_name in tables:
                for template_name, table in blocks(timing, table_name):
                    if template_name not in shapes:
                        raise ValueError(f"{path}: no template {template_name}")
                    value = first_row_at(table, shapes[template_name], DECISION_LOAD_FF)
                    found.setdefault((group, arc), []).append((value, pin))
    if not found:
        raise ValueError(f"{path} has no port arcs of core_clk")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="CORNER=MODEL.lib")
    args = parser.parse_args()
    print(f"{'group':<10} {'arc':<24} {'corner':<6} {'least ps':>9} {'most ps':>9}  port of the most")
    try:
        for view in args.views:
            corner, path = view.split("=", 1)
            for (group, arc), values in sorted(arcs(path).items()):
                least = min(values)
                most = max(values)
                print(f"{group:<10} {arc:<24} {corner:<6} {least[0]:9.1f} {most[0]:9.1f}  {most[1]}")
    except (OSError, ValueError) as error:
        print(f"PORT ARCS FAIL: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
