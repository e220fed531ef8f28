# Miter of the original RTL against a mutant copy

import argparse
import pathlib
import sys

from pyosys import libyosys as ys

# Kit cell that the clock gates instantiate, read as a box. The ungating below
# removes every instance before the miter is built.
GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_STUB = f"""(* blackbox *)
module {GATE_CELL} (output GCLK, input ENA, input SE, input CLK);
endmodule
"""


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--original", required=True, type=pathlib.Path)
    parser.add_argument("--mutant", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--lemmas", type=pathlib.Path)
    parser.add_argument("--reset-hold", type=int, default=0)
    parser.add_argument("--unread-in-reset", default="")
    parser.add_argument("--read-when", action="append", default=[])
    parser.add_argument("files", nargs="+")
    return parser.parse_args()


def run(design, command):
    ys.run_pass(command, design)


def ungate(module, clock):
    # Replace each clock gate by an enable on the flops that it clocks. The
    # gate's latch holds ENA | SE while the clock is low, so in cycle terms a
    # flop on GCLK loads exactly when ENA | SE is 1 before the rising edge.
    gates = [cell for cell in module.cells_.values() if cell.type.str() == "\\" + GATE_CELL]
    clock_wire = module.wire(ys.IdString("\\" + clock))
    if clock_wire is None:
        sys.exit(f"miter: no clock {clock} in {module.name.str()}")
    converted = 0
    for gate in gates:
        gated = gate.getPort(ys.IdString("\\GCLK"))
        source = gate.getPort(ys.IdString("\\CLK"))
        enable = module.Or(ys.IdString("$" + gate.name.str().lstrip("\\$") + "$enable"),
                           gate.getPort(ys.IdString("\\ENA")), gate.getPort(ys.IdString("\\SE")))
        for cell in list(module.cells_.values()):
            if cell.type.str() != "$dff" or cell.getPort(ys.IdString("\\CLK")) != gated:
                continue
            module.addDffe(ys.IdString("$" + cell.name.str().lstrip("\\$") + "$ungated"), source, enable,
                           cell.getPort(ys.IdString("\\D")), cell.getPort(ys.IdString("\\Q")))
            module.remove(cell)
            converted += 1
        module.remove(gate)
    print(f"miter: {module.name.str()}: {len(gates)} clock gates, {converted} flops moved to enables")

    # every flop must now be on the main clock
    for cell in module.cells_.values():
        if cell.is_builtin_ff() and cell.hasPort(ys.IdString("\\CLK")):
            if cell.getPort(ys.IdString("\\CLK")) != ys.SigSpec(clock_wire):
                sys.exit(f"miter: flop {cell.name.str()} is not on {clock}")


def elaborate(design, folder, arguments, name):
    stub = arguments.output.parent / "gate_cell.v"
    stub.write_text(GATE_STUB)
    files = " ".join(str(folder / file) for file in arguments.files)
    run(design, f"read_verilog -lib {stub}")
    overrides = "".join(f" -G {value}" for value in arguments.parameter)
    run(design, f"read_slang {files} --top {arguments.top}{overrides}")
    run(design, f"hierarchy -top {arguments.top}")
    run(design, "proc")
    run(design, "flatten")
    run(design, "opt_clean")
    module = design.module(ys.IdString("\\" + arguments.top))
    ungate(module, arguments.clock)
    if module.memories:
        sys.exit(f"miter: {arguments.top} holds memories, which this check does not model")
    run(design, f"rename {arguments.top} {name}")
    run(design, f"hierarchy -top {name}")
    run(design, f"design -stash {name}_side")


def flop_bits(module, prefix):
    # map each flop output bit to its register name and bit
    bits = {}
    for cell in module.cells_.values():
        if not cell.is_builtin_ff():
            continue
        for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
            if bit.wire is not None and bit.wire.name.str().startswith(prefix):
                bits[(bit.wire.name.str()[len(prefix):], bit.offset)] = bit
    return bits


def constrain_start(module, reset):
    # Hold reset at the first step.
    initial = module.Initstate(ys.IdString("$start"))
    reset_wire = module.wire(ys.IdString("\\in_" + reset))
    if reset_wire is None:
        sys.exit(f"miter: no reset input {reset}")
    reset_low = module.LogicNot(ys.IdString("$reset_low"), ys.SigSpec(reset_wire))
    module.addAssume(ys.IdString("$assume_reset"), reset_low, initial)

    # Registers without a reset power up at any value, but at the same value
    # on both sides, since they stand for one chip. Each pair of flops reads
    # one free start value at the first step. A flop with an enable loads at
    # the first step too, so that it holds that start value when the enable
    # is low. Both sides keep the same structure, which lets the optimizer
    # merge the flops that stay equal.
    original = flop_bits(module, "\\gold.")
    mutant = flop_bits(module, "\\gate.")
    if set(original) != set(mutant):
        sys.exit("miter: the two sides do not hold the same flops")
    start = {key: module.Anyseq(ys.IdString(f"$start${key[0].lstrip(chr(92))}${key[1]}"), 1)
             for key in sorted(original)}

    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff():
            continue
        kind = cell.type.str()
        if kind not in ("$dff", "$dffe"):
            sys.exit(f"miter: flop {cell.name.str()} is a {kind}, which the start values do not cover")
        output = cell.getPort(ys.IdString("\\Q"))
        value = ys.SigSpec()
        for bit in output.to_sigbit_vector():
            name = bit.wire.name.str() if bit.wire is not None else ""
            key = (name[len("\\gold."):], bit.offset)
            if name[:len("\\gold.")] not in ("\\gold.", "\\gate.") or key not in start:
                sys.exit(f"miter: flop {cell.name.str()} has no partner on the other side")
            value.append(start[key])
        label = cell.name.str().lstrip("\\$")
        held = module.addWire(ys.IdString(f"${label}$held"), output.size())
        cell.setPort(ys.IdString("\\Q"), ys.SigSpec(held))
        module.addMux(ys.IdString(f"${label}$start"), ys.SigSpec(held), value, initial, output)
        if kind == "$dffe":
            enable = cell.getPort(ys.IdString("\\EN"))
            if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                enable = module.Not(ys.IdString(f"${label}$enable"), enable)
            data = cell.getPort(ys.IdString("\\D"))
            first = module.Mux(ys.IdString(f"${label}$first"), value, data, enable)
            cell.setPort(ys.IdString("\\D"), module.Mux(ys.IdString(f"${label}$load"), data, first, initial))
            cell.setPort(ys.IdString("\\EN"), module.Or(ys.IdString(f"${label}$load_enable"), enable, initial))
            cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    print(f"miter: {len(original)} flop bits on each side start from shared values")
    return initial, original, mutant


def hold_reset(module, clock, reset, initial, length):
    # Count the steps of the current reset, up to length, from 0 at the first
    # step. A reset that has run for fewer than length steps must go on.
    width = length.bit_length()
    low = module.LogicNot(ys.IdString("$reset_count$low"), ys.SigSpec(module.wire(ys.IdString("\\in_" + reset))))
    clock = module.wire(ys.IdString("\\in_" + clock))
    held = module.addWire(ys.IdString("$reset_count$held"), width)
    count = module.Mux(ys.IdString("$reset_count$start"), ys.SigSpec(held), ys.SigSpec(ys.Const(0, width)), initial)
    full = module.Eq(ys.IdString("$reset_count$full"), count, ys.SigSpec(ys.Const(length, width)))
    step = module.Mux(ys.IdString("$reset_count$step"),
                      module.Add(ys.IdString("$reset_count$add"), count, ys.SigSpec(ys.Const(1, width))),
                      count, full)
    module.addDff(ys.IdString("$reset_count"), ys.SigSpec(clock),
                  module.Mux(ys.IdString("$reset_count$next"), ys.SigSpec(ys.Const(0, width)), step, low),
                  ys.SigSpec(held))
    short = module.LogicAnd(ys.IdString("$reset_short"),
                            module.Ne(ys.IdString("$reset_count$begun"), count, ys.SigSpec(ys.Const(0, width))),
                            module.Lt(ys.IdString("$reset_count$below"), count, ys.SigSpec(ys.Const(length, width))))
    module.addAssume(ys.IdString("$assume_reset_hold"), low, short)
    print(f"miter: reset, once asserted, is held for {length} steps")


def output_pair(module, name):
    gold = module.wire(ys.IdString(f"\\gold_{name}"))
    gate = module.wire(ys.IdString(f"\\gate_{name}"))
    if gold is None or gate is None:
        sys.exit(f"miter: no output {name}")
    return ys.SigSpec(gold), ys.SigSpec(gate)


def delay(module, clock, signal, steps, label):
    clock = module.wire(ys.IdString("\\in_" + clock))
    for step in range(steps):
        held = module.addWire(ys.IdString(f"${label}$delay{step}"), signal.size())
        module.addDff(ys.IdString(f"${label}$delay{step}$flop"), ys.SigSpec(clock), signal, ys.SigSpec(held))
        signal = ys.SigSpec(held)
    return signal


def observe(module, arguments):
    # Compare the outputs the way the enclosing design reads them. Outputs
    # named in unread_in_reset are compared only while reset is high. An
    # output named in read_when is compared as it was some steps before, at
    # the steps where a condition output is high and reset too.
    unread = {name for name in arguments.unread_in_reset.split(",") if name}
    rules = {}
    for rule in arguments.read_when:
        name, condition, steps = rule.split(":")
        rules[name] = (condition, int(steps))
    reset_high = ys.SigSpec(module.wire(ys.IdString("\\in_" + arguments.reset)))

    outputs = sorted(wire.name.str()[len("\\gold_"):] for wire in module.wires_.values()
                     if wire.name.str().startswith("\\gold_"))
    for name in unread | set(rules):
        if name not in outputs:
            sys.exit(f"miter: no output {name}")
    checks = ys.SigSpec()
    for name in outputs:
        gold, gate = output_pair(module, name)
        if name in rules:
            condition, steps = rules[name]
            gold = delay(module, arguments.clock, gold, steps, f"gold_{name}")
            gate = delay(module, arguments.clock, gate, steps, f"gate_{name}")
            read = module.LogicAnd(ys.IdString(f"$read_{name}"), output_pair(module, condition)[0], reset_high)
        elif name in unread:
            read = reset_high
        else:
            read = ys.SigSpec(ys.Const(1, 1))
        equal = module.Eq(ys.IdString(f"$equal_{name}"), gold, gate)
        checks.append(module.LogicOr(ys.IdString(f"$check_{name}"),
                                     module.LogicNot(ys.IdString(f"$unread_{name}"), read), equal))
        if name in rules:
            print(f"miter: {name} is compared {steps} steps late, where {condition} is high")
        elif name in unread:
            print(f"miter: {name} is compared while reset is high")

    asserts = [cell for cell in module.cells_.values() if cell.type.str() == "$assert"]
    if len(asserts) != 1:
        sys.exit("miter: expected one output assertion")
    # Name the failing check so that a trace shows the step where it fails.
    held = module.ReduceAnd(ys.IdString("$outputs_read"), checks)
    difference = module.addWire(ys.IdString("\\difference"), 1)
    difference.set_bool_attribute(ys.IdString("\\keep"), True)
    module.addNot(ys.IdString("$difference"), held, ys.SigSpec(difference))
    asserts[0].setPort(ys.IdString("\\A"), held)


def add_lemmas(design, module, initial, registers, path):
    # The lemma module reads registers through ports named original__PATH
    # and mutant__PATH, with __ for each level of hierarchy, and drives
    # holds. A register with a mutant__ port is related by the lemmas alone,
    # and every other register must be equal on both sides. Both are asserted
    # together with the outputs, from the second step on, which gives the
    # solver an inductive property.
    run(design, f"read_slang {path} --top {path.stem}")
    lemmas = design.module(ys.IdString("\\" + path.stem))
    if lemmas is None:
        sys.exit(f"miter: no module {path.stem} in {path}")
    instance = module.addCell(ys.IdString("\\lemmas"), ys.IdString("\\" + path.stem))
    related = set()
    holds = None
    for port in lemmas.ports:
        name = port.str().lstrip("\\")
        width = lemmas.wire(port).width
        if name == "holds":
            holds = module.addWire(ys.IdString("$lemmas_hold"), 1)
            instance.setPort(port, ys.SigSpec(holds))
            continue
        side, _, register = name.partition("__")
        prefix = {"original": "gold", "mutant": "gate"}.get(side)
        wire = module.wire(ys.IdString(f"\\{prefix}.{register.replace('__', '.')}")) if prefix else None
        if wire is None or wire.width != width:
            sys.exit(f"miter: lemma port {name} matches no register of that width")
        instance.setPort(port, ys.SigSpec(wire))
        if side == "mutant":
            related.add(register.replace("__", "."))
    if holds is None:
        sys.exit("miter: the lemma module has no output holds")

    original, mutant = registers
    left = ys.SigSpec()
    right = ys.SigSpec()
    for key in sorted(original):
        if key[0] not in related:
            left.append(ys.SigSpec(original[key], 1))
            right.append(ys.SigSpec(mutant[key], 1))
    print(f"miter: lemmas relate {len(related)} registers, {left.size()} other flop bits must be equal")
    equal = module.Eq(ys.IdString("$lemma_equal"), left, right)
    lemma = module.LogicOr(ys.IdString("$lemma_start"), initial,
                           module.LogicAnd(ys.IdString("$lemma_all"), equal, ys.SigSpec(holds)))

    asserts = [cell for cell in module.cells_.values() if cell.type.str() == "$assert"]
    if len(asserts) != 1:
        sys.exit("miter: expected one output assertion")
    outputs = asserts[0].getPort(ys.IdString("\\A"))
    asserts[0].setPort(ys.IdString("\\A"), module.LogicAnd(ys.IdString("$assert_all"), outputs, lemma))
    run(design, "flatten")
    run(design, "hierarchy -top miter")


def main():
    arguments = parse_arguments()
    design = ys.Design()
    elaborate(design, arguments.original, arguments, "gold")
    elaborate(design, arguments.mutant, arguments, "gate")

    # build the miter, asserting every output equal at every step
    run(design, "design -copy-from gold_side -as gold gold")
    run(design, "design -copy-from gate_side -as gate gate")
    run(design, "miter -equiv -flatten -make_assert gold gate miter")
    run(design, "hierarchy -top miter")
    module = design.module(ys.IdString("\\miter"))
    initial, original, mutant = constrain_start(module, arguments.reset)
    if arguments.reset_hold > 1:
        hold_reset(module, arguments.clock, arguments.reset, initial, arguments.reset_hold)
    if arguments.unread_in_reset or arguments.read_when:
        observe(module, arguments)
    if arguments.lemmas:
        add_lemmas(design, module, initial, (original, mutant), arguments.lemmas)

    # Merge the flops that are equal by structure, before the proof tools
    # turn enables into logic and hide it.
    run(design, "opt -full")
    run(design, f"write_rtlil {arguments.output}")
    run(design, "stat")


main()
