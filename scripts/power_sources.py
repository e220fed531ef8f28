#!/usr/bin/env python3
"""Feed points of the top's supply, from its routed DEF.

Prints the [power] sources of signoff/ness_tf.toml. The chip's bumps stand
in rows 21.6 um apart, VDD and VSS rows in turn, 43.2 um apart in a row and
centred on an M9 strap of their net, the VSS row shifted by half a bump
pitch. Each bump's pad is fed at points 2 um apart along every strap of its
net that the pad covers.
"""
import argparse
import re
import sys

BUMP_PITCH = 43.2
FIRST_Y = {"VDD": 21.6, "VSS": 43.2}
POINT_STEP = 2.0
PAD = 11.0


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


def pad_points(lines, centre_x, centre_y, pad):
    """Points along each strap of the net under a square pad."""
    if pad <= 0:
        return [f'["M9", {centre_x:.3f}, {centre_y:.3f}]']
    half = pad / 2
    count = max(1, int(pad // POINT_STEP))
    first = centre_y - (count - 1) * POINT_STEP / 2
    points = []
    for x, low, high in lines:
        if abs(x - centre_x) > half:
            continue
        for index in range(count):
            y = first + index * POINT_STEP
            if low < y < high:
                points.append(f'["M9", {x:.3f}, {y:.3f}]')
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pad", type=float, default=PAD,
                        help="pad width in um; 0 gives one point a bump")
    parser.add_argument("--column-pitch", type=float, default=BUMP_PITCH,
                        help="bump pitch in a row, in um")
    args = parser.parse_args()
    straps = m9_straps(args.def_file)
    print("[power]")
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"power_sources: {net} has no M9 stripe")
        lines = sorted(set(straps[net]))
        step = round(args.column_pitch / (lines[1][0] - lines[0][0]))
        first = 0 if net == "VDD" else step // 2
        y_first = FIRST_Y[net]
        points = []
        bumps = 0
        for x, low, high in lines[first::step]:
            y = y_first
            while y < high:
                if y > low:
                    bumps += 1
                    points.extend(pad_points(lines, x, y, args.pad))
                y += BUMP_PITCH
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"power_sources: {net} {bumps} bumps, {len(points)} points",
              file=sys.stderr)


if __name__ == "__main__":
    main()
