#!/usr/bin/env python3
"""Pin map of the top from its routed DEF"""

import argparse
import fnmatch
import re
import sys

# port groups from west to east, as the pin plan orders them
GROUPS = [
    ("hit link 0", ["hit0_*"]),
    ("track link 0", ["trk0_*"]),
    ("scan enable and chain inputs", ["scan_en", "scan_in*"]),
    ("core clock and reset", ["clk", "rst_n"]),
    ("fabric clock, reset and AHB-Lite", ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*",
                                          "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]),
    ("scan mode and chain outputs", ["scan_mode", "scan_out*"]),
    ("track link 1", ["trk1_*"]),
    ("hit link 1", ["hit1_*"]),
]


def fail(text):
    print(f"pin_map: FAILED, {text}")
    sys.exit(1)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"no units, die area or pin section in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        layers = set(re.findall(r"\+ LAYER (\w+)", entry))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layers or not place:
            fail(f"pin {name} has no layer or place")
        pins[name] = (layers, int(place.group(1)) / scale, int(place.group(2)) / scale, "SPECIAL" in entry)
    return die, pins


def edge(die, x, y):
    west, south, east, north = die
    sides = {"south": y - south, "north": north - y, "west": x - west, "east": east - x}
    return min(sides, key=sides.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    print(f"pin_map: {len(pins)} pins in {args.def_file}, die {die[2]:.3f} x {die[3]:.3f} um")
    taken = set()
    print(f"{'group':36} {'pins':>5} {'edge':6} {'x from':>9} {'x to':>9} layers")
    for label, patterns in GROUPS:
        names = sorted(name for name in pins if any(fnmatch.fnmatchcase(name, p) for p in patterns))
        if not names:
            fail(f"group {label} has no pin")
        taken.update(names)
        edges = {edge(die, pins[n][1], pins[n][2]) for n in names}
        xs = [pins[n][1] for n in names]
        layers = {}
        for n in names:
            for layer in pins[n][0]:
                layers[layer] = layers.get(layer, 0) + 1
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        print(f"{label:36} {len(names):5} {'/'.join(sorted(edges)):6} {min(xs):9.3f} {max(xs):9.3f} {layer_text}")
    supplies = [name for name in pins if pins[name][3]]
    for name in supplies:
        print(f"supply {name}: layers {', '.join(sorted(pins[name][0]))}")
    left = sorted(set(pins) - taken - set(supplies))
    if left:
        fail(f"pins in no group: {', '.join(left[:5])}")
    print("pin_map: every signal pin is in a group")


if __name__ == "__main__":
    main()
