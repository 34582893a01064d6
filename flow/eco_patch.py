#!/usr/bin/env python3
import argparse
import itertools
import json
import pathlib
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERN_BITS = 16384
RARE = 64
MASK = (1 << PATTERN_BITS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIES = re.compile(r"^TIE(HI|LO)")
# Only scan_en is held, as sign-off's equivalence check holds it: with
# test_mode held too, the top's patch matched the core reset ahead of its
# test-mode bypass, which equals it only while test_mode is 0, and equiv
# found sched_drain_reg and frame_corrected[7] different.
FUNCTIONAL_HOLD = {"scan_en": 0}


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
# Each output pin's function becomes a nested tuple that evaluate() reads.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            token = take()
            if token == "(":
                node = parse_or()
                take()
            elif token in ("0", "1"):
                node = ("const", int(token))
            else:
                node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt_term(node, inputs):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_term(node[1], inputs)})"
    return f"({kind} {smt_term(node[1], inputs)} {smt_term(node[2], inputs)})"


def read_liberty(paths):
    functions = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r"\s*\"?([\w]+)\"?\s*\)", chunk).group(1)
            pins = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", chunk, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function and re.search(r"\bdirection\s*:\s*output", body):
                    pins[pin] = parse_function(function.group(1))
            if pins and not SEQUENTIAL.match(cell):
                functions[cell] = pins
    return functions


# NETLISTS
# Yosys reads each netlist against the Liberty views and writes it as JSON,
# which gives every connection bit by bit.
def read_netlist(path, top, libraries, out):
    json_path = out / (pathlib.Path(path).stem + f".{top}.json")
    commands = "".join(f"read_liberty -lib -ignore_miss_func {library}; " for library in libraries)
    commands += f"read_verilog {path}; hierarchy -top {top}; write_json {json_path}"
    made = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if made.returncode:
        print(made.stdout[-3000:] + made.stderr[-3000:])
        fail(f"yosys did not read {path}")
    module = json.loads(json_path.read_text())["modules"][top]
    return Netlist(module)


class Netlist:
    def __init__(self, module):
        self.ports = {}
        self.port_of_bit = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[key] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.port_of_bit[bit] = key
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            pins = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[key] = bit
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, key)
                    elif not isinstance(bit, str):
                        self.loads[bit].append((name, key))
            self.cells[name] = (cell["type"], pins, {key: directions.get(key.split("[")[0]) for key in pins})

    def flops(self):
        return {name: pins for name, (cell_type, pins, _) in self.cells.items() if re.match(r"^S?DFF|^SDF", cell_type)}


