#!/usr/bin/env python3
"""Bad inputs: each case spoils a copy of the current DEF and passes only when its check then fails as expected."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import Def, Lef, ReadError, kit_lef, kit_liberty, latest_def, plain_name  # noqa: E402
from scan_chains import Design, trace_chains  # noqa: E402


class DefText:
    """A DEF as lines, with the statement of every component, pin and net found by its plain name."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.index = {"COMPONENTS": {}, "PINS": {}, "NETS": {}}
        section = None
        start = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in self.index:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                start = number
                name = plain_name(words[1])
            if start is not None and line.rstrip().endswith(";"):
                self.index[section][name] = (start, number)
                start = None

    def statement(self, section, name):
        if name not in self.index[section]:
            raise ReadError(f"no {section.lower()} statement for {name}")
        return self.index[section][name]

    def component_line(self, name):
        start, end = self.statement("COMPONENTS", name)
        if start != end:
            raise ReadError(f"component {name} spans several lines")
        return start


def resolve(reference, chains):
    if isinstance(reference, str):
        return reference
    chain = chains()[reference["chain"]]
    kind, item = chain["elements"][reference["position"]]
    if kind != "flop":
        raise ReadError(f"element {reference['position']} of chain {reference['chain']} is not a flop")
    return item


def location_of(text, line):
    match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text.lines[line])
    if not match:
        raise ReadError(f"no location in: {text.lines[line][:80]}")
    return match


