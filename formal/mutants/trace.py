#!/usr/bin/env python3
# Outputs that differ in a counterexample

import sys


def read_vcd(path):
    codes = {}
    changes = {}
    scope = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                codes.setdefault(words[4], words[3])
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "bB":
                changes.setdefault(words[1], []).append((time, words[0][1:]))
            elif words[0][0] in "01xz":
                changes.setdefault(words[0][1:], []).append((time, words[0][0]))
    return codes, changes


def value_at(history, time):
    value = None
    for when, bits in history:
        if when > time:
            break
        value = bits
    return value


def show(bits):
    if bits is None or set(bits) - set("01"):
        return str(bits)
    return f"{len(bits)}'h{int(bits, 2):x}"


def main():
    codes, changes = read_vcd(sys.argv[1])
    # smtbmc writes one step every 10 time units, with the clock low between
    period = 10
    last = max((when for history in changes.values() for when, _ in history), default=None)
    if last is None:
        sys.exit("trace: the trace has no steps")
    times = range(0, last + 1, period)
    outputs = sorted(name[len("gold_"):] for name in codes if name.startswith("gold_"))
    if not outputs:
        sys.exit("trace: no outputs of the miter in the trace")

    # A miter that reads some outputs only at some steps names its failing
    # check difference. Report the first step where it is set, else the
    # first step at which any output differs.
    failing = changes.get(codes.get("difference"), [])
    for time in times:
        if "difference" in codes and value_at(failing, time) != "1":
            continue
        differ = []
        for name in outputs:
            gold = value_at(changes.get(codes[f"gold_{name}"], []), time)
            mutant = value_at(changes.get(codes[f"gate_{name}"], []), time)
            if gold != mutant:
                differ.append(f"{name} {show(gold)} / {show(mutant)}")
        if differ or "difference" in codes:
            print(f"first difference at step {time // period} (original / mutant):")
            for line in differ:
                print(f"  {line}")
            if not differ:
                print("  an output as it was some steps before")
            return
    sys.exit("trace: no output differs in the trace")


if __name__ == "__main__":
    main()
