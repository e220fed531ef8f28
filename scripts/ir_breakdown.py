#!/usr/bin/env python3
"""Drop along the worst supply path of the top, by layer.

Follows the sign-off's current file of one net from the node nearest the
instance with the worst voltage up to a feed point, taking at each node the
upward via or the segment with the most current, and prints each part's
drop as current times resistance.
"""
import argparse
import collections
import csv
import math
import re
import sys

# sheet resistance in ohm per square, as the sign-off sets it for ASAP7
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8,
       "M6": 8.2, "M7": 8.2, "M8": 6.3}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(text):
    sys.exit(f"ir_breakdown: FAILED, {text}")


def via_cuts(def_path):
    """Cut count of each via array of the DEF's VIAS section, by lower layer."""
    cuts = {}
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("VIAS"):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                found = re.search(r"LAYERS (M\d) V\d (M\d).*ROWCOL (\d+) (\d+)", line)
                if found:
                    lower = found.group(1)
                    count = int(found.group(3)) * int(found.group(4))
                    cuts[lower] = max(cuts.get(lower, 1), count)
    return cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the sign-off's ir folder")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--widths", default="M1=0.018,M2=0.018,M5=0.12,M6=0.288,M7=0.544,M8=1.6,M9=2.0",
                        help="strap width of each layer, in um")
    args = parser.parse_args()
    widths = {item.split("=")[0]: float(item.split("=")[1]) for item in args.widths.split(",")}
    try:
        cuts = via_cuts(args.def_path)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    if not cuts:
        fail(f"no via arrays in {args.def_path}")

    # resistor network from the current file
    print(f"ir_breakdown: reading {args.ir_dir}/{args.net}.current.csv")
    edges = collections.defaultdict(list)
    try:
        with open(f"{args.ir_dir}/{args.net}.current.csv") as source:
            rows = csv.reader(source)
            next(rows)
            for row in rows:
                first = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
                second = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
                current = float(row[6])
                if first[0] == second[0]:
                    if first[0] not in widths:
                        continue
                    length = math.hypot(first[1] - second[1], first[2] - second[2])
                    ohms = SHEET[first[0]] * length / widths[first[0]]
                    part = first[0]
                else:
                    lower = min(first[0], second[0], key=ORDER.index)
                    ohms = CUT[lower] / cuts.get(lower, 1)
                    part = f"{lower} to {max(first[0], second[0], key=ORDER.index)} vias"
                edges[first].append((second, current, ohms, part))
                edges[second].append((first, current, ohms, part))
    except (OSError, StopIteration, ValueError, IndexError) as error:
        fail(f"cannot read the current file: {error}")

    # worst instance
    worst = None
    try:
        with open(f"{args.ir_dir}/{args.net}.voltage.csv") as source:
            rows = csv.reader(source)
            next(rows)
            for row in rows:
                volts = float(row[5])
                key = volts if args.net == "VDD" else -volts
                if worst is None or key < worst[0]:
                    worst = (key, row)
    except (OSError, StopIteration, ValueError, IndexError) as error:
        fail(f"cannot read the voltage file: {error}")
    if worst is None:
        fail("no instance voltages")
    name, x, y, volts = worst[1][0], float(worst[1][3]), float(worst[1][4]), float(worst[1][5])
    print(f"ir_breakdown: worst {name} at ({x}, {y}) um, {volts} V")

    # Walk up, preferring a via with a fair share of the node's current.
    node = min((key for key in edges if key[0] in ("M1", "M6")),
               key=lambda key: math.hypot(key[1] - x, key[2] - y))
    seen = {node}
    parts = collections.OrderedDict()
    for _ in range(5000):
        choices = [edge for edge in edges[node] if edge[0] not in seen]
        if not choices:
            break
        largest = max(edge[1] for edge in choices)
        upward = [edge for edge in choices if ORDER.index(edge[0][0]) > ORDER.index(node[0])]
        if upward and max(edge[1] for edge in upward) > 0.2 * largest:
            step = max(upward, key=lambda edge: edge[1])
        else:
            level = [edge for edge in choices if edge[0][0] == node[0]]
            if not level:
                break
            step = max(level, key=lambda edge: edge[1])
        parts[step[3]] = parts.get(step[3], 0.0) + step[1] * step[2]
        seen.add(step[0])
        node = step[0]
        if node[0] == "M9" and step[1] < 0.05 * largest:
            break
    print(f"ir_breakdown: path ends at {node}")
    total = 0.0
    for part, volts in parts.items():
        total += volts
        print(f"  {part:16s} {volts * 1000:7.2f} mV")
    print(f"  {'sum':16s} {total * 1000:7.2f} mV")


if __name__ == "__main__":
    main()
