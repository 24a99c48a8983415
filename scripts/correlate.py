#!/usr/bin/env python3
"""Tables the wire model of placement against the global routes.

Reads the reports of flow/correlate.tcl: the same worst setup paths timed on
the global routes and with the placement's estimate, and the nets on them.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+([-0-9.]+)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
NET_FIELD = re.compile(r"^\s*(Pin|Wire|Total) capacitance:\s*(\S+)$")


def read_paths(path):
    """One record a path: endpoint, slack, cell delay and wire delay in ns."""
    records = []
    current = None
    started = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"cell": 0.0, "wire": 0.0, "endpoint": None, "slack": None}
            started = False
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["endpoint"] = line.split()[1]
            continue
        if "data arrival time" in line:
            started = None
            continue
        match = PIN_LINE.match(line)
        if match and started is not None:
            fanout, _, delay, _, _, _ = match.groups()
            if not started:
                # The launching register's clock pin comes first
                started = True
                continue
            if fanout is not None:
                current["cell"] += float(delay)
            else:
                current["wire"] += float(delay)
        if line.strip().endswith("slack (VIOLATED)") or line.strip().endswith("slack (MET)"):
            current["slack"] = float(line.split()[0])
            records.append(current)
            current = None
    return records


POINT = re.compile(r"\((-?\d+), (-?\d+)\)$")


def read_nets(path):
    """Pin and wire capacitance in pF of each reported net, and the half
    perimeter in um of its pins' locations."""
    nets = {}
    name = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Net "):
            name = line.split()[1]
            nets[name] = {"points": []}
            continue
        point = POINT.search(line)
        if point and name and "put (" in line:
            nets[name]["points"].append((int(point.group(1)), int(point.group(2))))
            continue
        match = NET_FIELD.match(line)
        if match and name:
            # One value, or the minimum and maximum over the corners'
            # libraries: the larger
            value = re.split(r"(?<![eE])-", match.group(2).lstrip("-"))[-1]
            nets[name][match.group(1).lower()] = float(value)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="OUT folder of flow/correlate.tcl")
    args = parser.parse_args()
    folder = args.folder

    routed = read_paths(folder / "paths_groute.rpt")
    placed = read_paths(folder / "paths_placement.rpt")
    if not routed or len(routed) != len(placed):
        sys.exit(f"correlate: {len(routed)} routed and {len(placed)} placed paths, expected equal and non-zero")
    for first, second in zip(routed, placed):
        if first["endpoint"] != second["endpoint"]:
            sys.exit(f"correlate: endpoint {first['endpoint']} against {second['endpoint']}")

    print("Worst paths, slow corner (ns): placement estimate against global routes")
    print(f"{'paths':>6} {'slack pl':>9} {'slack gr':>9} {'cell pl':>8} {'cell gr':>8} {'wire pl':>8} {'wire gr':>8}")
    for label, chosen in (("worst", routed[:1]), ("all", routed)):
        index = [routed.index(record) for record in chosen]
        mean = lambda rows, key: statistics.mean(rows[i][key] for i in index)
        print(f"{label:>6} {mean(placed, 'slack'):9.3f} {mean(routed, 'slack'):9.3f} {mean(placed, 'cell'):8.3f} "
              f"{mean(routed, 'cell'):8.3f} {mean(placed, 'wire'):8.3f} {mean(routed, 'wire'):8.3f}")

    nets_routed = read_nets(folder / "nets_groute.rpt")
    nets_placed = read_nets(folder / "nets_placement.rpt")
    lengths = {}
    for name, net in nets_placed.items():
        xs = [x for x, _ in net["points"]]
        ys = [y for _, y in net["points"]]
        if len(xs) > 1:
            lengths[name] = max(xs) - min(xs) + max(ys) - min(ys)
    if not nets_routed or set(nets_routed) != set(nets_placed):
        sys.exit("correlate: the two net reports do not list the same nets")

    # Wire capacitance per um of half perimeter, by length
    bins = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 400), (400, 10000)]
    print()
    print("Wire capacitance of the nets on these paths, fF per um of half perimeter")
    print(f"{'length um':>12} {'nets':>5} {'placement':>10} {'routes':>8} {'ratio':>6}")
    ratios = []
    for low, high in bins:
        chosen = [name for name in nets_routed if low <= lengths.get(name, -1) < high
                  and "wire" in nets_routed[name] and "wire" in nets_placed[name]]
        if not chosen:
            continue
        length = sum(lengths[name] for name in chosen)
        placed_cap = sum(nets_placed[name]["wire"] for name in chosen) * 1000 / length
        routed_cap = sum(nets_routed[name]["wire"] for name in chosen) * 1000 / length
        ratio = routed_cap / placed_cap if placed_cap else float("nan")
        ratios.append((length, ratio))
        print(f"{low:>5}-{high:<6} {len(chosen):5d} {placed_cap:10.3f} {routed_cap:8.3f} {ratio:6.2f}")
    total = sum(length for length, _ in ratios)
    weighted = sum(length * ratio for length, ratio in ratios) / total
    print(f"length-weighted ratio of wire capacitance: {weighted:.2f}")


if __name__ == "__main__":
    main()
