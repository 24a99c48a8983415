#!/usr/bin/env python3
"""Antenna check of a GDS that counts a junction only from the layer that joins it."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck decides from the finished net whether a gate has a junction,
# so a gate whose driver joins it only on a higher metal passes, although it
# stood unprotected while the lower layers were etched. The nets across the
# tile's edge are such nets, and the tile's abstract gives the flow's own check
# no antenna values for them. The copy below evaluates each layer's ratio on
# the net joined up to that layer, counts it as 0 where that net already holds
# over 0.16 um2 of junction, and applies the limit for unprotected gates.
# Each edit with the number of places it must change:
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]


def fail(message):
    print(f"ERROR strict_antenna: {message}")
    sys.exit(1)


def strict_deck(kit_deck, deck_dir):
    """The kit's antenna deck with the edits above, reading its rule files from the kit."""
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for pattern, replacement, places in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != places:
            fail(f"the kit's deck has {count} places for the edit '{pattern}', {places} expected")
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'",
                          text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck sets script_dir in {count} places, 1 expected")
    return text


def read_report(path):
    """Rules, and the markers of each gate: {gate polygon: {rule: {property: value}}}."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        fail(f"{path} is not a complete report database")
    rules = [category.findtext("name") for category in root.find("categories")]
    gates = {}
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        shape, properties = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith(("polygon:", "box:")) and shape is None:
                shape = text
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                properties[match.group(1)] = float(match.group(2))
            else:
                fail(f"{path}: unread value '{text}' on a marker of {rule}")
        if shape is None:
            fail(f"{path}: a marker of {rule} has no shape")
        gates.setdefault(shape, {})[rule] = properties
    return rules, gates


def centre(shape):
    """Centre of a marker's bounding box, in um."""
    points = [tuple(map(float, point.split(","))) for point in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# The cumulative ratio that each Ant.b rule reads, by layer name
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--deck-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
    parser.add_argument("--timeout-minutes", type=float, default=240.0)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} does not exist")
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "strict_antenna.drc")
    report = os.path.join(arguments.out, "strict_antenna.lyrdb")
    log = os.path.join(arguments.out, "strict_antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    with open(deck, "w") as handle:
        handle.write(strict_deck(os.path.join(arguments.deck_dir, "antenna.drc"), arguments.deck_dir))

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"log={os.path.abspath(log)}", "-rd", f"threads={arguments.threads}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True,
                                timeout=arguments.timeout_minutes * 60)
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {arguments.timeout_minutes:g} minutes")
    with open(os.path.join(arguments.out, "klayout.out"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"klayout stopped with status {result.returncode}: "
             f"{(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    if "ERROR" in result.stdout + result.stderr:
        fail("klayout reported an error; see klayout.out")

    rules, gates = read_report(report)
    antenna_rules = [rule for rule in rules if rule.startswith("Ant.")]
    if not antenna_rules:
        fail(f"{report} lists no antenna rule")
    counts = {}
    for found in gates.values():
        for rule in found:
            counts[rule] = counts.get(rule, 0) + 1
    for rule in sorted(counts):
        print(f"  {rule}: {counts[rule]} markers")
    if gates:
        print(f"  gates flagged: {len(gates)} (each Ant.b rule from the first unprotected layer up marks the gate again)")
        worst = []
        for shape, found in gates.items():
            ratio = max((properties.get(CUMULATIVE.get(rule.split("_", 1)[-1], ""), 0.0)
                         for rule, properties in found.items()), default=0.0)
            first = next((layer for layer in CUMULATIVE if f"Ant.b_{layer}" in found), sorted(found)[0])
            worst.append((ratio, first, centre(shape)))
        for ratio, first, (x, y) in sorted(worst, reverse=True)[:20]:
            print(f"  gate at ({x:.3f}, {y:.3f}) um: from {first}, cumulative ratio {ratio:.1f}")
        print(f"FAIL strict antenna: {len(gates)} gates, {sum(counts.values())} markers in {len(counts)} of "
              f"{len(antenna_rules)} rules on {arguments.top} ({arguments.gds})")
        return 1
    print(f"PASS strict antenna: no marker in {len(antenna_rules)} rules on {arguments.top} ({arguments.gds})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
