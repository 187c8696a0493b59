#!/usr/bin/env python3
"""Copies of a flat routed netlist for the equivalence and scan checks, and the bad copies that must fail them."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
EMPTY_INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*\)\s*;\s*$")


def fail(message):
    print(f"netlist_edit: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def statements(lines):
    """Start and end line of every instance statement, with its cell and name."""
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            yield index, end, match.group(1), match.group(2)
            index = end + 1
        else:
            index += 1


def module_span(lines, module):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^module\s+{re.escape(module)}\b", line)), None)
    if start is None:
        fail(f"no module {module}")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("endmodule")), None)
    if end is None:
        fail(f"module {module} has no end")
    return start, end


def remove_outputs(lines, module, ports):
    """The named output ports of the module become inner wires."""
    start, end = module_span(lines, module)
    header_end = next(i for i in range(start, end) if ");" in lines[i])
    header = " ".join(lines[start:header_end + 1])
    names = re.search(r"\((.*)\)\s*;", header).group(1)
    kept = [name.strip() for name in names.split(",") if name.strip() not in ports]
    missing = set(ports) - {name.strip() for name in names.split(",")}
    if missing:
        fail(f"module {module} has no port {', '.join(sorted(missing))}")
    new_header = [f"module {module} ({', '.join(kept)});"]
    body = lines[header_end + 1:end + 1]
    for port in ports:
        pattern = re.compile(rf"^\s*output\s+(\[[^\]]+\]\s+)?{re.escape(port)}\s*;")
        hits = [i for i, line in enumerate(body) if pattern.match(line)]
        if len(hits) != 1:
            fail(f"output {port} of {module} is declared {len(hits)} times")
        body[hits[0]] = body[hits[0]].replace("output", "wire", 1)
    return lines[:start] + new_header + body + lines[end + 1:]


def strip(lines):
    """Cells without connections (fill and taps) go."""
    return [line for line in lines if not EMPTY_INSTANCE.match(line)]


def swap_gate(lines, cell, replacement, index):
    """The index-th instance of cell is made a replacement with the same pins."""
    found = [item for item in statements(lines) if item[2] == cell]
    if index >= len(found):
        fail(f"the netlist has {len(found)} instances of {cell}, not {index + 1}")
    start, _, _, name = found[index]
    lines[start] = lines[start].replace(cell, replacement, 1)
    print(f"{name}: {cell} -> {replacement}")
    return lines


def break_chain(lines, flop_cell, pin, index):
    """The scan input of the index-th flop of flop_cell is cut from its chain and tied to its own data input."""
    found = [item for item in statements(lines) if item[2] == flop_cell]
    if index >= len(found):
        fail(f"the netlist has {len(found)} instances of {flop_cell}, not {index + 1}")
    start, end, _, name = found[index]
    text = "\n".join(lines[start:end + 1])
    data = re.search(r"\.D\(([^()]*)\)", text)
    scan = re.search(rf"\.{pin}\(([^()]*)\)", text)
    if not data or not scan:
        fail(f"{name} has no D or {pin} connection")
    text = text[:scan.start(1)] + data.group(1) + text[scan.end(1):]
    print(f"{name}: {pin} {scan.group(1)} -> {data.group(1)}")
    return lines[:start] + text.split("\n") + lines[end + 1:]


def tie_pin(lines, instance, pin, value):
    """One pin of the named instance is tied to a constant."""
    found = [item for item in statements(lines) if item[3].lstrip("\\") == instance]
    if len(found) != 1:
        fail(f"the netlist has {len(found)} instances named {instance}")
    start, end, _, name = found[0]
    text = "\n".join(lines[start:end + 1])
    connection = re.search(rf"\.{pin}\(([^()]*)\)", text)
    if not connection:
        fail(f"{name} has no {pin} connection")
    text = text[:connection.start(1)] + f"1'b{value}" + text[connection.end(1):]
    print(f"{name}: {pin} {connection.group(1)} -> 1'b{value}")
    return lines[:start] + text.split("\n") + lines[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--strip", action="store_true", help="leave out cells without connections")
    parser.add_argument("--remove-outputs", nargs=2, metavar=("MODULE", "PORTS"),
                        help="comma-separated output ports of MODULE that become wires")
    parser.add_argument("--swap-gate", nargs=3, metavar=("CELL", "REPLACEMENT", "INDEX"))
    parser.add_argument("--break-chain", nargs=3, metavar=("FLOP_CELL", "PIN", "INDEX"))
    parser.add_argument("--tie-pin", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"))
    arguments = parser.parse_args()

    lines = read(arguments.source)
    if arguments.strip:
        lines = strip(lines)
    if arguments.remove_outputs:
        module, ports = arguments.remove_outputs
        lines = remove_outputs(lines, module, ports.split(","))
    if arguments.swap_gate:
        cell, replacement, index = arguments.swap_gate
        lines = swap_gate(lines, cell, replacement, int(index))
    if arguments.break_chain:
        cell, pin, index = arguments.break_chain
        lines = break_chain(lines, cell, pin, int(index))
    if arguments.tie_pin:
        instance, pin, value = arguments.tie_pin
        if value not in ("0", "1"):
            fail(f"--tie-pin takes 0 or 1, not {value}")
        lines = tie_pin(lines, instance, pin, value)
    write(arguments.copy, lines)


if __name__ == "__main__":
    main()
