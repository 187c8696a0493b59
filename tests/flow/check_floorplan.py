#!/usr/bin/env python3
"""Floorplan and scan targets of one level, from its placed or routed DEF and the flow's settings."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import Def, Lef, ReadError, kit_lef, kit_liberty, latest_def, plain_name  # noqa: E402
from scan_chains import Design, clock_source, is_scan_flop, trace_chains  # noqa: E402

UTILIZATION_LIMIT_PCT = 68.0
CHAIN_LIMIT = 500
CHANNEL_LIMIT_UM = 12.0
TOP_LAYER = {"mlsd_tile": 5, "mlsd_top": 7}
# Pins on the notch's edge stand back from it by up to a fifth of a micron, because the router treats the notch's
# obstruction as wide and leaves shorts on pins that touch it.
EDGE_TOLERANCE_UM = 0.2

# slots from the south row up, columns west to east: a tile index, the hub or the CDR notch
SLOTS = {
    4: [0, 1, "notch"],
    3: [2, 3, "notch"],
    2: [4, "hub", 5],
    1: [6, 7, 8],
    0: [9, 10, 11],
}

# clock ports of each level, by the clock they carry
CLOCK_PORTS = {"mlsd_tile": {"clk": "core_clk"}, "mlsd_top": {"core_clk": "core_clk", "pclk": "pclk"}}

# first stage of a two-flop synchronizer, by its instance name
SYNC_FIRST_STAGE = re.compile(r"_sync\b.*first_stage")

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")

# port registers of the top, by their RTL names: the sample input register and the decision output register
INPUT_REGISTER = re.compile(r"^u_distributor\.input_block\[\d+\]\$")
OUTPUT_REGISTER = re.compile(r"^u_assembler\.dec_(data\[\d+\]|valid)\$")
INPUT_REGISTERS = 336
OUTPUT_REGISTERS = 97
# The plan puts the output register at the hub's east side: half of its flops within this distance of the hub's east
# edge.
OUTPUT_MEDIAN_UM = 10.0


class Report:
    def __init__(self, name):
        self.name = name
        self.misses = []
        self.figures = []

    def figure(self, text):
        self.figures.append(text)
        print(f"  {text}")

    def miss(self, text):
        self.misses.append(text)
        print(f"  MISS {text}")


def box_of(component, lef, dbu):
    width, height = lef.size(component.master)
    width, height = round(width * dbu), round(height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance_to_segment(box, segment):
    (x1, y1), (x2, y2) = segment
    dx = max(min(x1, x2) - box[2], box[0] - max(x1, x2), 0)
    dy = max(min(y1, y2) - box[3], box[1] - max(y1, y2), 0)
    return max(dx, dy)


# utilization
def check_utilization(layout, lef, final, report):
    core = 0
    for row in layout.rows:
        width, height = lef.sites[row["site"]]
        core += row["sites"] * width * height
    if core == 0:
        raise ReadError(f"{layout.path} has no rows")
    area = 0.0
    cells = 0
    for component in layout.components.values():
        if PHYSICAL_ONLY.match(component.master):
            continue
        width, height = lef.size(component.master)
        area += width * height
        cells += 1
    percent = 100.0 * area / core
    stage = "routed" if final else "placed"
    report.figure(f"utilization_pct {percent:.2f} {stage} ({cells} cells and taps, {area:.1f} um2 over a core of {core:.1f} um2; "
                  f"limit {UTILIZATION_LIMIT_PCT:g} after routing)")
    if final and percent > UTILIZATION_LIMIT_PCT:
        report.miss(f"utilization {percent:.2f}% is over {UTILIZATION_LIMIT_PCT:g}%")
    return percent


# routing layers in the flow's settings
def layer_number(name, where):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ReadError(f"{where}: layer {name} is not read")
    return int(match.group(1))


def check_layer_settings(level, paths, report):
    top = TOP_LAYER[level]
    routing_settings = 0
    used = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        variables = {}
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(M\d+)\s*$", text, re.M):
            variables.setdefault(match.group(1), set()).add(match.group(2))
        for number, line in enumerate(text.split("\n"), 1):
            where = f"{path}:{number}"
            command = line.split("#")[0].strip()
            if not command:
                continue
            if command.startswith("set_routing_layers"):
                options = dict(re.findall(r"-(signal|clock)\s+(\S+)", command))
                if "signal" not in options:
                    raise ReadError(f"{where}: set_routing_layers without -signal")
                for kind, span in options.items():
                    bounds = span.split("-")
                    if len(bounds) != 2:
                        raise ReadError(f"{where}: unread layer range {span}")
                    low, high = (layer_number(bound, where) for bound in bounds)
                    used.add(f"{kind} {span}")
                    if low < 1 or high > top:
                        report.miss(f"{where} routes {kind} nets on {span}, outside M1 to M{top}")
                routing_settings += 1
            for option, value in re.findall(r"-(bottom_routing_layer|top_routing_layer|min_routing_layer|max_routing_layer)\s+(\S+)", command):
                used.add(f"{option} {value}")
                if layer_number(value, where) > top:
                    report.miss(f"{where} sets {option} {value}, above M{top}")
            if re.match(r"place_pins?\b", command):
                for option, value in re.findall(r"-(layer|hor_layers|ver_layers)\s+(\S+)", command):
                    names = variables.get(value[1:], set()) if value.startswith("$") else {value}
                    if not names:
                        raise ReadError(f"{where}: pin layer {value} is not set in the file")
                    for name in names:
                        used.add(f"pins {name}")
                        if layer_number(name, where) > top:
                            report.miss(f"{where} puts pins on {name}, above M{top}")
    if routing_settings == 0:
        report.miss(f"no set_routing_layers -signal in the settings of {level} ({len(paths)} files)")
    report.figure(f"routing_settings {', '.join(sorted(used)) or 'none'} (limit M1 to M{top})")


# pins by edge
def signal_pins(layout):
    pins = [pin for pin in layout.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in pins:
        if not pin.boxes:
            raise ReadError(f"pin {pin.name} has no placed shape")
    return pins


def on_edge(pin, segment, tolerance):
    return any(distance_to_segment(box[1:], segment) <= tolerance for box in pin.boxes)


def check_tile_pins(layout, report):
    x1, y1, x2, y2 = layout.die_box()
    north = ((x1, y2), (x2, y2))
    tolerance = EDGE_TOLERANCE_UM * layout.dbu
    pins = signal_pins(layout)
    off = [pin.name for pin in pins if not on_edge(pin, north, tolerance)]
    report.figure(f"pins {len(pins)} signal, {len(pins) - len(off)} on the north edge")
    if off:
        report.miss(f"{len(off)} signal pins off the north edge: {', '.join(sorted(off)[:6])}")


def top_pin_edge(name):
    if name.startswith("smp_"):
        return "west"
    if name.startswith("dec_"):
        return "east of the lower arm"
    if name in ("core_clk", "core_rst_n"):
        return "notch south"
    apb = ("pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr")
    if re.sub(r"\[\d+\]$", "", name) in apb or name.startswith("scan_"):
        return "south"
    return None


def inner_corner(layout, notch):
    """The notch's inner corner: the die's concave corner where the outline is an L, else the slots' corner."""
    polygon = layout.die_polygon()
    x1, y1, x2, y2 = layout.die_box()
    corners = [point for point in polygon if x1 < point[0] < x2 and y1 < point[1] < y2]
    if len(corners) == 1:
        return corners[0]
    return notch[0], notch[1]


