#!/usr/bin/env python3
# Functional patch of a routed netlist

"""Write the edits that turn a routed netlist into a new synthesized one.

Both netlists are read as dumped by eco/dump_netlist.tcl. Registers, macros
and ports keep their names from one netlist to the other, and gates and nets
do not. Every net gets a signature, its value under random patterns on the
register outputs, macro outputs and input ports. An endpoint of the new
netlist (a register or macro input, or an output port) whose signature
differs from the routed one is patched: its fan-in cone is copied from the
new netlist, back to the nets that the routed netlist already holds with the
same signature. The result is a Tcl file of database edits.
"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1

# A routed net is reused for a new one only when the solver proves them
# equal. Nets of a constant value are never reused, and at most this many of
# the nearest candidates are tried.
CANDIDATES = 4
INVERTER = "INVx1_ASAP7_75t_R"


def log(message):
    print(f"patch: {message}", flush=True)


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        depth = 0
        cell = pin = None
        group = []
        for token in re.finditer(r'\{|\}|[^{};]+;?', text):
            item = token.group(0)
            if item == "{":
                depth += 1
                header = group[-1] if group else ""
                match = re.match(r"\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)", header)
                kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                if depth == 2 and kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False})
                elif depth == 3 and cell is not None and kind == "pin":
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                elif depth == 3 and cell is not None and kind in ("ff", "latch", "statetable"):
                    cell["sequential"] = True
                elif depth == 3 and cell is not None and kind == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                group = []
                continue
            if item == "}":
                if depth == 3:
                    pin = None
                if depth == 2:
                    cell = None
                depth -= 1
                group = []
                continue
            statement = item.strip()
            group.append(statement)
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", statement)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            if depth == 2 and cell is not None and key == "clock_gating_integrated_cell":
                cell["sequential"] = True
            if depth == 3 and pin is not None:
                if key == "direction":
                    pin["direction"] = value
                elif key == "function":
                    pin["function"] = value
    return cells


def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^()&|]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", [parse_unary()])
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise SystemExit(f"patch: unbalanced function {expression!r}")
            return inner
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("pin", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise SystemExit(f"patch: function {expression!r} not read to its end")
    return tree


def python_code(tree):
    kind, body = tree
    if kind == "pin":
        return f"v[{body!r}]"
    if kind == "const":
        return "MASK" if body else "0"
    if kind == "not":
        return f"(~{python_code(body[0])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + operator.join(python_code(term) for term in body) + ")"


def smt_code(tree, pins):
    kind, body = tree
    if kind == "pin":
        return pins[body]
    if kind == "const":
        return "true" if body else "false"
    if kind == "not":
        return f"(not {smt_code(body[0], pins)})"
    return f"({kind} " + " ".join(smt_code(term, pins) for term in body) + ")"


def compile_function(expression):
    return eval(f"lambda v, MASK=MASK: ({python_code(parse_function(expression))})")


class Prover:
    """Equivalence of nets of the two netlists, by an SMT solver"""

    def __init__(self, command, netlists, constants):
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.netlists = netlists
        self.constants = constants
        self.defined = set()
        self.boundaries = {}
        self.trees = {}
        self.queries = 0
        self.send("(set-logic QF_UF)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def boundary(self, key):
        if key not in self.boundaries:
            name = f"b{len(self.boundaries)}"
            self.boundaries[key] = name
            self.send(f"(declare-const {name} Bool)")
        return self.boundaries[key]

    def term(self, tag, net):
        netlist = self.netlists[tag]
        name = f"{tag}{netlist.net_index(net)}"
        if name in self.defined:
            return name
        stack = [net]
        while stack:
            current = stack[-1]
            current_name = f"{tag}{netlist.net_index(current)}"
            if current_name in self.defined:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                self.send(f"(define-fun {current_name} () Bool false)")
                self.defined.add(current_name)
                stack.pop()
                continue
            inst, pin = source
            if inst == "port" or netlist.is_boundary(inst):
                if inst == "port" and pin in self.constants:
                    value = "true" if self.constants[pin] else "false"
                else:
                    value = self.boundary(f"port:{pin}" if inst == "port" else f"reg:{register_key(inst)}/{pin}")
                self.send(f"(define-fun {current_name} () Bool {value})")
                self.defined.add(current_name)
                stack.pop()
                continue
            cell = netlist.cell(inst)
            inputs = {p: n for p, n in netlist.pins[inst].items()
                      if cell["pins"].get(p, {}).get("direction") == "input"}
            missing = [n for n in inputs.values() if f"{tag}{netlist.net_index(n)}" not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            master = netlist.insts[inst][0]
            key = (master, pin)
            if key not in self.trees:
                self.trees[key] = parse_function(cell["pins"][pin]["function"])
            pins = {p: f"{tag}{netlist.net_index(n)}" for p, n in inputs.items()}
            self.send(f"(define-fun {current_name} () Bool {smt_code(self.trees[key], pins)})")
            self.defined.add(current_name)
            stack.pop()
        return name

    def equal(self, tag_a, net_a, tag_b, net_b, relation="xor"):
        a = self.term(tag_a, net_a)
        b = self.term(tag_b, net_b)
        self.queries += 1
        self.send(f"(push 1)\n(assert ({relation} {a} {b}))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"patch: the solver answered {answer!r}")
        return answer == "unsat"

    def inverse(self, tag_a, net_a, tag_b, net_b):
        return self.equal(tag_a, net_a, tag_b, net_b, relation="=")


# Netlists

class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.insts = {}
        self.orients = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "P":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif fields[0] == "I":
                    name, master, x, y, status = fields[1:6]
                    self.insts[name] = (master, int(x), int(y), status)
                    self.orients[name] = fields[6] if len(fields) > 6 else "R0"
                elif fields[0] == "C":
                    inst, pin, direction, net = fields[1:5]
                    self.pins[inst][pin] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
        self.library = library
        self.indices = {}

    def net_index(self, net):
        if net not in self.indices:
            self.indices[net] = len(self.indices)
        return self.indices[net]

    def cell(self, inst):
        return self.library.get(self.insts[inst][0])

    def is_boundary(self, inst):
        cell = self.cell(inst)
        if cell is None or cell["sequential"]:
            return True
        return not any(pin["direction"] == "output" and pin["function"] for pin in cell["pins"].values())


def register_key(name):
    return name.split("$")[0]


def seeded(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


def signatures(netlist, constants):
    values = {}

    def boundary_value(net):
        source = netlist.driver.get(net)
        if source is None:
            return 0
        inst, pin = source
        if inst == "port":
            if pin in constants:
                return MASK if constants[pin] else 0
            return seeded(f"port:{pin}")
        return seeded(f"reg:{register_key(inst)}/{pin}")

    # Evaluate every gate once its inputs are known
    pending = {}
    ready = []
    for inst in netlist.insts:
        if netlist.is_boundary(inst):
            continue
        cell = netlist.cell(inst)
        inputs = [net for pin, net in netlist.pins[inst].items()
                  if cell["pins"].get(pin, {}).get("direction") == "input"]
        pending[inst] = len(set(inputs))
    waiting = defaultdict(list)
    for inst in pending:
        cell = netlist.cell(inst)
        nets = set(net for pin, net in netlist.pins[inst].items()
                   if cell["pins"].get(pin, {}).get("direction") == "input")
        for net in nets:
            source = netlist.driver.get(net)
            if source is None or source[0] == "port" or netlist.is_boundary(source[0]):
                pending[inst] -= 1
            else:
                waiting[net].append(inst)
        if pending[inst] == 0:
            ready.append(inst)
    for net, source in netlist.driver.items():
        if source[0] == "port" or netlist.is_boundary(source[0]):
            values[net] = boundary_value(net)
    for net in netlist.loads:
        if net not in netlist.driver:
            values[net] = 0
    compiled = {}
    while ready:
        inst = ready.pop()
        master = netlist.insts[inst][0]
        cell = netlist.cell(inst)
        inputs = {pin: values.get(net, 0) for pin, net in netlist.pins[inst].items()
                  if cell["pins"].get(pin, {}).get("direction") == "input"}
        for pin, net in netlist.pins[inst].items():
            info = cell["pins"].get(pin, {})
            if info.get("direction") != "output":
                continue
            function = info.get("function")
            if not function:
                values[net] = seeded(f"free:{inst}/{pin}")
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function)
            values[net] = compiled[key](inputs) & MASK
            for load in waiting.get(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [inst for inst, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit(f"patch: {len(stuck)} gates on a combinational loop or unread, e.g. {stuck[:3]}")
    return values


def endpoints(netlist):
    found = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out"):
            found[f"out:{name}"] = ("port", name, net)
    for inst in netlist.insts:
        if not netlist.is_boundary(inst):
            continue
        cell = netlist.cell(inst)
        master = netlist.insts[inst][0]
        for pin, net in netlist.pins[inst].items():
            if cell is not None and cell["pins"].get(pin, {}).get("direction") != "input":
                continue
            if cell is None and netlist.driver.get(net) == (inst, pin):
                continue
            if master.startswith("SDFH") and pin in ("SI", "SE"):
                continue
            if pin in ("CLK", "clk"):
                continue
            found[f"end:{register_key(inst)}/{pin}"] = (inst, pin, net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--solver", default="yices-smt2 --incremental")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    log(f"{len(library)} cells read from {len(args.liberty)} libraries")
    routed = Netlist(args.routed, library)
    new = Netlist(args.new, library)
    log(f"routed: {len(routed.insts)} instances, new: {len(new.insts)} instances")
    constants = {"scan_en": 0, "scan_mode": 0}
    routed_values = signatures(routed, constants)
    new_values = signatures(new, constants)
    log(f"signatures of {len(routed_values)} routed and {len(new_values)} new nets, {PATTERNS} patterns")
    prover = Prover(args.solver.split(), {"r": routed, "n": new}, constants)

    # Registers and macros in both, and those only in one
    routed_registers = {register_key(i): i for i in routed.insts if routed.is_boundary(i) and routed.pins.get(i)}
    new_registers = {register_key(i): i for i in new.insts if new.is_boundary(i) and new.pins.get(i)}
    added = sorted(k for k in new_registers if k not in routed_registers)
    removed = sorted(k for k in routed_registers if k not in new_registers)
    log(f"registers added: {len(added)}, removed: {len(removed)}")
    for key in added:
        log(f"  added {new_registers[key]} ({new.insts[new_registers[key]][0]})")
    for key in removed:
        log(f"  removed {routed_registers[key]} ({routed.insts[routed_registers[key]][0]})")

    # Endpoints whose function changed
    routed_ends = endpoints(routed)
    new_ends = endpoints(new)
    changed = []
    for key, (inst, pin, net) in sorted(new_ends.items()):
        if key not in routed_ends:
            if register_key(inst) in added:
                changed.append(key)
                continue
            raise SystemExit(f"patch: endpoint {key} of the new netlist has no routed twin")
        routed_net = routed_ends[key][2]
        if new_values.get(net, 0) != routed_values.get(routed_net, 0):
            changed.append(key)
        elif not prover.equal("n", net, "r", routed_net):
            log(f"  {key}: same values under random patterns, told apart by the solver")
            changed.append(key)
    log(f"{len(changed)} endpoints changed, {prover.queries} proofs")
    for key in changed:
        log(f"  {key}")

    # Routed nets by signature, for reuse
    routed_by_value = defaultdict(list)
    clock_nets = set()
    for inst in routed.insts:
        for pin, net in routed.pins[inst].items():
            if pin in ("CLK", "GCLK"):
                clock_nets.add(net)
    removed_insts = {routed_registers[k] for k in removed}
    for net, value in routed_values.items():
        if value in (0, MASK) or net in clock_nets:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] in removed_insts:
            continue
        routed_by_value[value].append(net)

    port_nets = {net for _, net in routed.ports.values()}

    def location(inst):
        _, x, y, _ = routed.insts[inst]
        return x, y

    def net_location(net):
        source = routed.driver.get(net)
        if source is None or source[0] == "port":
            return None
        return location(source[0])

    edits = []
    new_nets = {}
    counter = [0]
    reused = {}
    anchors = defaultdict(list)

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def boundary_net(net):
        source = new.driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst == "port":
            return routed.ports[pin][1]
        key = register_key(inst)
        if key in added:
            return None
        routed_inst = routed_registers.get(key)
        if routed_inst is None:
            raise SystemExit(f"patch: register {inst} of the new netlist has no routed twin")
        return routed.pins[routed_inst].get(pin)

    def realize(net, near):
        if net in new_nets:
            return new_nets[net]
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"patch: net {net} of the new netlist has no driver")
        inst, pin = source
        boundary = inst == "port" or new.is_boundary(inst)

        # Reuse the nearest routed net of the same value
        # Nets on a port come last, so that a port keeps its buffer as its
        # only load
        def distance(candidate):
            if candidate in port_nets:
                return (1, 0)
            place = net_location(candidate)
            if place is None or near is None:
                return (0, 0)
            return (0, abs(place[0] - near[0]) + abs(place[1] - near[1]))

        candidates = routed_by_value.get(new_values.get(net, 0))
        if candidates and not (boundary and inst != "port" and register_key(inst) in added):
            for best in sorted(candidates, key=distance)[:CANDIDATES]:
                if prover.equal("n", net, "r", best):
                    new_nets[net] = best
                    reused[best] = reused.get(best, 0) + 1
                    return best
        # Or the inverse of one, through a new inverter
        value = new_values.get(net, 0)
        inverses = routed_by_value.get(MASK ^ value) if not boundary else None
        if inverses:
            for best in sorted(inverses, key=distance)[:CANDIDATES]:
                if prover.inverse("n", net, "r", best):
                    name = fresh("g")
                    edits.append(("cell", name, INVERTER))
                    net_name = fresh("n")
                    edits.append(("net", net_name))
                    edits.append(("connect", name, "Y", net_name))
                    edits.append(("connect", name, "A", best))
                    place = net_location(best)
                    anchors[name].extend([p for p in (place, near) if p is not None])
                    new_nets[net] = net_name
                    return net_name
        if boundary:
            routed_net = boundary_net(net)
            if routed_net is None:
                raise SystemExit(f"patch: {inst} is neither routed nor added")
            new_nets[net] = routed_net
            return routed_net

        # Copy the gate
        name = fresh("g")
        master = new.insts[inst][0]
        edits.append(("cell", name, master))
        cell = new.cell(inst)
        for out_pin, out_net in new.pins[inst].items():
            if cell["pins"].get(out_pin, {}).get("direction") == "output":
                net_name = fresh("n")
                edits.append(("net", net_name))
                edits.append(("connect", name, out_pin, net_name))
                new_nets[out_net] = net_name
        if near is not None:
            anchors[name].append(near)
        for in_pin, in_net in new.pins[inst].items():
            if cell["pins"].get(in_pin, {}).get("direction") == "input":
                driver_net = realize(in_net, near)
                edits.append(("connect", name, in_pin, driver_net))
                place = net_location(driver_net)
                if place is not None:
                    anchors[name].append(place)
        return new_nets[net]

    # Pair each removed register with an added one of the same group, whose
    # place in the scan chain it then takes
    def group(key):
        return re.sub(r"\.[^.]*$", "", key)
    scan_replacements = {}
    free_removed = list(removed)
    for key in added:
        for old in free_removed:
            if group(old) == group(key):
                scan_replacements[key] = old
                free_removed.remove(old)
                break

    # New registers first, so that cones can read them. One that takes the
    # place of a removed flop takes its master too, threshold and all.
    scan_masters = {}
    for key in added:
        inst = new_registers[key]
        master = new.insts[inst][0]
        match = re.match(r"DFFHQNx([123])_ASAP7_75t_(\w+)$", master)
        if not match:
            raise SystemExit(f"patch: added register {inst} is a {master}, not a plain flop")
        scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if key in scan_replacements:
            scan_master = routed.insts[routed_registers[scan_replacements[key]]][0]
        edits.append(("cell", inst, scan_master))
        scan_masters[key] = scan_master
        old = scan_replacements.get(key)
        if old is not None:
            # Drive the removed flop's nets, its scan path among them
            old_inst = routed_registers[old]
            edits.append(("remove", old_inst))
            for pin in ("QN", "CLK", "SE", "SI"):
                edits.append(("connect", inst, pin, routed.pins[old_inst][pin]))
            new_nets[new.pins[inst]["QN"]] = routed.pins[old_inst]["QN"]
        else:
            out_net = fresh("n")
            edits.append(("net", out_net))
            edits.append(("connect", inst, "QN", out_net))
            new_nets[new.pins[inst]["QN"]] = out_net

    # Patch each changed endpoint
    for key in changed:
        inst, pin, net = new_ends[key]
        if register_key(inst) in added:
            target = inst
            near = None
            old = scan_replacements.get(register_key(inst))
            if old is not None:
                near = location(routed_registers[old])
            else:
                twin = None
                for other, routed_inst in routed_registers.items():
                    if group(other) == group(register_key(inst)):
                        twin = routed_inst
                        break
                near = location(twin) if twin else None
            driver_net = realize(net, near)
            edits.append(("connect", target, pin, driver_net))
            continue
        routed_target = routed_ends[key]
        if routed_target[0] == "port":
            port_net = routed_target[2]
            source = routed.driver.get(port_net)
            if source is None or source[0] == "port":
                raise SystemExit(f"patch: output {key} has no driver")
            buffer = source[0]
            function = routed.cell(buffer)["pins"].get(source[1], {}).get("function", "")
            if function.strip("() ") != "A":
                raise SystemExit(f"patch: output {key} is not driven by a buffer")
            near = location(buffer)
            driver_net = realize(net, near)
            edits.append(("disconnect", buffer, "A"))
            edits.append(("connect", buffer, "A", driver_net))
            continue
        routed_inst, routed_pin, _ = routed_target
        near = location(routed_inst)
        driver_net = realize(net, near)
        edits.append(("disconnect", routed_inst, routed_pin))
        edits.append(("connect", routed_inst, routed_pin, driver_net))

    # Clock, scan and placement of the added registers. One that takes a
    # removed flop's place keeps it, and every other follows in its chain a
    # flop of its group whose output goes straight to the next scan input.
    for key in added:
        inst = new_registers[key]
        old = scan_replacements.get(key)
        if old is not None:
            reference = routed_registers[old]
            edits.append(("place", inst) + location(reference) + (routed.orients[reference],))
            if routed.insts[reference][0] == scan_masters[key]:
                edits.append(("hold", inst))
            continue
        reference = None
        for other, routed_inst in sorted(routed_registers.items()):
            if group(other) != group(key) or not routed.insts[routed_inst][0].startswith("SDFH"):
                continue
            if any(pin == "SI" for _, pin in routed.loads[routed.pins[routed_inst]["QN"]]):
                reference = routed_inst
                break
        if reference is None:
            raise SystemExit(f"patch: no flop of the group of {inst} drives a scan input straight")
        pins = routed.pins[reference]
        edits.append(("connect", inst, "CLK", pins["CLK"]))
        edits.append(("connect", inst, "SE", pins["SE"]))
        edits.append(("connect", inst, "SI", pins["QN"]))
        for load, load_pin in routed.loads[pins["QN"]]:
            if load_pin == "SI":
                edits.append(("disconnect", load, "SI"))
                edits.append(("connect", load, "SI", new_nets[new.pins[inst]["QN"]]))
        log(f"  {inst} follows {reference} in its scan chain")
        edits.append(("place", inst) + location(reference) + (routed.orients[reference],))

    # Place each new gate at the middle of what it reads
    for name, places in anchors.items():
        x = sum(p[0] for p in places) // len(places)
        y = sum(p[1] for p in places) // len(places)
        edits.append(("place", name, x, y, "R0"))

    for key in removed:
        if key not in scan_replacements.values():
            edits.append(("remove", routed_registers[key]))

    with open(args.out, "w") as handle:
        handle.write("# generated by eco/patch.py from the routed and the new netlist\n")
        for edit in edits:
            handle.write(f"eco_{edit[0]} " + " ".join("{" + str(f) + "}" for f in edit[1:]) + "\n")
    cells_new = sum(1 for e in edits if e[0] == "cell")
    with open(args.report, "w") as handle:
        handle.write(f"registers added {len(added)}\nregisters removed {len(removed)}\n")
        handle.write(f"endpoints changed {len(changed)}\ncells created {cells_new}\n")
        handle.write(f"routed nets reused {len(reused)}\n")
        for key in changed:
            handle.write(f"changed {key}\n")
        for key in added:
            handle.write(f"added {new_registers[key]}\n")
        for key in removed:
            handle.write(f"removed {routed_registers[key]}\n")
    log(f"{cells_new} cells created ({len(added)} registers), {len(reused)} routed nets reused, "
        f"{prover.queries} proofs in all")


if __name__ == "__main__":
    main()
