#!/usr/bin/env python3
"""Lists the check arcs of a timing model, and rewrites their values as tables over the input's slew from the slacks that flow/lib/model_checks.tcl measured."""

import argparse
import csv
import os
import re
import sys

CHECKS = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
          "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}
HEADER = re.compile(r'^\s*([A-Za-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;\s*$')
TEMPLATE_NAME = "model_check_slew"
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')


class ModelError(Exception):
    pass


def read_arcs(lines):
    """Every check value of the model: pin, related pin, timing type, edge, line index and text."""
    stack = []
    arcs = []
    timing = None
    for index, line in enumerate(lines):
        header = HEADER.match(line)
        if header:
            stack.append(header.groups())
            if header.group(1) == "timing":
                timing = {"pin": None, "related": None, "type": None, "values": []}
                for kind, name in reversed(stack[:-1]):
                    if kind == "pin":
                        timing["pin"] = name
                        break
            elif header.group(1) in EDGES and timing is not None:
                timing["edge"] = EDGES[header.group(1)]
                timing["template"] = header.group(2)
                timing["header"] = index
            continue
        if line.strip() == "}":
            if not stack:
                raise ModelError(f"line {index + 1}: unbalanced brace")
            kind, _ = stack.pop()
            if kind == "timing" and timing is not None:
                if timing["type"] in CHECKS:
                    arcs.extend(dict(timing, edge=edge, template=template, header=header, line=line_index)
                                for edge, template, header, line_index in timing["values"])
                timing = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is not None and stack and stack[-1][0] == "timing":
            if attribute.group(1) == "related_pin":
                timing["related"] = attribute.group(2)
            elif attribute.group(1) == "timing_type":
                timing["type"] = attribute.group(2).strip()
            continue
        if VALUES.match(line) and timing is not None and stack and stack[-1][0] in EDGES:
            timing["values"].append((timing["edge"], timing["template"], timing["header"], index))
    if stack:
        raise ModelError("the model ends inside a group")
    return arcs


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["check"], row["scenario"], row["pin"], row["related_pin"], row["edge"])
            if key in slacks:
                raise ModelError(f"{path}: {key} appears twice")
            slacks[key] = row["slack"]
    return slacks


def slack(slacks, key):
    if key not in slacks:
        raise ModelError(f"no slack measured for {' '.join(key)}")
    if slacks[key] == "none":
        raise ModelError(f"no timed path for {' '.join(key)}")
    return float(slacks[key])


def adjust(lines, slacks, slews, resets):
    """Makes each check value a table over the input's slew: the written value
    moved by its nominal slack less its derated slack at that slew. A reset
    input's setup value becomes its bound less its derated slack."""
    if any(TEMPLATE_NAME in line for line in lines):
        raise ModelError(f"the model already has {TEMPLATE_NAME}")
    changes = []
    for arc in read_arcs(lines):
        check, _ = CHECKS[arc["type"]]
        if arc["template"] != "scalar":
            raise ModelError(f"{arc['pin']}: {arc['type']} {arc['edge']} is a table ({arc['template']}), not a scalar")
        match = VALUES.match(lines[arc["line"]])
        old = float(match.group(2))
        if arc["pin"] in resets:
            if check != "setup":
                raise ModelError(f"{arc['pin']}: reset input with a {arc['type']} arc")
            new = [resets[arc["pin"]] - slack(slacks, ("reset", slew, arc["pin"], arc["related"], arc["edge"])) for slew in slews]
        else:
            nominal = slack(slacks, (check, "nominal", arc["pin"], arc["related"], arc["edge"]))
            new = [old + nominal - slack(slacks, (check, slew, arc["pin"], arc["related"], arc["edge"])) for slew in slews]
        lines[arc["header"]] = lines[arc["header"]].replace("(scalar)", f"({TEMPLATE_NAME})")
        lines[arc["line"]] = f"{match.group(1)}{', '.join(f'{value:.5f}' for value in new)}{match.group(3)}"
        changes.append((arc["pin"], arc["type"], arc["edge"], old, new))

    # The template goes ahead of the library's first template or cell
    for index, line in enumerate(lines):
        if re.match(r"\s*(lu_table_template|cell)\s*\(", line):
            indent = re.match(r"\s*", line).group(0)
            lines[index:index] = [f"{indent}lu_table_template({TEMPLATE_NAME}) {{",
                                  f"{indent}  variable_1 : constrained_pin_transition;",
                                  f'{indent}  index_1("{", ".join(f"{float(slew):.5f}" for slew in slews)}");',
                                  f"{indent}}}"]
            break
    else:
        raise ModelError("the model has no template or cell")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("arcs", help="print pin, related pin, timing type and edge of each check value")
    listing.add_argument("lib")
    rewrite = commands.add_parser("adjust", help="rewrite the check values in place")
    rewrite.add_argument("lib")
    rewrite.add_argument("--slacks", required=True)
    rewrite.add_argument("--slews", nargs="+", required=True, help="the table's index, as the slacks name the scenarios")
    rewrite.add_argument("--reset", nargs="*", default=[], metavar="PIN=BOUND",
                         help="inputs bounded by a maximum delay without clock latency, and the bound in ns")
    rewrite.add_argument("--written", required=True, help="copy of the model as written")
    rewrite.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.lib) as handle:
        lines = handle.read().split("\n")
    try:
        if arguments.command == "arcs":
            for arc in read_arcs(lines):
                print(arc["pin"], arc["related"], arc["type"], arc["edge"])
            return 0
        resets = {}
        for reset in arguments.reset:
            pin, _, bound = reset.partition("=")
            resets[pin] = float(bound)
        changes = adjust(lines, read_slacks(arguments.slacks), arguments.slews, resets)
    except ModelError as error:
        print(f"{arguments.lib}: {error}", file=sys.stderr)
        return 1
    if not changes:
        print(f"{arguments.lib}: the model has no check value", file=sys.stderr)
        return 1

    with open(arguments.written, "w") as handle:
        with open(arguments.lib) as original:
            handle.write(original.read())
    with open(arguments.lib + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(arguments.lib + ".new", arguments.lib)

    with open(arguments.report, "w") as handle:
        handle.write(",".join(["pin", "timing_type", "edge", "written_ns"] + [f"slew_{slew}_ns" for slew in arguments.slews]) + "\n")
        for pin, kind, edge, old, new in changes:
            handle.write(",".join([pin, kind, edge, f"{old:.5f}"] + [f"{value:.5f}" for value in new]) + "\n")
    for kind in sorted({change[1] for change in changes}):
        for position in (0, -1):
            moves = [new[position] - old for _, other, _, old, new in changes if other == kind]
            print(f"{kind} at {arguments.slews[position]} ns: {len(moves)} values moved by {min(moves):+.3f} to {max(moves):+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
