#!/usr/bin/env python3
"""Vector file of the depth check, in the reference model's vector format."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import mlsd_model as model  # noqa: E402


def stream_plan(rng, count, gap_prob, independent_prob):
    """Kind and valid flag of every block, built from runs.

    A run is a gap of invalid blocks, a run of independent blocks or a run of channel blocks, in proportion to the two
    probabilities and the rest.

    Channel blocks continue one PAM4 symbol stream, so neighbours are related through the tap.
    Independent blocks are uniform over the whole sample range and share nothing with their neighbours.
    """
    kinds = []
    valids = []
    while len(kinds) < count:
        roll = rng.random()

        # gap of one to three invalid blocks
        if roll < gap_prob:
            length = rng.randint(1, 3)
            kinds.extend(["channel"] * length)
            valids.extend([False] * length)

        # run of independent blocks
        elif roll < gap_prob + independent_prob:
            length = rng.randint(1, 4)
            kinds.extend(["independent"] * length)
            valids.extend([True] * length)

        # run of channel blocks
        else:
            length = rng.randint(1, 12)
            kinds.extend(["channel"] * length)
            valids.extend([True] * length)
    return kinds[:count], valids[:count]


def crossing_tile(depth):
    """Innermost tile whose window reaches into the previous block, and the lanes it takes there."""
    tile = (depth + 3) // 4 - 1
    return tile, depth - 4 * tile


def edge_window(rng, pool, depth, side, level_set, thresh):
    """A window of the crossing tile whose decisions depend on the lanes across the block edge.

    Deep in a window the warm-up lanes rarely change a decision, so without this the reach of tiles 1 and 10 at depths 5
    and 6 went unseen in a whole run. A window drawn from a noisy channel is kept when one of three random replacements of
    its lanes across the edge changes the tile's decisions.
    """
    width = model.window_length(depth)
    _, reach = crossing_tile(depth)
    outside = range(reach) if side == "left" else range(width - reach, width)
    for _ in range(100000):
        start = rng.randrange(len(pool) - width)
        window = pool[start:start + width]
        decisions, _ = model.detect_tile(window, level_set, thresh, depth)
        for _ in range(3):
            trial = list(window)
            for position in outside:
                trial[position] = rng.randint(-64, 63)
            if model.detect_tile(trial, level_set, thresh, depth)[0] != decisions:
                return window
    raise RuntimeError(f"no edge-sensitive window found at depth {depth}")


def place_window(stream, target, tile, window, depth):
    """Write a tile window of block target into the stream, across the block edge."""
    lanes = model.LANES
    for position, sample in enumerate(window):
        lane = 4 * tile - depth + position
        block = target + lane // lanes
        stream[block][lane % lanes] = sample


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--alpha", type=int, default=16)
    parser.add_argument("--scale", type=int, default=80, help="SCALE register (value/8)")
    parser.add_argument("--thresh", type=int, default=4, help="MARGIN register")
    parser.add_argument("--noise", type=float, default=3.0, help="noise sigma in LSB")
    parser.add_argument("--gap-prob", type=float, default=0.3, help="share of runs that are gaps")
    parser.add_argument("--independent-prob", type=float, default=0.25, help="share of runs of independent blocks")
    parser.add_argument("--edge-prob", type=float, default=0.4, help="share of edges between valid blocks made sensitive")
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args(argv)

    model.check_depth(args.depth)
    lanes = model.LANES
    rng = random.Random(args.seed + 2)
    kinds, valids = stream_plan(rng, args.blocks, args.gap_prob, args.independent_prob)

    # samples
    _, channel_samples = model.channel(args.seed, args.blocks * lanes, args.alpha, args.scale, args.noise)
    stream = []
    for b, kind in enumerate(kinds):
        if kind == "independent":
            stream.append([rng.randint(-64, 63) for _ in range(lanes)])
        else:
            stream.append(channel_samples[lanes * b:lanes * (b + 1)])

    # Edge-sensitive windows, alternately for the crossing tile of the later block and its mirror in the earlier block.
    # An edge next to an edited one is left alone, so each block takes part in one edit at most.
    level_set = model.levels(args.alpha, args.scale)
    _, pool = model.channel(args.seed + 3, 400 * lanes, args.alpha, args.scale, 2 * args.noise)
    tile, _ = crossing_tile(args.depth)
    edited = {"left": 0, "right": 0}
    side = "left"
    b = 1
    while b < args.blocks:
        if valids[b - 1] and valids[b] and rng.random() < args.edge_prob:
            window = edge_window(rng, pool, args.depth, side, level_set, args.thresh)
            if side == "left":
                place_window(stream, b, tile, window, args.depth)
            else:
                place_window(stream, b - 1, model.TILES - 1 - tile, window, args.depth)
            edited[side] += 1
            side = "right" if side == "left" else "left"
            b += 2
        else:
            b += 1

    # expected decisions and flags
    results = model.detect_stream(stream, valids, [(0, level_set)], [(0, args.thresh)], args.depth)
    threshold = model.slicer_threshold(args.scale)

    # same line format as model.write_vectors
    with open(args.output, "w") as out:
        out.write(f"# arve-mlsd depth check seed {args.seed} noise {args.noise} "
                  f"gap_prob {args.gap_prob} independent_prob {args.independent_prob} edge_prob {args.edge_prob}\n")
        out.write(f"depth {args.depth}\n")
        out.write(f"thresh {args.thresh}\n")
        out.write(f"levels 0 {args.alpha} {args.scale} {model.hex_field(model.level_bus(level_set), 128)}\n")
        for b, (decisions, flags) in enumerate(results):
            sliced = [model.GRAY[model.slicer(x if valids[b] else 0, threshold)] for x in stream[b]]
            out.write("block {} {} {} {} {} {}\n".format(
                b, int(valids[b]),
                model.hex_field(model.pack(stream[b], model.SAMPLE_BITS), 336),
                model.hex_field(model.pack(decisions, 2), 96),
                model.hex_field(model.pack([int(f) for f in flags], 1), 12),
                model.hex_field(model.pack(sliced, 2), 96)))

    # read back with the model's own parser
    with open(args.output) as vector_file:
        vectors = model.read_vectors(vector_file)
    valid_count = sum(block["valid"] for block in vectors["blocks"])
    independent_count = sum(1 for kind, valid in zip(kinds, valids) if valid and kind == "independent")
    low_count = [sum(block["low_margin"][tile] for block in vectors["blocks"] if block["valid"])
                 for tile in range(model.TILES)]
    print(f"vectors: depth {args.depth} blocks {len(vectors['blocks'])} valid {valid_count} "
          f"independent {independent_count} edges tile {tile} {edited['left']} tile {model.TILES - 1 - tile} "
          f"{edited['right']} low_margin {' '.join(str(n) for n in low_count)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
