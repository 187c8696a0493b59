#!/usr/bin/env python3
"""CI gate of one level's flow: what its final stage reported, and the queries of what it did not, against the
open items of signoff/pending."""

import argparse
import os
import re
import sys

SLACK_LINE = re.compile(r"^(ss|ff): setup (-?[0-9.]+) ps \(total (-?[0-9.]+)\), hold (-?[0-9.]+) ps \(total (-?[0-9.]+)\)$")
UNMATCHED = re.compile(r"\[WARNING (STA-\d+)\] (.*(?:not found|does nothing).*)")


class GateError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise GateError(f"cannot read {path}: {error}")


def pending_keys(path):
    """Keys of the open items, with * as the only wildcard."""
    patterns = []
    for line in read_lines(path):
        line = line.strip()
        if line and not line.startswith("#"):
            key = line.split()[0]
            patterns.append(re.compile(".*".join(re.escape(part) for part in key.split("*")) + "$"))
    return patterns


def final_stage(build, drc_report=None):
    """Slack and constraint warnings of the final stage's log, and the router's violations."""
    items = []
    log = read_lines(os.path.join(build, "6_final.log"))
    corners = {}
    for line in log:
        match = SLACK_LINE.match(line.strip())
        if match:
            corner = match.group(1)
            corners[corner] = match
            for check, slack, total in (("setup", match.group(2), match.group(3)), ("hold", match.group(4), match.group(5))):
                if float(slack) < 0:
                    items.append((f"{check}/{corner}", f"worst {check} slack {slack} ps at {corner}, total {total} ps"))
        unmatched = UNMATCHED.search(line)
        if unmatched:
            items.append((f"unmatched/{unmatched.group(1)}", f"final stage: {unmatched.group(2)}"))
        if line.startswith("[ERROR") or line.startswith("Error:"):
            items.append(("error", f"final stage: {line.strip()}"))
    for corner in ("ss", "ff"):
        if corner not in corners:
            raise GateError(f"{build}/6_final.log has no slack line of {corner}; the final stage did not finish")

    # The ECO's report counts only when the ECO routed again after the route.
    route = os.path.join(build, "5_route_drc.rpt")
    eco = os.path.join(build, "5_eco_drc.rpt")
    report = route
    if os.path.exists(eco) and os.path.exists(route) and os.path.getmtime(eco) >= os.path.getmtime(route):
        report = eco
    if drc_report:
        report = drc_report
    types = {}
    for line in read_lines(report):
        match = re.match(r"^\s*violation type:\s*(.*)", line)
        if match:
            types[match.group(1).strip()] = types.get(match.group(1).strip(), 0) + 1
    for kind, count in sorted(types.items()):
        items.append((f"drc/{kind.replace(' ', '_')}", f"{count} router violations of type {kind} in {report}"))
    figures = {corner: (float(match.group(2)), float(match.group(4))) for corner, match in corners.items()}
    return items, figures, sum(types.values()), report


def query(path):
    """Items of the query run on the final database."""
    items, unread, done = [], [], ""
    lines = read_lines(path)
    if not any(line.startswith("GATE done") for line in lines):
        raise GateError(f"the query did not finish, log in {path}")
    for line in lines:
        unmatched = UNMATCHED.search(line)
        if unmatched:
            items.append((f"unmatched/{unmatched.group(1)}", f"query: {unmatched.group(2)}"))
        if not line.startswith("GATE "):
            continue
        words = line.split(" ", 2)
        kind, rest = words[1], words[2] if len(words) > 2 else ""
        if kind == "unconstrained":
            which, name = rest.split(" ", 1)
            # An input that drives nothing ends no path. The timer lists it all the same.
            if which == "unread_input":
                unread.append(name)
            else:
                items.append((f"unconstrained/{name}", f"unconstrained endpoint {name}"))
        elif kind == "placement":
            items.append(("placement", f"illegal placement: {rest}"))
        elif kind == "supply":
            items.append((f"supply/{rest}", f"supply pin {rest} is not on a supply net"))
        elif kind == "unrouted":
            items.append((f"unrouted/{rest}", f"net {rest} has pins and no wires"))
        elif kind == "done":
            done = rest
    return items, unread, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--query-log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc-report", help="the router's last report (default: the latest of 5_route_drc.rpt and "
                        "5_eco_drc.rpt in the build folder)")
    arguments = parser.parse_args()

    try:
        items, figures, violations, report = final_stage(arguments.build, arguments.drc_report)
        query_items, unread, done = query(arguments.query_log)
        patterns = pending_keys(arguments.pending)
    except GateError as error:
        print(f"GATE FAIL {arguments.level}: {error}")
        sys.exit(1)

    for corner, (setup, hold) in sorted(figures.items(), reverse=True):
        print(f"  {arguments.level} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")
    print(f"  {arguments.level} router violations: {violations} ({report})")
    print(f"  {arguments.level} query: {done}")
    if unread:
        print(f"  {arguments.level} inputs that drive nothing, no path ends there: {len(unread)} ({', '.join(unread[:4])} ...)")

    seen, misses = set(), 0
    for key, detail in items + query_items:
        key = f"flow-gate/{arguments.level}/{key}"
        if key in seen:
            continue
        seen.add(key)
        if any(pattern.match(key) for pattern in patterns):
            print(f"  listed {key}: {detail}")
        else:
            print(f"MISS {key}: {detail}")
            misses += 1
    if misses:
        print(f"GATE FAIL {arguments.level}: {misses} items that signoff/pending does not list")
        sys.exit(1)
    print(f"GATE PASS {arguments.level}")


if __name__ == "__main__":
    main()
