#!/usr/bin/env python3
"""Scan shift check of the top with its tiles: the chains traced through both final netlists, the patterns that the
testbench shifts, and the comparison of what came out with what went in."""

import argparse
import gzip
import json
import os
import random
import re
import sys

CHAIN_LIMIT = 500
SHIFT_CYCLES = 600


class CheckError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


# cell views

def read_liberty(paths):
    """Pin directions of every cell, and which cells are buffers or inverters by their function."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("timing")[0])
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                if function:
                    functions[pin.group(1)] = function.group(1).replace(" ", "")
            cells[name] = {"pins": pins, "functions": functions}
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def cell_kind(cells, master):
    """'flop' for a scan flop, 'buffer' or 'inverter' for a one-input cell of that function, else None."""
    view = cells.get(master)
    if view is None:
        return None
    pins = view["pins"]
    if "SI" in pins and "QN" in pins:
        return "flop"
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = view["functions"].get(outputs[0], "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            return "inverter"
    return None


# netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb)
        self.widths = {}      # bus name: (msb, lsb)
        self.instances = {}   # name: (master, {pin: [net bits, msb first]})


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def bits_of(module, expression):
    """Net bits of a connection, msb first: a name, a bit, a part select, a concatenation or a constant."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(bits_of(module, part))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        return [f"'{value}" for value in constant.group(2).replace("_", "")]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    part = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if part:
        name, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if re.fullmatch(r"[\w$]+\s*\[\d+\]", expression):
        return [expression.replace(" ", "")]
    if expression in module.widths:
        msb, lsb = module.widths[expression]
        step = -1 if msb >= lsb else 1
        return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
    return [expression]


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("assign"):
                if statement.startswith("assign"):
                    raise CheckError(f"{path}: assign statements are not read ({statement[:60]})")
                continue
            declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            if declaration:
                kind = declaration.group(1)
                msb = int(declaration.group(3)) if declaration.group(2) else None
                lsb = int(declaration.group(4)) if declaration.group(2) else None
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if kind != "wire":
                        module.ports[name] = (kind, msb, lsb)
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
            if not instance:
                raise CheckError(f"{path}: cannot read '{statement[:80]}'")
            pins = {}
            for connection in split_top_level(instance.group(3)):
                pin = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", connection, flags=re.S)
                if not pin:
                    raise CheckError(f"{path}: cannot read the connection '{connection.strip()[:60]}' of {instance.group(2)}")
                pins[pin.group(1)] = bits_of(module, pin.group(2))
            module.instances[instance.group(2)] = (instance.group(1), pins)
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def port_bit(module, name, index):
    direction, msb, lsb = module.ports[name]
    return name if msb is None else f"{name}[{index}]"


def pin_bits(modules, master, pin, connection):
    """{bit index: net} of an instance pin, by the declared range of a module's port."""
    if master in modules:
        _, msb, lsb = modules[master].ports[pin]
        if msb is not None:
            indexes = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
            if len(indexes) != len(connection):
                raise CheckError(f"{master}.{pin} takes {len(indexes)} bits, connected to {len(connection)}")
            return dict(zip(indexes, connection))
    return {None: connection[0]} if connection else {}


class Loads:
    """Every net's loads, and every instance output's net, within one module."""

    def __init__(self, modules, module, cells):
        self.module = module
        self.loads = {}
        self.outputs = {}
        for name, (master, pins) in module.instances.items():
            for pin, connection in pins.items():
                if master in modules:
                    direction = modules[master].ports[pin][0]
                elif master in cells:
                    direction = cells[master]["pins"].get(pin)
                else:
                    raise CheckError(f"{module.name}: no view of {master} ({name})")
                for index, net in pin_bits(modules, master, pin, connection).items():
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, master, pin, index))
                    else:
                        self.outputs[(name, pin, index)] = net
        self.out_ports = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction != "output":
                continue
            if msb is None:
                self.out_ports[port] = (port, None)
            else:
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.out_ports[f"{port}[{index}]"] = (port, index)


def next_stops(loads, cells, modules, net):
    """Chain elements reached from a net through buffers and inverters: (kind, place, parity)."""
    stops, seen, pending = [], set(), [(net, 0)]
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        # A chain's last flop may also drive a functional output, so only the scan outputs end a chain.
        if current in loads.out_ports and loads.out_ports[current][0] == "scan_out":
            stops.append(("port", loads.out_ports[current], parity))
        for name, master, pin, index in loads.loads.get(current, []):
            kind = cell_kind(cells, master)
            if kind == "flop" and pin == "SI":
                stops.append(("flop", name, parity))
            elif master in modules and pin == "scan_in":
                stops.append(("block", (name, master, index), parity))
            elif kind in ("buffer", "inverter"):
                output = next(pin for pin, direction in cells[master]["pins"].items() if direction == "output")
                following = loads.outputs.get((name, output, None))
                if following is not None:
                    pending.append((following, parity ^ (kind == "inverter")))
    return stops


