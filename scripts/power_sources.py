#!/usr/bin/env python3
"""Feed points of the top's supply, from its routed DEF.

Prints the [power] sources of signoff/ness_tf.toml: the chip's bumps, in a
grid of 43.2 um on the M9 straps of each net that lie 43.2 um apart, with
the VSS points on the straps half a bump pitch to the side of and 21.6 um
above the VDD points.
"""
import argparse
import re
import sys

BUMP_PITCH = 43.2
FIRST_Y = {"VDD": 21.6, "VSS": 43.2}


def m9_straps(path):
    """Return {net: [(x, y_low, y_high)]} of the vertical M9 stripes, in um."""
    straps = {}
    net = None
    units = None
    inside = False
    with open(path) as source:
        for line in source:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if found and net:
                x1, y1, x2, y2 = found.groups()
                if x2 in ("*", x1):
                    straps.setdefault(net, []).append(
                        (int(x1) / units, int(y1) / units, int(y2) / units))
    if units is None or not straps:
        sys.exit(f"power_sources: no M9 stripes found in {path}")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    straps = m9_straps(args.def_file)
    print("[power]")
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"power_sources: {net} has no M9 stripe")
        lines = sorted(set(straps[net]))
        step = round(BUMP_PITCH / (lines[1][0] - lines[0][0]))
        first = 0 if net == "VDD" else step // 2
        y_first = FIRST_Y[net]
        points = []
        for x, low, high in lines[first::step]:
            y = y_first
            while y < high:
                if y > low:
                    points.append(f'["M9", {x:.3f}, {y:.3f}]')
                y += BUMP_PITCH
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"power_sources: {net} {len(points)} points on {len(lines[first::step])} straps",
              file=sys.stderr)


if __name__ == "__main__":
    main()
