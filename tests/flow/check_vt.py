#!/usr/bin/env python3
"""SLVT share of the cells, in the tile and over the top with its twelve tiles, from the latest DEF of each level."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import Def, ReadError, latest_def  # noqa: E402

SLVT_LIMIT_PCT = 32.0
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decap hold no logic, so they count neither way.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(layout, blocks):
    counts = {"SL": 0, "L": 0, "R": 0}
    instances = 0
    for component in layout.components.values():
        if component.master in blocks:
            instances += 1
            continue
        if PHYSICAL_ONLY.match(component.master):
            continue
        match = VT.search(component.master)
        if not match:
            raise ReadError(f"{layout.path}: cell {component.master} has no Vt suffix")
        counts[match.group(1)] += 1
    return counts, instances


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def line(name, counts):
    total = sum(counts.values())
    return (f"{name}: {total} cells, SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, "
            f"slvt_pct {share(counts):.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", help="default: the latest of build/mlsd_tile")
    parser.add_argument("--top-def", help="default: the latest of build/mlsd_top")
    parser.add_argument("--tile-only", action="store_true", help="judge the tile alone, while the top is not placed")
    args = parser.parse_args()
    tile_path = args.tile_def or latest_def("mlsd_tile")
    top_path = None if args.tile_only else args.top_def or latest_def("mlsd_top")
    print(f"Vt check: {tile_path}" + (f" and {top_path}" if top_path else ", tile alone"))

    misses = []
    try:
        tile = Def(tile_path)
        tile_counts, _ = count(tile, set())
        if not sum(tile_counts.values()):
            raise ReadError(f"{tile_path} has no cells")
        print(f"  {line('tile', tile_counts)}")
        if share(tile_counts) > SLVT_LIMIT_PCT:
            misses.append(f"tile SLVT share {share(tile_counts):.2f}% is over {SLVT_LIMIT_PCT:g}%")

        if top_path:
            top = Def(top_path)
            top_counts, tiles = count(top, {tile.design})
            if tiles != 12:
                raise ReadError(f"{top_path} holds {tiles} tiles, not 12")
            overall = {vt: top_counts[vt] + tiles * tile_counts[vt] for vt in top_counts}
            print(f"  {line('top alone', top_counts)}")
            print(f"  {line('overall, top and 12 tiles', overall)}")
            if share(overall) > SLVT_LIMIT_PCT:
                misses.append(f"overall SLVT share {share(overall):.2f}% is over {SLVT_LIMIT_PCT:g}%")
    except ReadError as error:
        print(f"VT FAIL: cannot check: {error}")
        return 2

    for text in misses:
        print(f"  MISS {text}")
    scope = "tile" if args.tile_only else "tile and overall"
    if misses:
        print(f"VT {scope} FAIL: {len(misses)} misses (limit {SLVT_LIMIT_PCT:g}%)")
        return 1
    print(f"VT {scope} PASS (limit {SLVT_LIMIT_PCT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