def trace_chain(context, module_name, start_net, end_port):
    """Length, inversion and flops of the chain that starts at a net of the module and leaves by an output port."""
    modules, cells, loads_of, covered = context
    loads = loads_of[module_name]
    length, parity, net = 0, 0, start_net
    while True:
        stops = next_stops(loads, cells, modules, net)
        if len(stops) != 1:
            places = ", ".join(f"{kind} {place}" for kind, place, _ in stops) or "nothing"
            raise CheckError(f"{module_name}: the chain from {start_net} forks or ends after {length} flops, at {net}: {places}")
        kind, place, step_parity = stops[0]
        parity ^= step_parity
        if kind == "port":
            if place != end_port and (end_port is not None or place[0] != "scan_out"):
                raise CheckError(f"{module_name}: the chain from {start_net} leaves by {place}, not {end_port}")
            return length, parity, place
        if kind == "flop":
            covered.setdefault(module_name, []).append(place)
            length += 1
            parity ^= 1
            net = loads.outputs.get((place, "QN", None))
            if net is None:
                raise CheckError(f"{module_name}: scan flop {place} drives nothing")
            continue
        instance, master, index = place
        inner_length, inner_parity, (port, out_index) = trace_block(context, master, index)
        length += inner_length
        parity ^= inner_parity
        net = loads.outputs.get((instance, port, out_index))
        if net is None:
            raise CheckError(f"{module_name}: {instance}.{port}[{out_index}] drives nothing")


def trace_block(context, master, index):
    cache = context[3].setdefault(("block", master), {})
    if index not in cache:
        module = context[0][master]
        cache[index] = trace_chain(context, master, port_bit(module, "scan_in", index), None)
    return cache[index]


def trace(top_netlist, block_netlist, liberty, top_name, chains):
    modules = read_netlist(block_netlist)
    modules.update(read_netlist(top_netlist))
    if top_name not in modules:
        raise CheckError(f"no module {top_name}")
    cells = read_liberty(liberty)
    loads_of = {name: Loads(modules, module, cells) for name, module in modules.items()}
    covered = {}
    context = (modules, cells, loads_of, covered)
    top = modules[top_name]
    result = []
    for chain in range(chains):
        length, parity, _ = trace_chain(context, top_name, port_bit(top, "scan_in", chain), (("scan_out", chain)))
        result.append({"chain": chain, "length": length, "inverted": parity})

    # Every scan flop of each module is on exactly one chain.
    for name, module in modules.items():
        flops = [inst for inst, (master, _) in module.instances.items() if cell_kind(cells, master) == "flop"]
        on_chains = [flop for flop in covered.get(name, []) if not isinstance(flop, tuple)]
        if sorted(flops) != sorted(set(on_chains)) or len(on_chains) != len(set(on_chains)):
            missing = set(flops) - set(on_chains)
            raise CheckError(f"{name}: {len(flops)} scan flops, {len(set(on_chains))} on chains "
                             f"({len(on_chains) - len(set(on_chains))} twice), missing e.g. {sorted(missing)[:3]}")
    blocks = sum(1 for module in modules.values() for master, _ in module.instances.values() if master in modules)
    return result, {name: len(set(covered.get(name, []))) for name in modules}, blocks


# cell models

def write_models(kit_dir, output, suffixes):
    """The kit's cell models for the flow's cells: each primitive once, the cell names of every Vt that the netlists
    use, and 10 ps from clock to flop output. Every cell is zero-delay otherwise, and a flop output that changed in
    the same instant as the clock could reach a flop whose clock comes later through more buffers of the tree."""
    text = ""
    for name in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        files = sorted(path for path in os.listdir(kit_dir) if path.startswith(f"asap7sc7p5t_{name}_") and path.endswith(".v"))
        if len(files) != 1:
            raise CheckError(f"{kit_dir}: {len(files)} model files of {name}")
        text += read_text(os.path.join(kit_dir, files[0])) + "\n"
    defined = set()

    def first_only(match):
        if match.group(1) in defined:
            return ""
        defined.add(match.group(1))
        return match.group(0)

    text = re.sub(r"\bprimitive\s+(\w+).*?\bendprimitive\b", first_only, text, flags=re.S)
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if not count:
        raise CheckError("no flop output found in the cell models")

    # The cells of a further Vt are the same models under their own names, after the primitives they share.
    cells = re.sub(r"\bprimitive\s+(\w+).*?\bendprimitive\b", "", text, flags=re.S)
    with open(output, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffixes[0]}", text))
        for suffix in suffixes[1:]:
            handle.write("\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", cells))