def set_location(text, line, x, y, orient=None):
    match = location_of(text, line)
    orient = orient or match.group(4)
    text.lines[line] = text.lines[line][:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {orient}" + text.lines[line][match.end():]


def connection_pattern(instance, pin):
    escaped = re.escape(instance).replace(r"\[", r"\\\[").replace(r"\]", r"\\\]")
    return re.compile(r"\( (" + escaped + r"|" + re.escape(instance) + r") " + re.escape(pin) + r" \) ")


def disconnect(text, layout, instance, pin):
    for net in layout.nets.values():
        if (instance, pin) in net.connections:
            start, end = text.statement("NETS", net.name)
            pattern = connection_pattern(instance, pin)
            for number in range(start, end + 1):
                if pattern.search(text.lines[number]):
                    text.lines[number] = pattern.sub("", text.lines[number], count=1)
                    return net.name
    raise ReadError(f"pin {pin} of {instance} is on no net")


def connect(text, net, instance, pin):
    start, _ = text.statement("NETS", net)
    match = re.match(r"^\s*- \S+", text.lines[start])
    if not match:
        raise ReadError(f"unread net line for {net}")
    escaped = instance.replace("[", "\\[").replace("]", "\\]")
    text.lines[start] = text.lines[start][:match.end()] + f" ( {escaped} {pin} )" + text.lines[start][match.end():]


def apply(edit, text, layout, chains):
    operation = edit["op"]
    dbu = layout.dbu
    if operation == "move":
        name = resolve(edit["component"], chains)
        line = text.component_line(name)
        match = location_of(text, line)
        set_location(text, line, int(match.group(2)) + round(edit.get("dx_um", 0) * dbu),
                     int(match.group(3)) + round(edit.get("dy_um", 0) * dbu))
    elif operation == "orient":
        line = text.component_line(resolve(edit["component"], chains))
        match = location_of(text, line)
        set_location(text, line, int(match.group(2)), int(match.group(3)), edit["to"])
    elif operation == "swap":
        first, second = (text.component_line(resolve(name, chains)) for name in edit["components"])
        a, b = location_of(text, first), location_of(text, second)
        set_location(text, first, int(b.group(2)), int(b.group(3)))
        set_location(text, second, int(a.group(2)), int(a.group(3)))
    elif operation == "to_notch":
        line = text.component_line(resolve(edit["component"], chains))
        x1, y1, x2, y2 = layout.die_box()
        inset = round(edit.get("inset_um", 5) * dbu)
        set_location(text, line, x2 - inset, y2 - inset)
    elif operation == "pin_to_edge":
        start, end = text.statement("PINS", edit["pin"])
        x1, y1, x2, y2 = layout.die_box()
        for number in range(start, end + 1):
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text.lines[number])
            if match:
                # the middle of the edge, away from the corners that two edges share
                middle_x, middle_y = (x1 + x2) // 2, (y1 + y2) // 2
                x, y = {"south": (middle_x, y1), "north": (middle_x, y2), "west": (x1, middle_y), "east": (x2, middle_y)}[edit["edge"]]
                text.lines[number] = text.lines[number][:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + text.lines[number][match.end():]
                break
        else:
            raise ReadError(f"pin {edit['pin']} has no location")
    elif operation == "retype":
        names = [name for name, component in layout.components.items() if component.master.endswith(edit["from"])
                 and not component.master.startswith(("TAPCELL", "FILLER", "DECAP"))]
        for name in names[:int(len(names) * edit["share"])]:
            line = text.component_line(name)
            master = layout.components[name].master
            text.lines[line] = text.lines[line].replace(f" {master} ", f" {master[:-len(edit['from'])]}{edit['to']} ", 1)
    elif operation == "shrink_rows":
        for number, line in enumerate(text.lines):
            match = re.match(r"^(ROW .* DO )(\d+)( BY .*)$", line)
            if match:
                text.lines[number] = f"{match.group(1)}{int(int(match.group(2)) * edit['share'])}{match.group(3)}"
    elif operation == "add_component":
        for number, line in enumerate(text.lines):
            match = re.match(r"^COMPONENTS (\d+) ;$", line)
            if match:
                x1, y1, x2, y2 = layout.die_box()
                text.lines[number] = f"COMPONENTS {int(match.group(1)) + 1} ;"
                text.lines.insert(number + 1, f"    - {edit['name']} {edit['master']} + PLACED ( {x1 + 5 * dbu} {y1 + 5 * dbu} ) N ;")
                break
    elif operation == "disconnect":
        disconnect(text, layout, resolve(edit["component"], chains), edit["pin"])
    elif operation == "reconnect":
        instance = resolve(edit["component"], chains)
        disconnect(text, layout, instance, edit["pin"])
        target = edit["to"]
        if "port" in target:
            net = layout.pins[target["port"]].net
        else:
            source = resolve(target["component"], chains)
            net = next(net.name for net in layout.nets.values() if (source, target["pin"]) in net.connections)
        connect(text, net, instance, edit["pin"])
    elif operation == "rename":
        old = resolve(edit["component"], chains)
        new = edit["to"].replace("[", "\\[").replace("]", "\\]")
        escaped = old.replace("[", "\\[").replace("]", "\\]")
        for number, line in enumerate(text.lines):
            if escaped in line:
                text.lines[number] = line.replace(f" {escaped} ", f" {new} ")
    elif operation == "route_in_notch":
        start, end = text.statement("NETS", edit["net"])
        x1, y1, x2, y2 = layout.die_box()
        inset = 5 * dbu
        text.lines[end] = text.lines[end].rstrip().rstrip(";") + \
            f" + ROUTED {edit['layer']} ( {x2 - 4 * inset} {y2 - inset} ) ( {x2 - inset} * ) ;"
    elif operation == "truncate":
        number = next(number for number, line in enumerate(text.lines) if line.strip() == edit["after"])
        del text.lines[number + 1:]
    else:
        raise ReadError(f"unknown edit {operation}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--tile-lef", default="build/mlsd_tile/mlsd_tile.lef")
    parser.add_argument("--tile-def", help="the tile's DEF (default: the latest of build/mlsd_tile)")
    parser.add_argument("--top-def", help="the top's DEF (default: the latest of build/mlsd_top)")
    parser.add_argument("--output", default="build/checks/cases", help="folder of the bad copies and their logs")
    args = parser.parse_args()
    output_dir = args.output

    failures = 0
    for case_path in args.cases:
        with open(case_path) as handle:
            case = json.load(handle)
        name = os.path.splitext(os.path.basename(case_path))[0]
        os.makedirs(output_dir, exist_ok=True)
        try:
            places = {"tile_lef": args.tile_lef, "tile_def": args.tile_def or latest_def("mlsd_tile"),
                      "top_def": args.top_def or latest_def("mlsd_top")}
            if "base" in case:
                base = case["base"].format(**places)
                copy = os.path.join(output_dir, f"{name}.def")
                layout = Def(base)
                text = DefText(base)
                traced = {}

                def chains():
                    if not traced:
                        lef = kit_lef()
                        if os.path.exists(args.tile_lef):
                            lef.macros.update(Lef([args.tile_lef]).macros)
                        traced.update(trace_chains(Design(layout, kit_liberty(), lef)))
                    return traced

                for edit in case["edits"]:
                    apply(edit, text, layout, chains)
                with open(copy, "w") as handle:
                    handle.write("\n".join(text.lines))
                places["copy"] = copy
            command = [word.format(**places) for word in case["check"]]
        except Exception as error:
            print(f"CASE {name} FAIL: the bad input cannot be made: {error}")
            failures += 1
            continue

        result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(output_dir, f"{name}.log"), "w") as handle:
            handle.write(output)
        expected_code = case.get("exit", 1)
        found = re.search(case["expect"], output)
        if result.returncode == expected_code and found:
            print(f"CASE {name} PASS: the check failed as expected (exit {result.returncode}): {found.group(0)}")
        else:
            failures += 1
            print(f"CASE {name} FAIL: exit {result.returncode} (wants {expected_code}), "
                  f"{'found' if found else 'missing'} /{case['expect']}/; log in {output_dir}/{name}.log")
    if failures:
        print(f"CASES FAIL: {failures} of {len(args.cases)}")
        return 1
    print(f"CASES PASS: all {len(args.cases)} checks failed as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
