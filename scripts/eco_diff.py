#!/usr/bin/env python3
"""Changed logic cones between two gate-level netlists of nce."""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

# Liberty

GROUP = re.compile(r'^\s*(\w+)\s*\(([^{]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gate_pins = {}

    @property
    def kind(self):
        if self.gate_pins:
            return "clock_gate"
        if self.state:
            return "register"
        if self.outputs and all(self.outputs.values()):
            return "logic"
        return "black_box"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            stack = []
            cell = None
            pin = None
            for line in text:
                match = GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    name = name.strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and len(stack) == 3 and cell:
                        pin = [name, None, None]
                    elif kind in ("ff", "latch") and cell:
                        cell.state = [part.strip() for part in name.split(",")]
                        cell.clocked_on = None
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line and stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus") and pin and len(stack) == 2:
                        name, direction, function = pin
                        if direction == "input":
                            cell.inputs.append(name)
                        elif direction == "output":
                            cell.outputs[name] = function
                        pin = None
                    elif kind == "cell":
                        cell = None
                    continue
                match = ATTRIBUTE.match(line)
                if not match or not cell:
                    continue
                key, value = match.groups()
                if pin is not None and len(stack) == 3:
                    if key == "direction":
                        pin[1] = value
                    elif key in ("function", "state_function"):
                        pin[2] = value
                    elif key in ("clock_gate_enable_pin", "clock_gate_test_pin",
                                 "clock_gate_clock_pin", "clock_gate_out_pin") and value == "true":
                        cell.gate_pins[key.split("_")[2]] = pin[0]
                elif stack and stack[-1] in ("ff", "latch"):
                    if key in ("next_state", "data_in"):
                        cell.next_state = value
                    elif key in ("clocked_on", "enable"):
                        cell.clocked_on = value
    return cells


# Boolean functions of Liberty, compiled to operations on bit-parallel integers

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


COMPILED = {}


def compile_function(text):
    if text not in COMPILED:
        COMPILED[text] = _compile(text)
    return COMPILED[text]


def _compile(text):
    tokens = [t for t in TOKEN.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unreadable Liberty function {text!r}")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = xor_term()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {xor_term()})"
        return left

    def xor_term():
        left = and_term()
        while peek() == "^":
            take()
            left = f"({left} ^ {and_term()})"
        return left

    def and_term():
        left = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            value = f"(M ^ {factor()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function {text!r}")
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            if token not in names:
                names.append(token)
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    body = expression()
    if position != len(tokens):
        raise ValueError(f"unread end of Liberty function {text!r}")
    return eval(f"lambda v, M: {body}"), names


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in VERILOG_TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, rest = token.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width)
    if base == 10:
        value = int(digits)
        return ["1'1" if value >> i & 1 else "1'0" for i in reversed(range(width))]
    bits_per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["1'x"] * bits_per_digit
        else:
            bits += ["1'1" if int(digit, base) >> i & 1 else "1'0" for i in reversed(range(bits_per_digit))]
    bits = bits[-width:] if len(bits) >= width else ["1'0"] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_verilog(path):
    tokens = list(verilog_tokens(Path(path).read_text()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected and token != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        return token

    def peek():
        return tokens[position]

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bus = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bus = (high, low)
                while True:
                    name = take()
                    if bus:
                        module.ranges[name] = bus
                    if token != "wire":
                        module.directions[name] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
                continue
            cell_type = token
            if peek() == "#":
                take()
                depth = 0
                while True:
                    token = take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module) if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            module.instances.append((cell_type, name, pins))
    return modules


class Nets:
    """Union-find over net bits; a set keeps its least deep name."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent == name:
            return name
        root = self.find(parent)
        self.parent[name] = root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'"):
            first, second = second, first
        if second.startswith("1'") or (first.count("/"), len(first), first) > (second.count("/"), len(second), second):
            first, second = second, first
        self.parent[second] = first


def register_key(name):
    """A register's RTL name: synthesis appends its flip-flop type, which can change with the logic."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, cells, top, holds, renames=None):
        self.path = path
        self.renames = renames or {}
        modules = read_verilog(path)
        if top not in modules:
            raise ValueError(f"{path}: no module {top}")
        self.nets = Nets()
        self.leaves = []
        self.flatten(modules, modules[top], "", {})
        top_module = modules[top]
        self.inputs = [bit for port in top_module.ports if top_module.directions.get(port) == "input"
                       for bit in top_module.bits(port)]
        self.outputs = [bit for port in top_module.ports if top_module.directions.get(port) == "output"
                        for bit in top_module.bits(port)]
        self.holds = holds
        self.build(cells)

    def flatten(self, modules, module, prefix, bindings):
        def net(bit):
            if bit.startswith("1'"):
                return bit
            return bindings.get(bit, prefix + bit)

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.nets.union(net(a), net(b))
        for cell_type, name, pins in module.instances:
            connections = {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}
            if cell_type in modules:
                child = modules[cell_type]
                inner = {}
                for port, bits in connections.items():
                    for local, outer in zip(child.bits(port), bits):
                        inner[local] = outer
                self.flatten(modules, child, f"{prefix}{name}/", inner)
            else:
                self.leaves.append((cell_type, prefix + name, connections))

    def build(self, cells):
        find = self.nets.find
        self.driver = {}
        self.registers = {}
        self.gates = []
        self.gate_cells = {}
        unknown = set()
        for cell_type, name, connections in self.leaves:
            cell = cells.get(cell_type)
            if cell is None:
                unknown.add(cell_type)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = find(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = find(bit)
            kind = cell.kind
            if kind == "logic":
                for pin, text in cell.outputs.items():
                    if pin in pins:
                        function, names = compile_function(text)
                        index = len(self.gates)
                        self.gates.append((name, cell_type, function, {n: pins.get(n) for n in names}, pins[pin]))
                        self.set_driver(pins[pin], ("gate", index))
            elif kind == "register":
                state, inverted = cell.state[0], cell.state[1] if len(cell.state) > 1 else None
                next_function, names = compile_function(cell.next_state)
                self.registers[name] = (cell_type, next_function, {n: pins.get(n) for n in names},
                                        pins.get(cell.clocked_on.strip("!() ")), pins)
                for pin, text in cell.outputs.items():
                    if pin in pins:
                        text = text.replace(inverted, f"!{state}") if inverted else text
                        function, names = compile_function(text)
                        if names != [state]:
                            raise ValueError(f"{cell_type}: output {pin} is not a function of its state")
                        self.set_driver(pins[pin], ("register", name, function, state))
            elif kind == "clock_gate":
                self.gate_cells[name] = (cell_type, pins, cell.gate_pins)
                output = pins.get(cell.gate_pins["out"])
                if output:
                    self.set_driver(output, ("clock_gate", name))
            else:
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell.outputs:
                        self.set_driver(net, ("black_box", f"{name}/{pin}"))
        if unknown:
            raise ValueError(f"{self.path}: cells without Liberty: {', '.join(sorted(unknown))}")
        for port in self.inputs:
            self.set_driver(find(port), ("port", port))

    def key(self, register):
        return self.renames.get(register, register_key(register))

    def set_driver(self, net, driver):
        if net in self.driver and net[:2] != "1'":
            raise ValueError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = driver

    def cut_name(self, net):
        """The name of the free variable that a net stands for, or None for logic."""
        driver = self.driver.get(net)
        if net.startswith("1'"):
            return None
        if driver is None:
            return f"undriven {net}"
        if driver[0] == "port":
            return None if driver[1] in self.holds else driver[1]
        if driver[0] == "register":
            return self.key(driver[1])
        if driver[0] == "black_box":
            return driver[1]
        if driver[0] == "clock_gate":
            return f"clock {driver[1]}"
        return None


# Simulation

class Simulator:
    def __init__(self, design, width, seed):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.variables = {}

    def variable(self, name):
        if name not in self.variables:
            digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
            self.variables[name] = random.Random(digest).getrandbits(self.width)
        return self.variables[name]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        pending = {net}
        while stack:
            current = stack[-1]
            result, missing = self.evaluate(current)
            if missing:
                if missing in pending:
                    raise ValueError(f"{self.design.path}: combinational loop through {missing}")
                stack.append(missing)
                pending.add(missing)
                continue
            self.values[current] = result
            pending.discard(current)
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        design = self.design
        if net.startswith("1'"):
            return (self.mask if net == "1'1" else 0), None
        driver = design.driver.get(net)
        if driver is None:
            return self.variable(f"undriven {net}"), None
        kind = driver[0]
        if kind == "port":
            if driver[1] in design.holds:
                return (self.mask if design.holds[driver[1]] else 0), None
            return self.variable(driver[1]), None
        if kind == "register":
            return self.register_output(driver), None
        if kind == "black_box":
            return self.variable(driver[1]), None
        if kind == "clock_gate":
            return self.variable(f"clock {driver[1]}"), None
        name, cell_type, function, inputs, output = design.gates[driver[1]]
        values = {}
        for pin, source in inputs.items():
            if source is None:
                values[pin] = 0
                continue
            if source not in self.values:
                return None, source
            values[pin] = self.values[source]
        return function(values, self.mask), None

    def register_output(self, driver):
        _, name, function, state = driver
        return function({state: self.variable(self.design.key(name))}, self.mask)

    def function_of(self, function, inputs):
        values = {pin: (self.value(net) if net else 0) for pin, net in inputs.items()}
        return function(values, self.mask)


def support(design, nets, limit):
    """Free variables under the given nets, or None past the limit."""
    seen = set()
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        cut = design.cut_name(net)
        if cut:
            found.add(cut)
            if len(found) > limit:
                return None
            continue
        driver = design.driver.get(net)
        if driver and driver[0] == "gate":
            stack += [source for source in design.gates[driver[1]][3].values() if source]
    return found


def table_simulator(design, variables):
    """A simulator whose patterns are every combination of the given variables."""
    width = 1 << len(variables)
    simulator = Simulator(design, width, 0)
    for index, name in enumerate(sorted(variables)):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        length = 2 * block
        while length < width:
            pattern |= pattern << length
            length *= 2
        simulator.variables[name] = pattern & simulator.mask
    return simulator


def exhaustive(design, net, variables):
    """The net's truth table over the given variables."""
    simulator = table_simulator(design, variables)
    return simulator.value(net), simulator.mask


# Registers, clock enables and outputs

def clock_enable(design, simulator, register):
    """Clock root and the signature of the product of clock-gate enables."""
    net = design.registers[register][3]
    enable = simulator.mask
    gates = []
    for _ in range(200):
        driver = design.driver.get(net)
        if driver is None:
            return net, enable, gates
        if driver[0] == "port":
            return driver[1], enable, gates
        if driver[0] == "clock_gate":
            cell_type, pins, roles = design.gate_cells[driver[1]]
            term = 0
            for role in ("enable", "test"):
                pin = roles.get(role)
                if pin and pins.get(pin):
                    term |= simulator.value(pins[pin])
            enable &= term
            gates.append(driver[1])
            net = pins.get(roles["clock"])
            continue
        if driver[0] == "gate":
            inputs = [source for source in design.gates[driver[1]][3].values() if source]
            if len(inputs) == 1:
                net = inputs[0]
                continue
        return net, enable, gates
    raise ValueError(f"{design.path}: clock path of {register} does not end")


def next_state(design, simulator, register):
    cell_type, function, inputs, clock, pins = design.registers[register]
    return simulator.function_of(function, inputs)


def effective_next(design, simulator, register):
    """The state after a clock edge: the next state where the clock gates pass it, else the state."""
    root, enable, gates = clock_enable(design, simulator, register)
    state = simulator.variable(design.key(register))
    return (enable & next_state(design, simulator, register)) | (~enable & simulator.mask & state)


def register_support(design, register, limit):
    cell_type, function, inputs, clock, pins = design.registers[register]
    nets = [net for net in inputs.values() if net]
    simulator = Simulator(design, 1, 0)
    for gate in clock_enable(design, simulator, register)[2]:
        gate_type, gate_pins, roles = design.gate_cells[gate]
        nets += [gate_pins.get(roles[role]) for role in ("enable", "test") if roles.get(role)]
    found = support(design, nets, limit)
    return None if found is None else found | {design.key(register)}


def register_table(design, register, variables):
    return effective_next(design, table_simulator(design, variables), register)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist before the change")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL")
    parser.add_argument("--names", help="netlist whose net names the patch inputs are also given in")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or folders")
    parser.add_argument("--top", default="nce")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"],
                        help="input ports held at a value, as in functional mode")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--exhaustive", type=int, default=18,
                        help="largest support that is settled by a full truth table")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rename", nargs="*", default=[],
                        help="REGISTER=INSTANCE: a register of the patched netlist that stands for a base register")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="registers and outputs, by pattern, that only one netlist has")
    parser.add_argument("--equal", action="store_true",
                        help="fail unless both netlists have the same registers, next states and outputs")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    files = []
    for item in args.liberty:
        path = Path(item)
        files += sorted(path.glob("*.lib*")) if path.is_dir() else [path]
    cells = read_liberty(files)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)

    base = Design(args.base, cells, args.top, holds)
    renames = {}
    for item in args.rename:
        register, instance = item.split("=")
        if not instance:
            parser.error(f"--rename {item} names no instance")
        renames[instance] = register
    patched = Design(args.patched, cells, args.top, holds, renames)
    for instance in renames:
        if instance not in patched.registers:
            parser.error(f"--rename: {args.patched} has no register {instance}")
    names = Design(args.names, cells, args.top, holds) if args.names else None
    base_sim = Simulator(base, args.patterns, args.seed)
    patched_sim = Simulator(patched, args.patterns, args.seed)
    names_sim = Simulator(names, args.patterns, args.seed) if names else None
    mask = base_sim.mask

    lines = []
    undecided = []
    renamed = []
    simulated_registers = 0

    def same(first_design, first_net, second_design, second_net, first_value, second_value, inverted=False):
        """Proved: equal on a full truth table of their inputs. Simulated: equal signatures over a
        support too large for a truth table. Otherwise False."""
        if first_value != (second_value ^ mask if inverted else second_value):
            return False
        first_support = support(first_design, [first_net], args.exhaustive)
        second_support = support(second_design, [second_net], args.exhaustive)
        if first_support is None or second_support is None or len(first_support | second_support) > args.exhaustive:
            return "simulated"
        variables = first_support | second_support
        first_table, table_mask = exhaustive(first_design, first_net, variables)
        second_table, _ = exhaustive(second_design, second_net, variables)
        if first_table == (second_table ^ table_mask if inverted else second_table):
            return "proved"
        return False

    # Registers, matched by their RTL names
    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ignore)

    base_keys = {base.key(name): name for name in base.registers if not ignored(name)}
    patched_keys = {patched.key(name): name for name in patched.registers
                    if not ignored(name) or name in patched.renames}
    new_registers = sorted(patched_keys[key] for key in set(patched_keys) - set(base_keys))
    new_keys = {patched.key(name) for name in new_registers}
    removed_registers = sorted(base_keys[key] for key in set(base_keys) - set(patched_keys))
    changed = []
    for key in sorted(set(patched_keys) & set(base_keys)):
        register, base_register = patched_keys[key], base_keys[key]
        base_root = clock_enable(base, base_sim, base_register)[0]
        patched_root = clock_enable(patched, patched_sim, register)[0]
        reasons = []
        if effective_next(base, base_sim, base_register) != effective_next(patched, patched_sim, register):
            reasons.append("next state")
        else:
            first = register_support(base, base_register, args.exhaustive)
            second = register_support(patched, register, args.exhaustive)
            if first is None or second is None or len(first | second) > args.exhaustive:
                simulated_registers += 1
            elif register_table(base, base_register, first | second) != register_table(patched, register,
                                                                                        first | second):
                reasons.append("next state")
        if base.driver.get(base_root, ("port", base_root))[0] == "port" and base_root != patched_root:
            reasons.append(f"clock root {base_root} -> {patched_root}")
        if reasons:
            changed.append((register, reasons))
        if register != base_register:
            renamed.append((base_register, register))

    # Outputs
    changed_outputs = []
    simulated_outputs = []
    for port in patched.outputs:
        if ignored(port):
            continue
        net = patched.nets.find(port)
        if port not in base.outputs:
            changed_outputs.append((port, "new port"))
            continue
        base_net = base.nets.find(port)
        verdict = same(base, base_net, patched, net, base_sim.value(base_net), patched_sim.value(net))
        if not verdict:
            changed_outputs.append((port, "function"))
        elif verdict == "simulated":
            simulated_outputs.append(port)

    # Base nets by signature
    def index(design, simulator):
        table = {}
        for net in design.driver:
            if net.startswith("1'"):
                continue
            table.setdefault(simulator.value(net), []).append(net)
        return table

    base_index = index(base, base_sim)
    names_index = index(names, names_sim) if names else None

    def rank(design, net, near):
        driver = design.driver.get(net, ("", ""))
        plain = not re.search(r"(^|/)(_\d+_|net\d+|place\d+|rebuffer\d+|split\d+)$", net)
        return (net.rsplit("/", 1)[0] != near.rsplit("/", 1)[0], {"port": 0, "register": 1}.get(driver[0], 2),
                0 if plain else 1, net.count("/"), len(net), net)

    # A net is taken as equal to a base net on signatures alone only where its signature is far from
    # constant: decodes and other rare functions differ from their neighbours in a few patterns at most.
    rich = max(16, args.patterns // 256)

    def find_equal(design, simulator, table, target_design, target_net, value):
        fallback = None
        for inverted in (False, True):
            key = value ^ mask if inverted else value
            candidates = sorted(table.get(key, []), key=lambda net: rank(design, net, target_net))
            for candidate in candidates[:20]:
                verdict = same(design, candidate, target_design, target_net, simulator.value(candidate), value,
                               inverted)
                if verdict == "proved":
                    return candidate, inverted
                ones = bin(value).count("1")
                if verdict == "simulated" and fallback is None and rich <= ones <= args.patterns - rich:
                    fallback = (candidate, inverted)
        if fallback:
            undecided.append((target_net, fallback[0]))
            return fallback
        return None, False

    # Patch: cells of the patched netlist whose function the base lacks
    patch = {}
    boundary = {}

    def walk(net):
        if net is None or net in patch or net in boundary or net.startswith("1'"):
            return
        value = patched_sim.value(net)
        cut = patched.cut_name(net)
        if cut and cut in new_keys:
            boundary[net] = ("new register", cut, False)
            return
        match, inverted = find_equal(base, base_sim, base_index, patched, net, value)
        if match:
            boundary[net] = ("base", match, inverted)
            return
        driver = patched.driver.get(net)
        if driver is None or driver[0] != "gate":
            boundary[net] = ("unmatched", cut or net, False)
            return
        name, cell_type, function, inputs, output = patched.gates[driver[1]]
        patch[net] = (name, cell_type, inputs)
        for source in inputs.values():
            walk(source)

    roots = []
    for register in new_registers:
        cell_type, function, inputs, clock, pins = patched.registers[register]
        roots += [(register, "D", net) for net in inputs.values() if net]
        root, enable, gates = clock_enable(patched, patched_sim, register)
        for gate in gates:
            gate_type, gate_pins, roles = patched.gate_cells[gate]
            roots.append((register, f"clock gate {gate}", gate_pins.get(roles["enable"])))
    for register, reasons in changed:
        cell_type, function, inputs, clock, pins = patched.registers[register]
        roots += [(register, "D", net) for net in inputs.values() if net]
        root, enable, gates = clock_enable(patched, patched_sim, register)
        base_gates = clock_enable(base, base_sim, base_keys[patched.key(register)])[2]
        for gate in gates:
            if gate not in base_gates:
                gate_type, gate_pins, roles = patched.gate_cells[gate]
                roots.append((register, f"clock gate {gate}", gate_pins.get(roles["enable"])))
    for port, reason in changed_outputs:
        roots.append((port, "output", patched.nets.find(port)))
    for _, _, net in roots:
        walk(net)

    def base_name(net):
        kind, name, inverted = boundary[net]
        text = f"!{name}" if inverted else name
        if kind == "base" and names:
            match, flip = find_equal(names, names_sim, names_index, base, name, base_sim.value(name))
            if match:
                text += f"  = {'!' if inverted != flip else ''}{match}"
            else:
                text += "  (no equal in the names netlist)"
        elif kind != "base":
            text = f"{kind} {text}"
        return text

    def describe(net):
        if net is None:
            return "open"
        if net in patch:
            return f"patch {net}"
        if net.startswith("1'"):
            return f"constant {net[2:]}"
        return base_name(net)

    lines.append(f"base      {args.base}")
    lines.append(f"patched   {args.patched}")
    if names:
        lines.append(f"names     {args.names}")
    lines.append(f"held      {' '.join(args.hold) or 'none'}")
    lines.append(f"method    {args.patterns} random patterns, full truth tables up to {args.exhaustive} inputs")
    lines.append("")
    lines.append(f"New registers: {len(new_registers)}")
    for register in new_registers:
        root, enable, gates = clock_enable(patched, patched_sim, register)
        lines.append(f"  {register}  {patched.registers[register][0]}  clock {root}"
                     f"{' through ' + ', '.join(gates) if gates else ''}")
    lines.append(f"Removed registers: {len(removed_registers)}")
    for register in removed_registers:
        lines.append(f"  {register}")
    lines.append(f"Registers renamed by synthesis: {len(renamed)}")
    for base_register, register in renamed:
        lines.append(f"  {base_register} -> {register}")
    lines.append(f"Registers with changed next-state logic: {len(changed)}")
    for register, reasons in changed:
        lines.append(f"  {register}  {', '.join(reasons)}")
    lines.append(f"Changed outputs: {len(changed_outputs)}")
    for port, reason in changed_outputs:
        lines.append(f"  {port}  {reason}")
    lines.append("")
    lines.append("Cone roots")
    for owner, role, net in roots:
        lines.append(f"  {owner} {role}: {describe(net)}")
    lines.append("")
    lines.append(f"Patch cells: {len(patch)} (cells of the patched netlist whose function the base lacks)")
    for net, (name, cell_type, inputs) in sorted(patch.items()):
        pins = ", ".join(f"{pin}={describe(source)}" for pin, source in sorted(inputs.items()))
        lines.append(f"  {net}  {cell_type} {name}  {pins}")
    lines.append("")
    inputs = sorted({net for net in boundary})
    lines.append(f"Patch inputs: {len(inputs)} (patched net  base net{'  = names net' if names else ''})")
    for net in inputs:
        lines.append(f"  {net}  {base_name(net)}")
    unmatched = [net for net in inputs if boundary[net][0] == "unmatched"]
    lines.append("")
    lines.append(f"Unchanged registers whose next state was compared on random patterns alone: {simulated_registers}")
    lines.append(f"Unchanged outputs compared on random patterns alone: {len(simulated_outputs)}")
    undecided = sorted(set(undecided))
    lines.append(f"Patch inputs matched on random patterns alone: {len(undecided)}")
    for first, second in undecided:
        lines.append(f"  {first} == {second}")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    if unmatched:
        print(f"eco_diff: {len(unmatched)} patch inputs have no driver in the patched netlist", file=sys.stderr)
        return 1
    if args.equal and (new_registers or removed_registers or changed or changed_outputs):
        print(f"eco_diff: {args.patched} differs from {args.base}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
