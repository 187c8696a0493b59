#!/usr/bin/env python3
"""Tile timing with the top's M6 and M7 wires and straps over it, alone and flat."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SHAPES_SCRIPT = "tests/flow/tile_under_top.shapes.tcl"
TILE_SCRIPT = "tests/flow/tile_under_top.tile.tcl"
FLAT_SCRIPT = "tests/flow/tile_under_top.flat.tcl"
CHECKS = {"ss": "setup", "ff": "hold"}


class Miss(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--out", required=True, help="folder for the sessions' files")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--tile-sdc", default="", help="constraints in place of the tile's own")
    parser.add_argument("--tile-only", action="store_true",
                        help="the tile alone, unloaded and under the heaviest slot, without flat timing")
    return parser.parse_args()


def session(args, script, log, env):
    """Runs one script in a session of its own and returns its log."""
    started = time.time()
    command = shlex.split(args.run) + [script]
    full_env = dict(os.environ, UNDER_TOP_THREADS=args.threads, **env)
    with open(log, "w") as stream:
        try:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=full_env)
        except OSError as error:
            raise Miss(f"cannot run {command[0]}: {error}")
    with open(log) as stream:
        text = stream.read()
    seconds = time.time() - started
    if status != 0:
        errors = [line for line in text.splitlines() if "rror" in line][-3:]
        raise Miss(f"{os.path.basename(log)} ended with exit {status}: {' | '.join(errors)}")
    return text, seconds


def net_caps(path):
    """Total capacitance of every net of a SPEF, in pF, by net name."""
    names = {}
    caps = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net)] = float(cap)
            elif line.startswith("*") and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return caps


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            pin, early, late = line.split()
            arrivals[pin] = (float(early), float(late))
    return arrivals


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = args.out
    inputs = [args.top_db, args.tile_db, args.tile_lef, args.tile_netlist, args.tile_spef, args.top_netlist,
              args.top_spef, args.top_sdc] + ([args.tile_sdc] if args.tile_sdc else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise Miss(f"missing input {' '.join(missing)}")
    figures = []
    wall = {}

    # shapes over every slot
    text, wall["shapes"] = session(args, SHAPES_SCRIPT, f"{out}/shapes.log", {
        "UNDER_TOP_DIR": out, "UNDER_TOP_DB": args.top_db, "UNDER_TOP_TILE_LEF": args.tile_lef})
    found = re.search(r"^heaviest slot: (\S+), ([0-9.]+) um", text, re.M)
    if not found:
        raise Miss("the shapes session named no heaviest slot")
    heaviest = found.group(1)
    print(f"heaviest slot: {heaviest}, {found.group(2)} um of the top's M6 and M7 over it")
    with open(f"{out}/slots.txt") as stream:
        slot_lines = stream.read().split("\n")[1:]
    slots = sorted((line.split()[0] for line in slot_lines if line.strip()), key=lambda name: int(name.split("_")[-1]))
    if len(slots) != 12:
        raise Miss(f"expected 12 slots in slots.txt, found {len(slots)}")

    # the tile alone: unloaded, then under each slot's shapes
    loads = ["none"] + ([heaviest] if args.tile_only else slots)
    tile = {}
    added = {}
    wall["tile"] = 0.0
    for load in loads:
        spefs = []
        for corner in ("ss", "ff"):
            name = f"tile_{load}_{corner}"
            text, seconds = session(args, TILE_SCRIPT, f"{out}/{name}.log", {
                "UNDER_TOP_CORNER": corner,
                "UNDER_TOP_SHAPES": "" if load == "none" else f"{out}/shapes_{load}.txt",
                "UNDER_TOP_SPEF": f"{out}/{name}.spef",
                "UNDER_TOP_REPORT": f"{out}/{name}.rpt",
                "UNDER_TOP_ARRIVALS": f"{out}/{name}_arrivals.txt",
                "UNDER_TOP_TILE_DB": args.tile_db,
                "UNDER_TOP_TILE_SDC": args.tile_sdc})
            wall["tile"] += seconds
            shapes = re.search(r"^top shapes: ([0-9]+) wire nets, ([0-9]+) straps", text, re.M)
            if not shapes or (load != "none" and int(shapes.group(1)) + int(shapes.group(2)) == 0):
                raise Miss(f"{name}.log shows no top shapes put into the tile")
            found = re.search(rf"^TILE {corner}: setup (-?[0-9.]+) ps .*hold (-?[0-9.]+) ps", text, re.M)
            if not found:
                raise Miss(f"{name}.log has no slack line")
            slack = float(found.group(1) if corner == "ss" else found.group(2))
            tile[(load, corner)] = slack
            figures.append((f"tile, {'no top shapes' if load == 'none' else load + ' shapes'}", CHECKS[corner],
                            corner, slack))
            spefs.append(f"{out}/{name}.spef")
        # One set of extraction rules serves both corners, so the two extractions must agree. They may split a
        # net's nodes differently, so each net's total capacitance is compared.
        slow, fast = net_caps(spefs[0]), net_caps(spefs[1])
        if slow.keys() != fast.keys() or any(abs(slow[net] - fast[net]) > 1e-6 for net in slow):
            raise Miss(f"the SS and FF extractions of tile_{load} differ by more than 1 aF on some net")
        if load == "none":
            unloaded_caps = fast
        else:
            rises = [fast.get(net, 0.0) - cap for net, cap in unloaded_caps.items()]
            added[load] = (sum(rises), max(rises))
            if load == heaviest and sum(rises) <= 0:
                raise Miss(f"the shapes of {load} added no capacitance to the tile's nets")

    # Crosstalk bound on hold: capture clocks slowed by twice the load's increase at every register, with data and
    # launch clocks as unloaded, which is what aggressors switching against and along with the victims can do.
    bounds = {}
    unloaded = read_arrivals(f"{out}/tile_none_ff_arrivals.txt")
    for load in loads[1:]:
        loaded = read_arrivals(f"{out}/tile_{load}_ff_arrivals.txt")
        if loaded.keys() != unloaded.keys():
            raise Miss(f"tile_{load}_ff clocks other registers than the unloaded tile")
        rise = max(loaded[pin][1] - unloaded[pin][1] for pin in unloaded)
        bounds[load] = (rise, tile[("none", "ff")] - 2 * max(rise, 0.0))

    # flat timing: unloaded, the heaviest slot loaded, its load under all twelve, and each slot under its own
    flat = {}
    wall["flat"] = 0.0
    if not args.tile_only:
        # Each corner reads the tile extractions of its own session.
        def pairs(corner, chosen):
            return " ".join(f"{slot}={out}/tile_{chosen(slot)}_{corner}.spef" for slot in slots)
        variants = [
            ("none", "no top shapes", lambda corner: ""),
            ("heaviest", f"{heaviest} shapes under {heaviest}", lambda corner: f"{heaviest}={out}/tile_{heaviest}_{corner}.spef"),
            ("everywhere", f"{heaviest} shapes under all twelve", lambda corner: pairs(corner, lambda slot: heaviest)),
            ("placed", "each slot's own shapes", lambda corner: pairs(corner, lambda slot: slot)),
        ]
        for variant, label, loaded in variants:
            for corner in ("ss", "ff"):
                name = f"flat_{variant}_{corner}"
                text, seconds = session(args, FLAT_SCRIPT, f"{out}/{name}.log", {
                    "UNDER_TOP_CORNER": corner, "UNDER_TOP_SLOT": heaviest,
                    "UNDER_TOP_TILE_NETLIST": args.tile_netlist, "UNDER_TOP_TILE_SPEF": args.tile_spef,
                    "UNDER_TOP_NETLIST": args.top_netlist, "UNDER_TOP_TOP_SPEF": args.top_spef,
                    "UNDER_TOP_SDC": args.top_sdc, "UNDER_TOP_REPORT": f"{out}/{name}.rpt",
                    "UNDER_TOP_LOADED": loaded(corner)})
                wall["flat"] += seconds
                for group in ("all", "inside_tiles", "inside_slot"):
                    found = re.search(rf"^FLAT {group} {CHECKS[corner]} {corner}: slack (-?[0-9.]+) ps, endpoint (\S+)",
                                      text, re.M)
                    if not found:
                        raise Miss(f"{name}.log has no {group} line")
                    flat[(variant, group, corner)] = (float(found.group(1)), found.group(2))
                slack = flat[(variant, "all", corner)][0]
                figures.append((f"flat, {label}", CHECKS[corner], corner, slack))

    # summary
    lines = [f"heaviest slot: {heaviest}", "", "slot orientation m6_wire_um m7_wire_um m6_strap_um m7_strap_um total_um shapes"]
    lines += [line for line in slot_lines if line.strip()]
    shown = len(lines) + 1
    lines += ["", f"{'timing':48} {'check':6} {'corner':6} {'slack_ps':>8}"]
    lines += [f"{label:48} {check:6} {corner:6} {slack:8.1f}" for label, check, corner, slack in figures]
    lines += ["", "added capacitance: all tile nets, and the most on one net"]
    lines += [f"  {load:9} {total * 1000:7.1f} fF, {most * 1000:5.2f} fF" for load, (total, most) in added.items()]
    lines += ["", "tile hold at ff, crosstalk bound: largest rise of a capture clock under the load, and the unloaded "
              "hold less twice that"]
    lines += [f"  {load:9} rise {rise:5.2f} ps, bound {bound:5.1f} ps" for load, (rise, bound) in bounds.items()]
    if flat:
        lines += ["", "flat, worst path by group (slack ps, endpoint)"]
        for (variant, group, corner), (slack, endpoint) in flat.items():
            lines.append(f"  {variant:10} {group:13} {CHECKS[corner]:5} {corner}: {slack:7.1f}  {endpoint}")
    lines += ["", "wall time: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in wall.items())]
    with open(f"{out}/summary.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[shown:]))

    negative = [f"{label}: {check} {slack:.1f} ps at {corner}" for label, check, corner, slack in figures if slack < 0]
    if negative:
        raise Miss("negative margin: " + "; ".join(negative))
    print(f"UNDER TOP PASS: {len(figures)} margins, summary in {out}/summary.txt")


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        print(f"UNDER TOP FAIL: {miss}")
        sys.exit(1)
