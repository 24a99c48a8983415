#!/usr/bin/env python3
"""Reads the flow's stage logs and fails on any message that signals a broken setup.

Every warning and error must be one that is known here. An unconstrained
endpoint, a constraint that matches nothing, an illegal placement or an
unconnected supply fails, and so does any message that is not recognised
and a log whose stage did not finish.
"""

import re
import sys

# Asynchronous resets carry a set_max_delay and no input delay
ASYNCHRONOUS = {"sym_rst_n", "apb_rst_n"}

# The tile's timing model checks the release of its reset pin against the clock
# (recovery at its synchroniser). The assertion is asynchronous and has no
# check, so the timer lists the pin among the unconstrained endpoints.
RESET_PINS = re.compile(r"u_tile\d+/sym_rst_n$")

# Messages that are expected in a healthy run, with the reason
HARMLESS = {
    "GUI-0076": "no display; pictures are drawn offscreen",
    "GRT-0281": "clock nets have their full fanout until the tree is built",
    "RSZ-0062": "setup misses are reported in the stage summary and judged there",
    "ORD-2056": "a Liberty cell without a LEF view is left out of sizing",
}

# Messages that fail, by what they mean
BROKEN = {
    "STA-0366": "a constraint matches nothing",
    "STA-0363": "a constraint matches nothing",
    "STA-0364": "a constraint matches nothing",
    "STA-0365": "a constraint matches nothing",
    "STA-0473": "a constraint matches nothing",
    "STA-0391": "a constraint matches nothing",
    "PSM-0039": "an unconnected supply",
    "PSM-0038": "an unconnected supply",
    "PSM-0069": "an unconnected supply",
    "DPL-0033": "an illegal placement",
}


def check(path):
    problems = []
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"cannot read the log ({error.strerror})"]

    if not any(line.startswith("Saved build/") for line in lines):
        problems.append("the stage did not finish (no 'Saved' line)")
    for number, line in enumerate(lines):
        tagged = re.match(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", line)
        if tagged:
            kind, code = tagged.groups()
            if code in BROKEN:
                problems.append(f"{BROKEN[code]}: {line}")
            elif kind == "ERROR" or code not in HARMLESS:
                problems.append(f"unrecognised message: {line}")
            continue
        if re.match(r"(Warning|Error):? ", line):
            missing = re.match(r"Warning: There (?:is|are) (\d+) (input|output) ports? missing set_(?:input|output)_delay", line)
            unconstrained = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?", line)
            if missing:
                names = []
                for following in lines[number + 1:]:
                    if not following.startswith("  "):
                        break
                    names.append(following.strip())
                extra = sorted(set(names) - ASYNCHRONOUS) if missing[2] == "input" else names
                if extra or len(names) != int(missing[1]):
                    problems.append(f"ports without a delay: {', '.join(extra) or line}")
            elif unconstrained:
                names = []
                for following in lines[number + 1:]:
                    if not following.startswith("  "):
                        break
                    names.append(following.strip())
                extra = [name for name in names if not RESET_PINS.match(name)]
                if extra or len(names) != int(unconstrained[1]):
                    problems.append(f"an unconstrained endpoint: {', '.join(extra[:6]) or line}")
            else:
                problems.append(f"unrecognised message: {line}")
    return problems


def main():
    failed = 0
    for path in sys.argv[1:]:
        problems = check(path)
        failed += bool(problems)
        print(f"{'FAIL' if problems else 'PASS'} {path}")
        for problem in problems[:20]:
            print(f"    {problem}")
    return 1 if failed or len(sys.argv) < 2 else 0


if __name__ == "__main__":
    sys.exit(main())
