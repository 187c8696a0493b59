#!/usr/bin/env python3
"""Bit-exact reference model of the Arve-MLSD detector."""

import argparse
import math
import random
import sys

AMPLITUDE = (-3, -1, 1, 3)
GRAY = (0b00, 0b01, 0b11, 0b10)
LANES = 48
TILES = 12
OWNED = 4
SAMPLE_BITS = 7
LEVEL_BITS = 8
BM_MAX = 63
PM_MODULUS = 512
PM_SIGN_BIT = 256
MIN_DEPTH = 2
MAX_DEPTH = 6


# Fixed-point helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_away(numerator, denominator):
    """Round numerator/denominator to nearest, ties away from zero."""
    magnitude = (abs(numerator) + denominator // 2) // denominator
    return -magnitude if numerator < 0 else magnitude


def check_sample(x):
    if not -64 <= x <= 63:
        raise ValueError(f"sample {x} is outside 7-bit two's complement")


def check_depth(depth):
    if not MIN_DEPTH <= depth <= MAX_DEPTH:
        raise ValueError(f"depth {depth} is outside {MIN_DEPTH}..{MAX_DEPTH}")


def window_length(depth):
    return OWNED + 2 * depth


# Levels and slicer

def levels(alpha, scale_q):
    """Expected levels e(p,c) of one level set, index 4p+c."""
    if not 0 <= alpha <= 31:
        raise ValueError(f"alpha {alpha} is outside 0..31")
    if not 0 <= scale_q <= 255:
        raise ValueError(f"scale {scale_q} is outside 0..255")
    table = []
    for previous in range(4):
        for current in range(4):
            n = scale_q * (32 * AMPLITUDE[current] + alpha * AMPLITUDE[previous])
            table.append(saturate(round_half_away(n, 256), LEVEL_BITS))
    return table


def level(level_set, previous, current):
    return level_set[4 * previous + current]


def slicer_threshold(scale_q):
    return (scale_q + 2) // 4


def slicer(x, threshold):
    """Symbol index that the bypass slicer gives for sample x."""
    if x >= threshold:
        return 3
    if x >= 0:
        return 2
    if x >= -threshold:
        return 1
    return 0


# Branch and path metrics

def branch_metric(x, expected):
    return min(BM_MAX, abs(x - expected))


def branch_metrics(x, level_set):
    """The 16 branch metrics of one sample as bm[p][c]."""
    check_sample(x)
    return [[branch_metric(x, level(level_set, previous, current))
             for current in range(4)]
            for previous in range(4)]


def pm_add(a, b):
    return (a + b) % PM_MODULUS


def pm_less(a, b):
    """Modulo compare of two 9-bit metrics: a < b when bit 8 of a - b is set."""
    return ((a - b) % PM_MODULUS) & PM_SIGN_BIT != 0


def lowest_argmin(values):
    """Index of the smallest metric under pm_less, ties to the lower index."""
    best = 0
    for index in range(1, len(values)):
        if pm_less(values[index], values[best]):
            best = index
    return best


# ACS steps

def acs_forward_step(pm, bm):
    """New metric of each state c from min over p of pm[p] + bm[p][c]."""
    new_pm = []
    survivors = []
    for current in range(4):
        candidates = [pm_add(pm[previous], bm[previous][current])
                      for previous in range(4)]
        winner = lowest_argmin(candidates)
        new_pm.append(candidates[winner])
        survivors.append(winner)
    return new_pm, survivors


def acs_backward_step(pm, bm):
    """New metric of each state p from min over c of bm[p][c] + pm[c]."""
    new_pm = []
    survivors = []
    for previous in range(4):
        candidates = [pm_add(bm[previous][current], pm[current])
                      for current in range(4)]
        winner = lowest_argmin(candidates)
        new_pm.append(candidates[winner])
        survivors.append(winner)
    return new_pm, survivors


# Merge

def merge(pm_forward, pm_backward, forward_survivors, backward_current,
          backward_next, margin_thresh):
    """Best state, owned symbol indices, margin and low-margin flag."""
    if not 0 <= margin_thresh <= 127:
        raise ValueError(f"margin threshold {margin_thresh} is outside 0..127")
    sums = [pm_add(pm_forward[s], pm_backward[s]) for s in range(4)]
    best = lowest_argmin(sums)
    margin = min((sums[s] - sums[best]) % PM_MODULUS
                 for s in range(4) if s != best)
    symbols = [forward_survivors[best], best,
               backward_current[best], backward_next[best]]
    return {
        "sums": sums,
        "best": best,
        "margin": margin,
        "low_margin": margin <= margin_thresh,
        "symbols": symbols,
    }


# Tile

def step_level_sets(level_sets, depth):
    """Accept one level set for every step or a list of D+2 sets."""
    if len(level_sets) == 16 and all(isinstance(v, int) for v in level_sets):
        level_sets = [level_sets] * (depth + 2)
    if len(level_sets) != depth + 2:
        raise ValueError(f"need {depth + 2} level sets, got {len(level_sets)}")
    for level_set in level_sets:
        if len(level_set) != 16 or not all(-128 <= v <= 127 for v in level_set):
            raise ValueError("a level set is 16 values in -128..127")
    return [list(s) for s in level_sets]


def run_tile(window, level_sets, margin_thresh, depth):
    """All step metrics, survivors and the merge of one tile window."""
    check_depth(depth)
    width = window_length(depth)
    if len(window) != width:
        raise ValueError(f"window of {len(window)} samples, need {width}")
    sets = step_level_sets(level_sets, depth)
    steps = depth + 2

    # forward array, step k on window position k-1
    forward = []
    pm = [0, 0, 0, 0]
    for k in range(1, steps + 1):
        position = k - 1
        bm = branch_metrics(window[position], sets[k - 1])
        pm, survivors = acs_forward_step(pm, bm)
        forward.append({"step": k, "position": position, "sample": window[position],
                        "bm": bm, "pm": pm, "survivors": survivors})

    # backward array, step k on window position W-k
    backward = []
    pm = [0, 0, 0, 0]
    for k in range(1, steps + 1):
        position = width - k
        bm = branch_metrics(window[position], sets[k - 1])
        pm, survivors = acs_backward_step(pm, bm)
        backward.append({"step": k, "position": position, "sample": window[position],
                         "bm": bm, "pm": pm, "survivors": survivors})

    # register exchange of the last two backward steps
    second_last = backward[-2]["survivors"]
    backward_current = backward[-1]["survivors"]
    backward_next = [second_last[c] for c in backward_current]

    result = merge(forward[-1]["pm"], backward[-1]["pm"], forward[-1]["survivors"],
                   backward_current, backward_next, margin_thresh)
    result["forward"] = forward
    result["backward"] = backward
    result["backward_next"] = backward_next
    result["gray"] = [GRAY[s] for s in result["symbols"]]
    result["dec_sym"] = dec_sym_bits(result["symbols"])
    return result


def dec_sym_bits(symbols):
    """Pack four owned symbol indices into the tile's 8-bit dec_sym."""
    return sum(GRAY[s] << (2 * m) for m, s in enumerate(symbols))


def detect_tile(window, level_sets, margin_thresh, depth):
    """Four Gray decisions (owned symbols 0..3) and low_margin of one window."""
    result = run_tile(window, level_sets, margin_thresh, depth)
    return result["gray"], result["low_margin"]


# Block

def block_samples(block):
    """Samples of a block, all zero for an invalid block (None)."""
    if block is None:
        return [0] * LANES
    if len(block) != LANES:
        raise ValueError(f"block of {len(block)} lanes, need {LANES}")
    return list(block)


def cut_windows(previous_block, block, next_block, depth):
    """The 12 tile windows cut from the extended sequence."""
    check_depth(depth)
    extended = list(previous_block[LANES - depth:]) + list(block) + list(next_block[:depth])
    width = window_length(depth)
    return [extended[4 * tile:4 * tile + width] for tile in range(TILES)]


def detect_block(previous_block, block, next_block, level_sets, margin_thresh, depth):
    """48 Gray decisions (lane order) and 12 low-margin flags of block t.

    Blocks are lists of 48 samples, or None for a block with smp_valid low.
    level_sets is one level set or the D+2 sets used by steps 1..D+2.
    """
    windows = cut_windows(block_samples(previous_block), block_samples(block),
                          block_samples(next_block), depth)
    decisions = []
    flags = []
    for window in windows:
        gray, low_margin = detect_tile(window, level_sets, margin_thresh, depth)
        decisions.extend(gray)
        flags.append(low_margin)
    return decisions, flags


# Stream with level changes

def value_at(changes, cycle):
    """Value of a schedule [(first_cycle, value), ...] in the given cycle."""
    current = None
    for first_cycle, value in sorted(changes, key=lambda change: change[0]):
        if first_cycle <= cycle:
            current = value
    if current is None:
        raise ValueError(f"schedule has no value for cycle {cycle}")
    return current


def detect_stream(blocks, valids, level_changes, thresh_changes, depth):
    """Decisions of a stream of blocks presented in consecutive cycles.

    Tile cycle n is the cycle in which the tile window registers hold block n
    (from edge 3 of block n). level_changes and thresh_changes list
    (first_cycle, value) pairs for the contents of the tile level and
    threshold registers. Step k of block b uses the level set of cycle b+k-1
    and the margin test of block b the threshold of cycle b+D+4, the cycle
    before low_margin is registered. Blocks before the first and after the
    last are taken as invalid.
    """
    samples = [block_samples(block if valid else None)
               for block, valid in zip(blocks, valids)]
    zero = block_samples(None)
    results = []
    for b in range(len(samples)):
        previous_block = samples[b - 1] if b > 0 else zero
        next_block = samples[b + 1] if b + 1 < len(samples) else zero
        sets = [value_at(level_changes, b + k - 1) for k in range(1, depth + 3)]
        thresh = value_at(thresh_changes, b + depth + 4)
        results.append(detect_block(previous_block, samples[b], next_block,
                                    sets, thresh, depth))
    return results


# Channel for tests

def gaussian_ish(rng):
    """Zero-mean unit-variance noise from the sum of 12 uniforms."""
    return sum(rng.random() for _ in range(12)) - 6.0


def channel(seed, count, alpha, scale_q, noise):
    """PAM4 symbol indices and 7-bit samples through one post-cursor tap.

    y_n = scale*(A_n + alpha/32*A_{n-1}) + noise*g_n, rounded to nearest with
    ties away from zero and saturated to -64..63.
    """
    rng = random.Random(seed)
    previous = rng.randrange(4)
    symbols = []
    samples = []
    for _ in range(count):
        current = rng.randrange(4)
        n = scale_q * (32 * AMPLITUDE[current] + alpha * AMPLITUDE[previous])
        y = n / 256 + noise * gaussian_ish(rng)
        rounded = math.floor(abs(y) + 0.5)
        symbols.append(current)
        samples.append(saturate(-rounded if y < 0 else rounded, SAMPLE_BITS))
        previous = current
    return symbols, samples


# Bus packing

def pack(values, width):
    mask = (1 << width) - 1
    return sum((value & mask) << (width * index) for index, value in enumerate(values))


def unpack(bus, width, count, signed):
    mask = (1 << width) - 1
    values = []
    for index in range(count):
        value = (bus >> (width * index)) & mask
        if signed and value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return values


def hex_field(bus, bits):
    return format(bus, "0{}x".format(bits // 4))


def level_bus(level_set):
    """lvl_data[127:0] of a level set."""
    return pack(level_set, LEVEL_BITS)


# Vector files

def write_vectors(out, seed, depth, blocks, alpha, scale_q, thresh, noise,
                  valid_prob, changes):
    """Write a vector file of a random channel stream.

    One item a line, fields separated by single spaces, '#' starts a comment
    line, hex fields are lower case, zero padded and most significant digit
    first:

      depth D
      thresh T                          margin_thresh of every cycle (decimal)
      levels N ALPHA SCALE LVL          the tile level registers hold this set
                                        from tile cycle N on (LVL is lvl_data,
                                        32 hex digits)
      block N VALID SMP DEC LOW SLC     one block a line, N from 0

    Block lines are presented in consecutive core cycles, invalid blocks
    included. In a block line SMP is smp_data (84 hex digits, lane k at bits
    [7k+6:7k]) as driven on the bus, also when VALID is 0. DEC is the expected
    dec_data (24 hex digits, lane k at bits [2k+1:2k], Gray code) and LOW has
    bit j set when tile j flags low margin (3 hex digits). Tile cycle N is the
    cycle in which the tile window registers hold block N (from edge 3 of
    block N, counting the edge that samples it at the pins as edge 1), so
    step k of block N uses the levels line in force at tile cycle N+k-1. SLC
    is the Gray-coded slicer decision of every lane with the threshold from
    the scale in force at tile cycle N (24 hex digits, same lane order as
    DEC). The samples of a block with VALID 0 are taken as zero. The
    expected values of the last block assume an invalid block after it, and
    those of block 0 an invalid block before it. DEC and LOW of an invalid
    block are what the tiles compute from zero samples.
    """
    check_depth(depth)
    symbols, samples = channel(seed, blocks * LANES, alpha, scale_q, noise)
    valid_rng = random.Random(seed + 1)
    valids = [valid_rng.random() < valid_prob for _ in range(blocks)]
    stream = [samples[LANES * b:LANES * (b + 1)] for b in range(blocks)]

    settings = [(0, alpha, scale_q)] + sorted(changes)
    level_changes = [(first, levels(a, s)) for first, a, s in settings]
    scale_changes = [(first, s) for first, a, s in settings]
    results = detect_stream(stream, valids, level_changes, [(0, thresh)], depth)

    out.write(f"# arve-mlsd vectors seed {seed} noise {noise} valid_prob {valid_prob}\n")
    out.write(f"depth {depth}\n")
    out.write(f"thresh {thresh}\n")
    for first, a, s in settings:
        out.write(f"levels {first} {a} {s} {hex_field(level_bus(levels(a, s)), 128)}\n")
    for b, (decisions, flags) in enumerate(results):
        threshold = slicer_threshold(value_at(scale_changes, b))
        sliced = [GRAY[slicer(x if valids[b] else 0, threshold)] for x in stream[b]]
        out.write("block {} {} {} {} {} {}\n".format(
            b, int(valids[b]),
            hex_field(pack(stream[b], SAMPLE_BITS), 336),
            hex_field(pack(decisions, 2), 96),
            hex_field(pack([int(f) for f in flags], 1), 12),
            hex_field(pack(sliced, 2), 96)))


def read_vectors(lines):
    """Parse a vector file into a dict; any line it does not know is an error."""
    vectors = {"depth": None, "thresh": None, "levels": [], "blocks": []}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if key == "depth" and len(fields) == 2:
            vectors["depth"] = int(fields[1])
        elif key == "thresh" and len(fields) == 2:
            vectors["thresh"] = int(fields[1])
        elif key == "levels" and len(fields) == 5:
            vectors["levels"].append({
                "first": int(fields[1]), "alpha": int(fields[2]),
                "scale": int(fields[3]),
                "levels": unpack(int(fields[4], 16), LEVEL_BITS, 16, True)})
        elif key == "block" and len(fields) == 7:
            vectors["blocks"].append({
                "index": int(fields[1]), "valid": fields[2] == "1",
                "samples": unpack(int(fields[3], 16), SAMPLE_BITS, LANES, True),
                "decisions": unpack(int(fields[4], 16), 2, LANES, False),
                "low_margin": unpack(int(fields[5], 16), 1, TILES, False),
                "slicer": unpack(int(fields[6], 16), 2, LANES, False)})
        else:
            raise ValueError(f"line {number}: cannot parse {line.rstrip()!r}")
    if vectors["depth"] is None or vectors["thresh"] is None or not vectors["levels"]:
        raise ValueError("vector file lacks depth, thresh or levels")
    return vectors


# Command line

def parse_change(text):
    fields = text.split(",")
    if len(fields) != 3:
        raise argparse.ArgumentTypeError("expected CYCLE,ALPHA,SCALE")
    return tuple(int(field) for field in fields)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Dump Arve-MLSD test vectors (format in write_vectors).")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--blocks", type=int, default=16)
    parser.add_argument("--alpha", type=int, default=0)
    parser.add_argument("--scale", type=int, default=80, help="SCALE register (value/8)")
    parser.add_argument("--thresh", type=int, default=4, help="MARGIN register")
    parser.add_argument("--noise", type=float, default=2.0, help="noise sigma in LSB")
    parser.add_argument("--valid-prob", type=float, default=1.0)
    parser.add_argument("--change", type=parse_change, action="append", default=[],
                        metavar="CYCLE,ALPHA,SCALE",
                        help="new levels from tile cycle CYCLE on (repeatable)")
    parser.add_argument("--output", "-o", help="file to write, standard output by default")
    args = parser.parse_args(argv)

    out = open(args.output, "w") if args.output else sys.stdout
    try:
        write_vectors(out, args.seed, args.depth, args.blocks, args.alpha, args.scale,
                      args.thresh, args.noise, args.valid_prob, args.change)
    finally:
        if args.output:
            out.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