# PATTERNS
# Each 64-pattern word of a signal has its own chance of a one, from 3% to
# 97%, so that wide compares and rare enables are also exercised.
def biased_pattern():
    draws = [random.getrandbits(PATTERN_BITS) for _ in range(5)]
    kinds = [draws[0], draws[0] & draws[1], draws[0] | draws[1], draws[0] & draws[1] & draws[2],
             draws[0] | draws[1] | draws[2], draws[0] & draws[1] & draws[2] & draws[3] & draws[4],
             draws[0] | draws[1] | draws[2] | draws[3] | draws[4]]
    word = (1 << 64) - 1
    pattern = 0
    for index in range(PATTERN_BITS // 64):
        pattern |= kinds[random.randrange(len(kinds))] & (word << (64 * index))
    return pattern


# SIMULATION
# Registers are named by revision B. Every register state, input bit and
# macro output is a random pattern shared by both netlists; scan_en is
# held in functional mode.
class Simulation:
    def __init__(self, netlist, functions, variables, rename):
        self.netlist = netlist
        self.values = {}
        self.rename = rename
        self.variables = variables
        order = self.order(functions)
        for bit in ("0", "1", "x", "z"):
            self.values[bit] = MASK if bit == "1" else 0
        for name, (cell_type, pins, directions) in netlist.cells.items():
            if cell_type in functions or cell_type.startswith(("DFF", "SDF")):
                continue
            for pin, bit in pins.items():
                if directions[pin] == "output":
                    self.values[bit] = self.variable(("out", name, pin))
        for key, (direction, bit) in netlist.ports.items():
            if direction == "input":
                self.values[bit] = FUNCTIONAL_HOLD[key] * MASK if key in FUNCTIONAL_HOLD else self.variable(("port", key))
        for name, pins in netlist.flops().items():
            self.values[pins["QN"]] = MASK ^ self.variable(("reg", rename.get(name, name)))
        for name in order:
            cell_type, pins, directions = netlist.cells[name]
            inputs = {pin: self.values.get(bit, 0) for pin, bit in pins.items() if directions[pin] != "output"}
            for pin, tree in functions[cell_type].items():
                if pin in pins:
                    self.values[pins[pin]] = evaluate(tree, inputs)

    # A signal's cone as SMT-LIB definitions over the shared variables.
    def cone(self, bit, prefix, functions, definitions, declared):
        name = f"{prefix}{bit}"
        if isinstance(bit, str):
            return "true" if bit == "1" else "false"
        if name in definitions:
            return name
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        key = None
        if bit in netlist.port_of_bit:
            port = netlist.port_of_bit[bit]
            if port in FUNCTIONAL_HOLD:
                return "true" if FUNCTIONAL_HOLD[port] else "false"
            key = ("port", port)
        elif driver is None:
            return "false"
        else:
            cell, pin = driver
            cell_type, pins, directions = netlist.cells[cell]
            if cell_type.startswith(("DFF", "SDF")):
                variable = smt_name(("reg", self.rename.get(cell, cell)))
                declared.add(variable)
                definitions[name] = f"(not {variable})"
                return name
            if cell_type not in functions:
                key = ("out", cell, pin)
        if key is not None:
            variable = smt_name(key)
            declared.add(variable)
            return variable
        inputs = {input_pin: self.cone(input_bit, prefix, functions, definitions, declared)
                  for input_pin, input_bit in pins.items() if directions[input_pin] != "output"}
        definitions[name] = smt_term(functions[cell_type][pin], inputs)
        return name

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = biased_pattern()
        return self.variables[key]

    def order(self, functions):
        netlist = self.netlist
        pending = {}
        ready = []
        for name, (cell_type, pins, directions) in netlist.cells.items():
            if cell_type not in functions:
                continue
            count = 0
            for pin, bit in pins.items():
                if directions[pin] != "output" and bit in netlist.driver:
                    driver = netlist.driver[bit][0]
                    if netlist.cells[driver][0] in functions:
                        count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell_type, pins, directions = netlist.cells[name]
            for pin, bit in pins.items():
                if directions[pin] == "output":
                    for load, _ in netlist.loads.get(bit, []):
                        if load in pending:
                            pending[load] -= 1
                            if pending[load] == 0:
                                ready.append(load)
        if len(order) != len(pending):
            fail(f"{len(pending) - len(order)} cells lie on combinational loops")
        return order


def smt_name(key):
    return "|" + "/".join(str(part) for part in key).replace("|", "_") + "|"


# PROOF OF A MATCH
# A signal of revision B is taken for one of revision A only when z3 proves
# them equal (or complementary) over every input, not only over the
# patterns.
def proved_equal(b_simulation, b_bit, a_simulation, a_bit, functions, complement):
    definitions = {}
    declared = set()
    b_term = b_simulation.cone(b_bit, "b", functions, definitions, declared)
    a_term = a_simulation.cone(a_bit, "a", functions, definitions, declared)
    lines = [f"(declare-const {name} Bool)" for name in sorted(declared)]
    lines += [f"(define-fun {name} () Bool {term})" for name, term in definitions.items()]
    relation = f"(xor {b_term} {a_term})" if complement else f"(not (= {b_term} {a_term}))"
    lines += [f"(assert {relation})", "(check-sat)"]
    try:
        answer = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True).stdout
    except FileNotFoundError:
        fail("z3 is not installed")
    return answer.strip() == "unsat"


# REGISTER MAP
# A register bus that grows in revision B keeps its old bits in order around
# one inserted field. The field's place is the one that leaves the fewest
# registers of the bus with a changed next state.
def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]_reg$", name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def grown_buses(a_flops, b_flops):
    widths = {}
    for side, flops in (("a", a_flops), ("b", b_flops)):
        for name in flops:
            bus, index = bus_of(name)
            if bus is not None:
                entry = widths.setdefault(bus, {"a": 0, "b": 0})
                entry[side] = max(entry[side], index + 1)
    groups = defaultdict(list)
    for bus, entry in widths.items():
        if 0 < entry["a"] < entry["b"]:
            groups[(re.sub(r"\[\d+\]", "[*]", bus), entry["a"], entry["b"])].append(bus)
    return groups


def bus_rename(buses, width_a, width_b, place):
    rename = {}
    for bus in buses:
        for index in range(place, width_a):
            rename[f"{bus}[{index}]_reg"] = f"{bus}[{index + width_b - width_a}]_reg"
    return rename


def active(value):
    ones = bin(value).count("1")
    return RARE <= ones <= PATTERN_BITS - RARE