# patterns and comparison

def write_patterns(path, chains, seed):
    """One line a shift, the last chain first, as the testbench reads a vector."""
    generator = random.Random(seed)
    with open(path, "w") as handle:
        for _ in range(SHIFT_CYCLES):
            bits = [str(generator.getrandbits(1)) for _ in range(chains)]
            handle.write("".join(reversed(bits)) + "\n")


def read_vectors(path, chains):
    """One string a shift, the last chain first."""
    try:
        with open(path) as handle:
            rows = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for row in rows:
        if len(row) != chains:
            raise CheckError(f"{path}: a line of {len(row)} bits where {chains} are expected")
    return rows


def compare(expected, patterns, outputs):
    """Chain c's output after shift t is its input of shift t - length + 1, inverted where the chain inverts."""
    failures, figures = [], []
    for entry in expected:
        chain, length, inverted = entry["chain"], entry["length"], entry["inverted"]
        sent = [row[-1 - chain] for row in patterns]
        seen = [row[-1 - chain] for row in outputs]
        if not 0 < length <= CHAIN_LIMIT:
            failures.append(f"chain {chain}: {length} flops, limit {CHAIN_LIMIT}")
            continue
        # what the output matches, of every length and polarity, so that a wrong length shows as such
        matches = []
        for delay in range(1, len(seen) - 50):
            for flip in (0, 1):
                if all(seen[t] == str(int(sent[t - delay + 1]) ^ flip) for t in range(delay - 1, len(seen))):
                    matches.append((delay, flip))
        unknown = sum(1 for t in range(length - 1, len(seen)) if seen[t] not in "01")
        figures.append((chain, length, inverted, matches, unknown))
        if matches != [(length, inverted)]:
            failures.append(f"chain {chain}: expected {length} flops {'inverting' if inverted else 'upright'}, "
                            f"the output matches {matches or 'no length'} ({unknown} unknown bits after the fill)")
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace", help="expected length and inversion of every chain")
    trace_parser.add_argument("--top-netlist", required=True)
    trace_parser.add_argument("--block-netlist", required=True)
    trace_parser.add_argument("--liberty", nargs="+", required=True)
    trace_parser.add_argument("--top", default="mlsd_top")
    trace_parser.add_argument("--chains", type=int, required=True)
    trace_parser.add_argument("--output", required=True)
    model_parser = commands.add_parser("models", help="the cell models that the simulator reads")
    model_parser.add_argument("--kit-models", required=True)
    model_parser.add_argument("--suffix", nargs="+", default=["L"], help="Vt suffixes of the cell names")
    model_parser.add_argument("--output", required=True)
    pattern_parser = commands.add_parser("patterns", help="the bits that the testbench shifts in")
    pattern_parser.add_argument("--chains", type=int, required=True)
    pattern_parser.add_argument("--seed", type=int, default=1)
    pattern_parser.add_argument("--output", required=True)
    compare_parser = commands.add_parser("compare", help="what came out against what went in")
    compare_parser.add_argument("--expected", required=True)
    compare_parser.add_argument("--patterns", required=True)
    compare_parser.add_argument("--outputs", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "trace":
            chains, flops, blocks = trace(arguments.top_netlist, arguments.block_netlist, arguments.liberty,
                                          arguments.top, arguments.chains)
            with open(arguments.output, "w") as handle:
                json.dump({"chains": chains, "scan_flops": flops, "blocks": blocks}, handle, indent=1)
            lengths = [entry["length"] for entry in chains]
            print(f"traced {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"{sum(entry['inverted'] for entry in chains)} inverting; scan flops by module: {flops}, {blocks} blocks")
        elif arguments.command == "models":
            write_models(arguments.kit_models, arguments.output, arguments.suffix)
        elif arguments.command == "patterns":
            write_patterns(arguments.output, arguments.chains, arguments.seed)
        else:
            with open(arguments.expected) as handle:
                expected = json.load(handle)["chains"]
            patterns = read_vectors(arguments.patterns, len(expected))
            outputs = read_vectors(arguments.outputs, len(expected))
            if len(outputs) != len(patterns):
                raise CheckError(f"{len(outputs)} output lines for {len(patterns)} shifts")
            failures, figures = compare(expected, patterns, outputs)
            for chain, length, inverted, matches, unknown in figures:
                state = "ok" if matches == [(length, inverted)] else "MISS"
                print(f"chain {chain:2d}: {length:3d} flops, {'inverting' if inverted else 'upright  '}, {state}")
            for failure in failures:
                print(f"FAIL: {failure}")
            if failures:
                print(f"SCAN FAIL: {len(failures)} of {len(expected)} chains")
                sys.exit(1)
            print(f"SCAN PASS: {len(expected)} chains shifted {len(patterns)} bits each")
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
