# Abstract against the routed layout

import argparse
import sys

from layout_reader import Design, InputError, Library

ORIENT_N = "N"


def fail(text):
    print(f"lef_abstract_check: FAILED, {text}")
    sys.exit(1)


def read_lef(path, macro):
    """Pins, directions, size and obstruction layers of one macro, in nm."""
    master = Library([path], shapes=True).masters.get(macro)
    if master is None:
        fail(f"{path} has no macro {macro}")
    size = (round(master.width * 1000), round(master.height * 1000))
    return master.shapes, master.pins, size, master.obstructions


def port_shapes(name, text, path):
    """Rectangles of one pin statement, placed, in the DEF's units."""
    words = text.rstrip(";").split()
    shapes = []
    port = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            fail(f"{path}: pin {name}: unexpected '{word}'")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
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
    return {(layer, *box) for _, layer, box in shapes}


def read_def(path):
    """Pins, directions and die of a DEF, whose unit must be 1 nm."""
    design = Design(path, nets=False)
    if design.units != 1000:
        fail(f"{path}: the database unit is not 1 nm")
    if "PINS" not in design.declared:
        fail(f"{path}: no PINS section")
    pins = {name: port_shapes(name, text, path) for name, text in design.port_texts.items()}
    if len(pins) != design.declared["PINS"]:
        fail(f"{path}: {len(pins)} pins read, {design.declared['PINS']} declared")
    return pins, design.ports, design.die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    print(f"lef_abstract_check: {args.macro}, {args.lef} against {args.layout}")
    try:
        lef_pins, lef_directions, size, obstructions = read_lef(args.lef, args.macro)
        def_pins, def_directions, die = read_def(args.layout)
    except InputError as error:
        fail(str(error))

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