def endpoint_values(simulation, flops, rename):
    return {rename.get(name, name): simulation.values.get(pins["D"], 0) for name, pins in flops.items()}


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from revision A's routed netlist to revision B's synthesized one.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--revision-a", required=True, help="netlist of the routed database")
    parser.add_argument("--revision-b", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    out = pathlib.Path(args.out).parent
    out.mkdir(parents=True, exist_ok=True)
    functions = read_liberty([path for path in args.liberty if "fakeregfile" not in path])
    a = read_netlist(args.revision_a, args.top, args.liberty, out)
    b = read_netlist(args.revision_b, args.top, args.liberty, out)
    a_flops = a.flops()
    b_flops = b.flops()
    variables = {}
    b_simulation = Simulation(b, functions, variables, {})
    b_next = endpoint_values(b_simulation, b_flops, {})

    # REGISTER CORRESPONDENCE
    rename = {}
    for (group, width_a, width_b), buses in grown_buses(a_flops, b_flops).items():
        best = None
        for place in range(width_a + 1):
            trial = dict(rename, **bus_rename(buses, width_a, width_b, place))
            a_next = endpoint_values(Simulation(a, functions, variables, trial), a_flops, trial)
            changed = sum(1 for name in trial.values() if a_next.get(name) != b_next.get(name))
            if best is None or changed < best[0]:
                best = (changed, place)
        rename.update(bus_rename(buses, width_a, width_b, best[1]))
        print(f"ECO PATCH: {group} grows from {width_a} to {width_b} bits, field inserted at bit {best[1]}")

    # Flops that synthesis left unnamed are paired by trying every order.
    def unnamed(flops, names):
        return sorted(name for name in flops if not name.endswith("_reg") and name not in names)

    a_unnamed = unnamed([rename.get(name, name) for name in a_flops], set(b_flops))
    b_unnamed = unnamed(b_flops, {rename.get(name, name) for name in a_flops})
    if a_unnamed or b_unnamed:
        if len(a_unnamed) != len(b_unnamed) or len(a_unnamed) > 5:
            fail(f"unnamed flops differ: {' '.join(a_unnamed)} against {' '.join(b_unnamed)}")
        best = None
        for order in itertools.permutations(b_unnamed):
            trial = dict(rename, **dict(zip(a_unnamed, order)))
            a_next = endpoint_values(Simulation(a, functions, variables, trial), a_flops, trial)
            changed = sum(1 for name in a_next if a_next[name] != b_next.get(name))
            if best is None or changed < best[0]:
                best = (changed, trial)
        rename = best[1]
        print(f"ECO PATCH: unnamed flops {' '.join(a_unnamed)} paired with {' '.join(rename[name] for name in a_unnamed)}")

    a_simulation = Simulation(a, functions, variables, rename)
    a_next = endpoint_values(a_simulation, a_flops, rename)
    a_names = {rename.get(name, name): name for name in a_flops}
    removed = sorted(set(a_names) - set(b_flops))
    if removed:
        fail(f"revision B drops registers of revision A: {' '.join(removed[:10])}")
    added = sorted(set(b_flops) - set(a_names))
    changed = sorted(name for name in b_flops if name in a_names and a_next[name] != b_next[name])
    def tied(netlist, bit):
        return isinstance(bit, str) or (bit in netlist.driver and TIES.match(netlist.cells[netlist.driver[bit][0]][0]))

    rare = sorted(name for name in b_flops if name in a_names and a_next[name] == b_next[name] and not active(b_next[name])
                  and not (tied(a, a_flops[a_names[name]]["D"]) and tied(b, b_flops[name]["D"])))

    # A next state that is rarely or never toggled by the patterns could hide
    # a change, so it is copied from revision B too, unless a tie gives it in
    # both revisions.
    changed = sorted(set(changed) | set(rare))

    # Outputs must keep their functions, since the patch rewires registers
    # only. Scan outputs are added after synthesis.
    for key, (direction, bit) in b.ports.items():
        if direction == "output" and not key.startswith("scan_") and b_simulation.values.get(bit, 0) != a_simulation.values.get(a.ports[key][1], 0):
            fail(f"output {key} changes, which the patch does not cover")
    print(f"ECO PATCH: {len(changed)} registers change their next state and {len(added)} are new")

    # SIGNATURES OF REVISION A
    # Only signals that the patterns toggle often are matched, since a rare
    # function could pass for another or for a constant. Ties match ties.
    a_signals = {}
    for bit, value in a_simulation.values.items():
        if isinstance(bit, str):
            continue
        if bit in a.driver:
            name, pin = a.driver[bit]
            cell_type = a.cells[name][0]
            if not active(value) and not TIES.match(cell_type):
                continue
            if cell_type.startswith(("DFF", "SDF")):
                reference = ("pin", rename.get(name, name), pin)
            else:
                reference = ("pin", name, pin)
        elif bit in a.port_of_bit:
            if not active(value):
                continue
            reference = ("port", a.port_of_bit[bit])
        else:
            continue
        a_signals.setdefault(value, (reference, bit))

    # CONE COPY
    # Each changed register's next state is traced back through revision B
    # until a signal of revision A, or its complement, is found.
    new_cells = []
    new_nets = {}
    made = {}
    proofs = {"proved": 0, "refuted": 0}

    def proved(bit, signal, complement):
        equal = proved_equal(b_simulation, bit, a_simulation, signal[1], functions, complement)
        proofs["proved" if equal else "refuted"] += 1
        return equal

    def resolve(bit):
        if bit in made:
            return made[bit]
        if bit in ("0", "1"):
            cell = f"eco_tie_{len(new_cells)}"
            net = f"eco_net_{len(new_nets)}"
            new_nets[net] = 1
            new_cells.append((cell, "TIEHIx1_ASAP7_75t_R" if bit == "1" else "TIELOx1_ASAP7_75t_R",
                              [("H" if bit == "1" else "L", ("new", net))]))
            made[bit] = ("new", net)
            return made[bit]
        value = b_simulation.values.get(bit, 0)
        driver = b.driver.get(bit)
        if driver and b.cells[driver[0]][0].startswith(("DFF", "SDF")):
            made[bit] = ("pin", driver[0], driver[1])
            return made[bit]
        tie = driver is not None and TIES.match(b.cells[driver[0]][0])
        if value in a_signals and not tie and active(value) and proved(bit, a_signals[value], False):
            made[bit] = a_signals[value][0]
            return made[bit]
        if driver is None:
            fail(f"revision B's signal {bit} has no driver and no match in revision A")
        if (MASK ^ value) in a_signals and not tie and active(value) and proved(bit, a_signals[MASK ^ value], True):
            net = f"eco_net_{len(new_nets)}"
            new_nets[net] = 1
            new_cells.append((f"eco_inv_{len(new_cells)}", "INVx1_ASAP7_75t_L",
                              [("A", a_signals[MASK ^ value][0]), ("Y", ("new", net))]))
            made[bit] = ("new", net)
            return made[bit]
        name, pin = driver
        cell_type, pins, directions = b.cells[name]
        net = f"eco_net_{len(new_nets)}"
        new_nets[net] = 1
        made[bit] = ("new", net)
        connections = [(pin, ("new", net))]
        for input_pin, input_bit in sorted(pins.items()):
            if directions[input_pin] != "output":
                connections.append((input_pin, resolve(input_bit)))
        new_cells.append((f"eco_cell_{len(new_cells)}", cell_type, connections))
        return made[bit]

    endpoints = []
    for name in changed + added:
        endpoints.append((name, resolve(b_flops[name]["D"])))

    # PATCH
    def reference(ref):
        return f"{{{' '.join(ref)}}}"

    lines = ["# Generated by flow/eco_patch.py from", f"# {args.revision_a} and {args.revision_b}", ""]
    lines.append("set eco_renamed {")
    lines += [f"  {{{{{old}}} {{{new}}}}}" for old, new in sorted(rename.items())]
    lines.append("}")
    # A new flop joins a leaf of its clock in revision B, which a register of
    # both revisions on the same clock net names.
    lines.append("set eco_new_flops {")
    a_named = {rename.get(name, name) for name in a_flops}
    for name in added:
        clock = b_flops[name]["CLK"]
        siblings = sorted(other for other, pins in b_flops.items() if pins["CLK"] == clock and other in a_named)
        if not siblings:
            fail(f"new flop {name} shares its clock with no register of revision A")
        lines.append(f"  {{{{{name}}} {{{siblings[0]}}}}}")
    lines.append("}")
    lines.append("set eco_new_nets {")
    lines += [f"  {net}" for net in new_nets]
    lines.append("}")
    lines.append("set eco_new_cells {")
    for cell, master, connections in new_cells:
        lines.append(f"  {{{cell} {master} {{{' '.join(f'{pin} {reference(ref)}' for pin, ref in connections)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    lines += [f"  {{{{{name}}} {reference(ref)}}}" for name, ref in endpoints]
    lines.append("}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"ECO PATCH: {proofs['proved']} matches proved, {proofs['refuted']} refuted by z3")
    print(f"ECO PATCH: {len(new_cells)} new cells, {len(rename)} registers renamed, written to {args.out}")
    for name in changed:
        print(f"  changed {name}")
    for name in added:
        print(f"  new     {name}")


if __name__ == "__main__":
    main()
