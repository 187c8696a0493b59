#!/usr/bin/env python3
"""A netlist that holds one instance of a timing model's cell, with every pin of it brought out to a port."""

import argparse
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;')
BIT = re.compile(r"^([A-Za-z_]\w*)\[(\d+)\]$")
NAME = re.compile(r"^[A-Za-z_]\w*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="name of the wrapper module")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            text = handle.read()
    except OSError as error:
        print(f"wrapper: cannot read {args.liberty}: {error}", file=sys.stderr)
        return 2
    cells = list(CELL.finditer(text))
    if len(cells) != 1:
        print(f"wrapper: {args.liberty} holds {len(cells)} cells, not one", file=sys.stderr)
        return 2
    cell = cells[0].group(1)

    # ports by name, a bus as its bit range
    ports = {}
    for name, direction in PIN.findall(text[cells[0].end():]):
        if direction not in ("input", "output"):
            print(f"wrapper: pin {name} has direction {direction}", file=sys.stderr)
            return 2
        bit = BIT.match(name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
        elif NAME.match(name):
            base, index = name, None
        else:
            print(f"wrapper: unread pin name {name}", file=sys.stderr)
            return 2
        entry = ports.setdefault(base, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            print(f"wrapper: bus {base} mixes directions", file=sys.stderr)
            return 2
        if index is not None:
            entry["bits"].add(index)
    if not ports:
        print(f"wrapper: {args.liberty} has no pins", file=sys.stderr)
        return 2

    lines = [f"// one {cell} from {args.liberty}", f"module {args.module} ("]
    lines.append(",\n".join(f"    {name}" for name in sorted(ports)) + ");")
    for name in sorted(ports):
        entry = ports[name]
        bits = entry["bits"]
        if bits:
            if bits != set(range(max(bits) + 1)):
                print(f"wrapper: bus {name} has gaps", file=sys.stderr)
                return 2
            lines.append(f"  {entry['direction']} [{max(bits)}:0] {name};")
        else:
            lines.append(f"  {entry['direction']} {name};")
    lines.append("")
    lines.append(f"  {cell} u_{cell} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)) + ");")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper: {args.module} with {sum(max(len(port['bits']), 1) for port in ports.values())} pins of {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