def check_top_pins(layout, notch, report):
    x1, y1, x2, y2 = layout.die_box()
    notch_x, notch_y = inner_corner(layout, notch)
    edges = {
        "west": ((x1, y1), (x1, y2)),
        "east of the lower arm": ((x2, y1), (x2, notch_y)),
        "south": ((x1, y1), (x2, y1)),
        "notch south": ((notch_x, notch_y), (x2, notch_y)),
    }
    tolerance = EDGE_TOLERANCE_UM * layout.dbu
    counts = {edge: 0 for edge in edges}
    wrong = []
    for pin in signal_pins(layout):
        edge = top_pin_edge(pin.name)
        if edge is None:
            raise ReadError(f"port {pin.name} belongs to no edge group")
        if on_edge(pin, edges[edge], tolerance):
            counts[edge] += 1
        else:
            wrong.append(f"{pin.name} (wants {edge})")
    report.figure("pins " + ", ".join(f"{count} on {edge}" for edge, count in counts.items()))
    for name in ("core_clk", "core_rst_n"):
        if name in layout.pins and layout.pins[name].boxes:
            box = layout.pins[name].boxes[0]
            report.figure(f"{name} {layout.um(box[1] - notch_x):.2f} um east of the notch's inner corner")
    if wrong:
        report.miss(f"{len(wrong)} pins off their edge: {', '.join(sorted(wrong)[:6])}")


