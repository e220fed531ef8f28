# Abstract against the routed layout

import argparse
import re
import sys

ORIENT_N = "N"


def fail(text):
    print(f"lef_abstract_check: FAILED, {text}")
    sys.exit(1)


def read_lef(path, macro):
    """Pins, size and obstruction layers of one macro, in database units of 1 nm."""
    pins = {}
    directions = {}
    size = None
    obstruction_layers = set()
    found = False
    section = None
    pin = None
    layer = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = len(words) > 1 and words[1] == macro
                continue
            if not found:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                section, pin, layer = "pin", words[1], None
                pins[pin] = set()
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                directions[pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstruction_layers.add(layer)
            elif words[0] == "RECT":
                if section == "pin":
                    if layer is None:
                        fail(f"{path}:{number}: a rectangle without a layer")
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    pins[pin].add((layer, *box))
                elif section != "obs":
                    fail(f"{path}:{number}: a rectangle outside a pin or obstruction")
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path}:{number}: {words[0]} shapes are not compared")
    if not found:
        fail(f"{path} has no macro {macro}")
    if size is None:
        fail(f"{path} gives {macro} no size")
    return pins, directions, size, obstruction_layers


def read_def(path):
    """Pins and die of a DEF, in its database units, which must be 1 nm."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != 1000:
        fail(f"{path}: the database unit is not 1 nm")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) for value in die.groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    declared = int(section.group(1))

    # Split the section into statements, one a pin
    pins = {}
    directions = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: cannot read the pin statement '{' '.join(words[:6])}'")
        name = words[1]
        shapes = []
        port = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                fail(f"{path}: pin {name}: unexpected '{word}'")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key == "DIRECTION":
                    directions[name] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                shapes.extend(port)
                port = []
                index += 2
            elif key == "LAYER":
                if words[index + 3] != "(" or words[index + 6] != ")" or words[index + 7] != "(" \
                        or words[index + 10] != ")":
                    fail(f"{path}: pin {name}: cannot read a LAYER rectangle")
                box = [int(words[index + value]) for value in (4, 5, 8, 9)]
                port.append(("rect", words[index + 2], box))
                index += 11
            elif key in ("PLACED", "FIXED"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orient != ORIENT_N:
                    fail(f"{path}: pin {name}: orientation {orient} is not compared")
                port = [("placed", layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y])
                        for _, layer, box in port]
                shapes.extend(port)
                port = []
                index += 7
            else:
                fail(f"{path}: pin {name}: keyword {key} is not read")
        if port:
            fail(f"{path}: pin {name}: a port without a placement")
        pins[name] = {(layer, *box) for _, layer, box in shapes}
    if len(pins) != declared:
        fail(f"{path}: {len(pins)} pins read, {declared} declared")
    return pins, directions, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    print(f"lef_abstract_check: {args.macro}, {args.lef} against {args.layout}")
    lef_pins, lef_directions, size, obstructions = read_lef(args.lef, args.macro)
    def_pins, def_directions, die = read_def(args.layout)

    # Compare the outline
    problems = []
    if die[0] != 0 or die[1] != 0:
        problems.append(f"the die starts at ({die[0]}, {die[1]}), not at the origin")
    if size != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"size {size[0]} x {size[1]} nm, die {die[2] - die[0]} x {die[3] - die[1]} nm")

    # Compare every pin, shape by shape
    shapes = 0
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins:
            problems.append(f"pin {name} is in the layout, not in the abstract")
            continue
        if name not in def_pins:
            problems.append(f"pin {name} is in the abstract, not in the layout")
            continue
        if lef_directions.get(name) != def_directions.get(name):
            problems.append(f"pin {name}: direction {lef_directions.get(name)} in the abstract, "
                            f"{def_directions.get(name)} in the layout")
        missing = def_pins[name] - lef_pins[name]
        extra = lef_pins[name] - def_pins[name]
        for shape in sorted(missing)[:3]:
            problems.append(f"pin {name}: {shape[0]} {shape[1:]} missing from the abstract")
        for shape in sorted(extra)[:3]:
            problems.append(f"pin {name}: {shape[0]} {shape[1:]} not in the layout")
        shapes += len(def_pins[name])

    # Require obstructions on every layer that carries a pin
    pin_layers = {shape[0] for pin in lef_pins.values() for shape in pin}
    for layer in sorted(pin_layers - obstructions):
        problems.append(f"layer {layer} carries pins but has no obstruction")

    print(f"lef_abstract_check: {len(def_pins)} pins, {shapes} shapes, size {size[0] / 1000} x {size[1] / 1000} um, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    for problem in problems[:40]:
        print(f"lef_abstract_check: {problem}")
    if problems:
        fail(f"{len(problems)} differences between the abstract of {args.macro} and its layout")
    print(f"lef_abstract_check: PASSED, {args.macro}")


if __name__ == "__main__":
    main()