# tiles, slots, channels and the notch
def tile_index(name):
    match = re.search(r"(\d+)\D*$", name)
    if not match:
        raise ReadError(f"tile instance {name} has no index")
    return int(match.group(1))


def tile_lef_name(tile_lef):
    return getattr(tile_lef, "path", "the tile abstract")


def check_tiles(layout, tile_lef, report):
    tiles = {}
    for component in layout.components.values():
        if component.master == "mlsd_tile":
            if component.x is None:
                report.miss(f"tile {component.name} is not placed")
                continue
            tiles[tile_index(component.name)] = component
    if sorted(tiles) != list(range(12)):
        raise ReadError(f"expected placed tiles 0 to 11, found {sorted(tiles)}")
    boxes = {index: box_of(component, tile_lef, layout.dbu) for index, component in tiles.items()}

    # The abstract must be the one that the top was placed with: its pins are those that the top wires to, and the
    # rows, which stop short of the tiles that the floorplan saw, run under none of them. A larger abstract would
    # reach over rows at every tile, while a single tile moved by hand reaches over its own neighbours only.
    pins = set(tile_lef.macros["mlsd_tile"]["pins"])
    wired = {pin for net in layout.nets.values() for owner, pin in net.connections if owner in {c.name for c in tiles.values()}}
    if wired - pins:
        raise ReadError(f"the top wires tile pins that {tile_lef_name(tile_lef)} lacks: {', '.join(sorted(wired - pins)[:4])}")
    covered = set()
    for row in layout.rows:
        row_box = (row["x"], row["y"], row["x"] + row["sites"] * row["step"], row["y"] + 1)
        covered |= {index for index, box in boxes.items() if overlaps(row_box, box)}
    if len(covered) == len(boxes):
        raise ReadError(f"the top's rows run under every tile, so {tile_lef_name(tile_lef)} is not the abstract "
                        f"that the top was placed with")

    # orientation
    wrong = []
    for row, slots in SLOTS.items():
        for slot in slots:
            if isinstance(slot, int):
                want = "FS" if row >= 3 else "N"
                if tiles[slot].orient != want:
                    wrong.append(f"tile {slot} {tiles[slot].orient} (wants {'MX' if want == 'FS' else 'R0'})")
    mirrored = sum(1 for component in tiles.values() if component.orient == "FS")
    upright = sum(1 for component in tiles.values() if component.orient == "N")
    report.figure(f"tiles 12 placed, {mirrored} mirrored MX, {upright} R0")
    if wrong:
        report.miss("tile orientation: " + ", ".join(wrong))

    # slots: the tiles' corners must form the grid of 3 columns and 5 rows, each tile in its own slot
    columns = sorted({box[0] for box in boxes.values()})
    rows = sorted({box[1] for box in boxes.values()})
    slot_misses = []
    if len(columns) != 3 or len(rows) != 5:
        slot_misses.append(f"tile corners stand in {len(columns)} columns and {len(rows)} rows, not 3 and 5")
    else:
        for row, slots in SLOTS.items():
            for column, slot in enumerate(slots):
                if isinstance(slot, int) and (boxes[slot][0], boxes[slot][1]) != (columns[column], rows[row]):
                    at = (columns.index(boxes[slot][0]), rows.index(boxes[slot][1]))
                    slot_misses.append(f"tile {slot} in column {at[0]} row {at[1]} (wants column {column} row {row})")
    report.figure(f"slots {12 - len([m for m in slot_misses if m.startswith('tile ')]) if len(columns) == 3 and len(rows) == 5 else 0} of 12 tiles in their own slot")
    for text in slot_misses:
        report.miss(text)

    # the hub stands where column 1 meets row 2
    hub = (boxes[7][0], boxes[4][1], boxes[7][2], boxes[4][3])
    slot_box = dict(boxes)
    slot_box["hub"] = hub

    # channels between neighbouring slots
    widths = []
    for row, slots in SLOTS.items():
        for left, right in zip(slots, slots[1:]):
            if "notch" in (left, right):
                continue
            widths.append((f"{left}-{right}", slot_box[right][0] - slot_box[left][2]))
    for column in range(3):
        for row in range(4):
            lower, upper = SLOTS[row][column], SLOTS[row + 1][column]
            if "notch" in (lower, upper):
                continue
            widths.append((f"{lower}-{upper}", slot_box[upper][1] - slot_box[lower][3]))
    narrowest = min(widths, key=lambda item: item[1])
    widest = max(widths, key=lambda item: item[1])
    report.figure(f"channels {len(widths)}, {layout.um(narrowest[1]):.3f} to {layout.um(widest[1]):.3f} um "
                  f"(widest between {widest[0]}; limit {CHANNEL_LIMIT_UM:g})")
    for pair, width in widths:
        if layout.um(width) > CHANNEL_LIMIT_UM:
            report.miss(f"channel {pair} is {layout.um(width):.3f} um wide, over {CHANNEL_LIMIT_UM:g}")

    # The notch is the slots of column 2 in rows 3 and 4, from the middle of the channels that bound them to the die's
    # outer edges. Where the outline is an L, the die's own concave corner bounds it instead, since the pins at the
    # inner corner stand just outside the cut.
    die = layout.die_box()
    notch = ((boxes[7][2] + boxes[8][0]) // 2, (boxes[4][3] + boxes[2][1]) // 2, die[2], die[3])
    corner = inner_corner(layout, notch)
    return (corner[0], corner[1], die[2], die[3]), slot_box


def check_port_registers(layout, slot_box, report):
    """The input register at the hub's west side and the output register at its east side, as the plan places them:
    each flop in the hub's slot or the channels around it, every output flop east of every input flop, and half of
    the output flops within OUTPUT_MEDIAN_UM of the hub's east edge."""
    hub = slot_box["hub"]
    channel = round(CHANNEL_LIMIT_UM * layout.dbu)
    reach = (hub[0] - channel, hub[1] - channel, hub[2] + channel, hub[3] + channel)
    found = {"input": [], "output": []}
    for component in layout.components.values():
        name = plain_name(component.name)
        for kind, pattern in (("input", INPUT_REGISTER), ("output", OUTPUT_REGISTER)):
            if pattern.match(name):
                if component.x is None:
                    report.miss(f"{kind} register {name} is not placed")
                else:
                    found[kind].append((component.x, component.y, name))
    for kind, count in (("input", INPUT_REGISTERS), ("output", OUTPUT_REGISTERS)):
        if len(found[kind]) != count:
            raise ReadError(f"found {len(found[kind])} {kind} register flops, not {count}")
    outside = [name for kind in found for x, y, name in found[kind]
               if not (reach[0] <= x <= reach[2] and reach[1] <= y <= reach[3])]
    east_input = max(x for x, y, name in found["input"])
    west_output = min(found["output"])
    xs = sorted(x for x, y, name in found["output"])
    median = xs[len(xs) // 2]
    report.figure(f"port registers: input flops {layout.um(min(x for x, y, n in found['input']) - hub[0]):.1f} to "
                  f"{layout.um(east_input - hub[0]):.1f} um from the hub's west edge, output flops "
                  f"{layout.um(west_output[0] - hub[0]):.1f} to {layout.um(xs[-1] - hub[0]):.1f} um, their median "
                  f"{layout.um(median - hub[2]):+.1f} um from its east edge (east positive, limit {OUTPUT_MEDIAN_UM:g} "
                  f"either way)")
    if outside:
        report.miss(f"{len(outside)} port register flops outside the hub and its channels: {', '.join(sorted(outside)[:3])}")
    if west_output[0] <= east_input:
        report.miss(f"output register flop {west_output[2]} stands west of an input register flop")
    if abs(layout.um(median - hub[2])) > OUTPUT_MEDIAN_UM:
        report.miss(f"the output register's median flop is {abs(layout.um(median - hub[2])):.1f} um from the hub's "
                    f"east edge, over {OUTPUT_MEDIAN_UM:g}")


def check_notch(layout, lef, notch, report):
    cells = []
    for component in layout.components.values():
        if component.x is None:
            continue
        if overlaps(box_of(component, lef, layout.dbu), notch):
            cells.append(component.name)
    wires = []
    for net in layout.nets.values():
        for segment in net.segments:
            layer, x1, y1, x2, y2 = segment
            if x1 < notch[2] and notch[0] < x2 and y1 < notch[3] and notch[1] < y2 or \
                    (x1 == x2 or y1 == y2) and notch[0] < x1 < notch[2] and notch[1] < y1 < notch[3]:
                wires.append(net.name)
                break
    shape = "an L" if len(layout.die) == 6 else f"a polygon of {len(layout.die_polygon())} corners"
    report.figure(f"notch from ({layout.um(notch[0]):.3f}, {layout.um(notch[1]):.3f}) um to the die's north-east corner, "
                  f"die {shape}: {len(cells)} cells, {len(wires)} signal nets in it")
    if cells:
        report.miss(f"{len(cells)} cells in the CDR notch: {', '.join(sorted(cells)[:5])}")
    if wires:
        report.miss(f"{len(wires)} signal nets routed in the CDR notch: {', '.join(sorted(wires)[:5])}")


# scan chains
def tile_segments(tile_def, tile_lef_path, liberty, lef):
    """Chain lengths of the tile, for the top's chains that pass through it."""
    tile = Def(tile_def)
    x1, y1, x2, y2 = tile.die_box()
    width, height = lef.size("mlsd_tile")
    if (x2 - x1, y2 - y1) != (round(width * tile.dbu), round(height * tile.dbu)):
        raise ReadError(f"{tile_def} ({tile.um(x2 - x1):.3f} by {tile.um(y2 - y1):.3f} um) is not the tile of "
                        f"{tile_lef_path} ({width:.3f} by {height:.3f} um)")
    design = Design(tile, liberty, lef)
    lengths = {}
    for index, chain in trace_chains(design).items():
        if chain["error"] or chain["end"] != f"scan_out[{index}]":
            raise ReadError(f"tile chain {index} in {tile_def} does not run from scan_in to scan_out")
        lengths[index] = len(chain["elements"])
    return lengths


def check_chains(level, layout, liberty, lef, report, tile_lengths=None):
    design = Design(layout, liberty, lef)
    ports = CLOCK_PORTS[level]

    segments = {}
    tile_instances = {}
    if tile_lengths is not None:
        for component in layout.components.values():
            if component.master == "mlsd_tile":
                tile_instances[component.name] = tile_index(component.name)
                for chain, length in tile_lengths.items():
                    segments[(component.name, f"scan_in[{chain}]")] = {"output": f"scan_out[{chain}]", "length": length}

    chains = trace_chains(design, segments)
    if not chains:
        raise ReadError(f"{layout.path} has no scan_in ports")

    lengths = {}
    on_chain = set()
    domains_of = {}
    for index, chain in sorted(chains.items()):
        if chain["error"]:
            report.miss(chain["error"])
            continue
        if chain["end"] != f"scan_out[{index}]":
            report.miss(f"chain {index} ends at {chain['end']}, not scan_out[{index}]")
        length = 0
        domains = set()
        for kind, item in chain["elements"]:
            if kind == "flop":
                on_chain.add(item)
                length += 1
                source = clock_source(design, item, "CLK", ports)
            else:
                owner, pin = item
                length += segments[item]["length"]
                source = clock_source(design, owner, "clk", ports)
                expected = 6 * tile_instances[owner]
                if index != expected + int(re.sub(r"\D", "", pin)):
                    report.miss(f"chain {index} passes {pin} of tile {tile_instances[owner]}, which holds chains {expected} to {expected + 5}")
            domains.add(ports.get(source, f"unknown ({item if kind == 'flop' else item[0]})"))
        lengths[index] = length
        domains_of[index] = domains
        if length == 0:
            report.miss(f"chain {index} holds no flop")
        if length > CHAIN_LIMIT:
            report.miss(f"chain {index} holds {length} flops, over {CHAIN_LIMIT}")
        if len(domains) > 1 or any(domain.startswith("unknown") for domain in domains):
            report.miss(f"chain {index} mixes clocks or has an unclocked flop: {', '.join(sorted(domains))}")
        last = chain["elements"][-1] if chain["elements"] else None
        if last and last[0] == "flop" and SYNC_FIRST_STAGE.search(last[1]):
            report.miss(f"chain {index} ends on the synchronizer's first stage {last[1]}")

    scan_flops = [name for name in layout.components if is_scan_flop(design, name)]
    off = [name for name in scan_flops if name not in on_chain]
    first_stages = [name for name in scan_flops if SYNC_FIRST_STAGE.search(name)]

    # Full scan: every other flop must be one that no scan flop can stand for, which on ASAP7 is one with an
    # asynchronous set or reset (the reset synchronizers).
    plain = [name for name, component in layout.components.items()
             if re.match(r"DFF", component.master) and not re.match(r"DFFASR", component.master)]
    asynchronous = [name for name, component in layout.components.items() if re.match(r"DFFASR", component.master)]
    by_domain = {}
    for index, domains in domains_of.items():
        by_domain.setdefault("/".join(sorted(domains)), []).append(index)
    if lengths:
        report.figure(f"chains {len(chains)}, {min(lengths.values())} to {max(lengths.values())} flops (limit {CHAIN_LIMIT}); "
                      + "by clock " + ", ".join(f"{domain} {len(indexes)}" for domain, indexes in sorted(by_domain.items())))
    report.figure(f"scan flops {len(scan_flops)}, {len(scan_flops) - len(off)} on chains; synchronizer first stages {len(first_stages)}; "
                  f"flops left unscanned {len(plain)}, with asynchronous reset {len(asynchronous)}")
    if level == "mlsd_top" and not first_stages:
        report.miss("no synchronizer first stage is found by name, so the chain ends cannot be judged")
    if off:
        report.miss(f"{len(off)} scan flops on no chain: {', '.join(sorted(off)[:5])}")
    if plain:
        report.miss(f"{len(plain)} flops are not scan flops: {', '.join(sorted(plain)[:5])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["mlsd_tile", "mlsd_top"])
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF (default: build/LEVEL/6_final.def where it is "
                        "newer than 3_place.def, else 3_place.def)")
    parser.add_argument("--final", action="store_true", help="judge the DEF as routed (default when it is 6_final.def)")
    parser.add_argument("--settings", nargs="+", help="flow scripts with the routing layers (default: flow/LEVEL and flow/lib)")
    parser.add_argument("--tile-def", help="the tile's DEF, for the lengths of chains through it")
    parser.add_argument("--tile-lef", help="the tile's abstract (default: TILE_LEF, else build/mlsd_tile/mlsd_tile.lef)")
    args = parser.parse_args()

    level = args.level
    def_path = args.def_path or latest_def(level)
    final = args.final or os.path.basename(def_path).startswith("6_final")
    report = Report(level)
    print(f"floorplan check of {level}: {def_path}")
    try:
        layout = Def(def_path)
        if layout.design != level:
            raise ReadError(f"{def_path} holds {layout.design}, not {level}")
        lef = kit_lef()
        liberty = kit_liberty()
        settings = args.settings or sorted(glob.glob(f"flow/{level}/*.tcl") + glob.glob("flow/lib/*.tcl"))
        if not settings:
            raise ReadError(f"no flow scripts for {level}")

        if level == "mlsd_tile":
            placed = "build/mlsd_tile/3_place.def"
            if final and not args.def_path and os.path.exists(placed):
                check_utilization(Def(placed), lef, False, report)
            check_utilization(layout, lef, final, report)
            check_tile_pins(layout, report)
            check_layer_settings(level, settings, report)
            check_chains(level, layout, liberty, lef, report)
        else:
            tile_lef_path = args.tile_lef or os.environ.get("TILE_LEF") or "build/mlsd_tile/mlsd_tile.lef"
            tile_lef = Lef([tile_lef_path])
            lef.macros.update(tile_lef.macros)
            notch, slot_box = check_tiles(layout, tile_lef, report)
            check_notch(layout, lef, notch, report)
            check_port_registers(layout, slot_box, report)
            check_top_pins(layout, notch, report)
            check_layer_settings(level, settings, report)
            tile_def = args.tile_def or latest_def("mlsd_tile")
            tile_lengths = tile_segments(tile_def, tile_lef_path, liberty, lef)
            check_chains(level, layout, liberty, lef, report, tile_lengths)
    except ReadError as error:
        print(f"FLOORPLAN {level} FAIL: cannot check: {error}")
        return 2
    if report.misses:
        print(f"FLOORPLAN {level} FAIL: {len(report.misses)} misses")
        return 1
    print(f"FLOORPLAN {level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
