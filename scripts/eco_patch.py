#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_patch.py  Functional ECO patch from two synthesized netlists
# ---------------------------------------------------------------

import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


class EcoError(Exception):
    pass


# ===============================================================
# Liberty
# ===============================================================

# Boolean function of a Liberty output pin, as a tree of tuples:
# ("var", pin), ("const", 0 or 1), ("not", a), ("and", a, b),
# ("or", a, b), ("xor", a, b)
class FunctionParser:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise EcoError(f"unreadable function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            if position < len(text) and text[position:].strip() == "":
                break
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise EcoError(f"trailing '{self.peek()}' in function")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        tree = self.parse_primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_primary(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise EcoError("unbalanced parentheses in function")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"unexpected '{token}' in function")
        return ("var", token)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in library:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth + 1
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = name.strip()
                        pin_depth = depth + 1
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                            cell.sequential = True
                        elif pin is not None and key == "direction":
                            cell.directions[pin] = value.strip()
                        elif pin is not None and key == "function":
                            cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    for cell in cells.values():
        parsed = {}
        for pin, text in cell.functions.items():
            tree = FunctionParser(text).parse()
            if any(name in ("IQ", "IQN") for name in variables(tree)):
                cell.sequential = True
            parsed[pin] = tree
        cell.functions = parsed
    return cells


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ===============================================================
# Verilog netlists
# ===============================================================

# Names are kept as the layout database writes them: an escaped
# identifier's brackets are escaped, a bit of a vector is name[index].
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|.)", re.S)


def db_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, library, ports=None, instances=None):
        self.path = path
        self.ports = dict(ports or {})
        self.instances = dict(instances or {})
        self.aliases = {}
        if ports is None:
            self.read(path, library)
        self.index(library)

    def read(self, path, library):
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token for token in TOKEN.findall(text) if token.strip() and not token.startswith("(*")]
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if self.next() == "module":
                modules += 1
                if modules > 1:
                    raise EcoError(f"{path}: more than one module")
                self.module(library)

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise EcoError(f"{self.path}: expected '{token}', found '{found}'")

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def module(self, library):
        self.module_name = self.next()
        self.statement()
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                words = self.statement()
                bits = None
                if words and words[0] == "[":
                    high, low = int(words[1]), int(words[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    words = words[5:]
                for word in words:
                    if word == ",":
                        continue
                    name = db_name(word)
                    if bits is None:
                        self.ports[name] = token
                    else:
                        for bit in bits:
                            self.ports[f"{name}[{bit}]"] = token
            elif token in ("wire", "reg", "supply0", "supply1", "tri"):
                self.statement()
            elif token == "assign":
                words = self.statement()
                equal = words.index("=")
                left = self.reference(words[:equal])
                right = self.reference(words[equal + 1:])
                self.aliases[left] = right
            else:
                self.instance(token, library)

    def reference(self, words):
        if len(words) == 1:
            return self.constant(words[0]) or db_name(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{db_name(words[0])}[{words[2]}]"
        raise EcoError(f"{self.path}: unsupported expression {' '.join(words)}")

    @staticmethod
    def constant(token):
        match = re.match(r"1'[bB]([01])$", token)
        return f"<const{match.group(1)}>" if match else None

    def instance(self, master, library):
        name = db_name(self.next())
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise EcoError(f"{self.path}: instance {name}: expected a named pin, found '{token}'")
            pin = self.next()
            self.expect("(")
            expression = []
            depth = 1
            while True:
                token = self.next()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
            for pin_name, net in self.pin_bits(pin, expression):
                pins[pin_name] = net
        self.expect(";")
        if master not in library:
            # taps, fill and decaps have supply pins alone
            if not pins:
                return
            raise EcoError(f"{self.path}: no Liberty view of {master} ({name})")
        self.instances[name] = (master, pins)

    def pin_bits(self, pin, expression):
        if not expression:
            return []
        if expression[0] == "{":
            items = []
            current = []
            for token in expression[1:-1]:
                if token == ",":
                    items.append(current)
                    current = []
                else:
                    current.append(token)
            items.append(current)
            count = len(items)
            return [(f"{pin}[{count - 1 - index}]", self.reference(item)) for index, item in enumerate(items)]
        return [(pin, self.reference(expression))]

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise EcoError(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def index(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            elif direction == "output":
                self.port_loads[net].append(port)
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                direction = cell.directions.get(pin.split("[")[0])
                if direction == "output":
                    if net in self.driver and not net.startswith("<const"):
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.port_net = {port: self.resolve(port) for port in self.ports}


# ===============================================================
# Registers
# ===============================================================

# The synthesis register record (registers.tsv): source name, fate, instance, output pin and
# polarity for every register. Unread registers that synthesis removed
# have no instance.
def read_registers(path):
    registers = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise EcoError(f"{path}: unreadable row {line.strip()}")
            source, fate, instance, pin, polarity = fields[:5]
            if fate == "removed" and instance == "-":
                continue
            if fate != "kept":
                raise EcoError(f"{path}: register {source} was {fate}; the patch needs every register kept")
            registers[instance.replace("[", "\\[").replace("]", "\\]")] = (source, pin, polarity == "inverted")
    return registers


# ===============================================================
# Designs
# ===============================================================

# The same random word for a leaf in every design. Uniform bits seldom
# make a wide compare true, so most of the word is biased: in some parts
# every leaf is mostly 0 or mostly 1 together, so that buses compare
# equal, and in others each leaf has a bias of its own.
BIASES = [None, None, ("and", 4), ("or", 4), ("and", 6), ("or", 6), "own", "own"]


def leaf_value(key):
    digest = hashlib.blake2b(key.encode(), digest_size=64).digest()

    def word():
        nonlocal digest
        digest = hashlib.blake2b(digest, digest_size=64).digest()
        return int.from_bytes(digest, "little")

    value = 0
    for chunk, bias in enumerate(BIASES):
        if bias == "own":
            bias = [None, ("and", 3), ("or", 3)][word() % 3]
        bits = word()
        if bias is not None:
            kind, count = bias
            for _ in range(count - 1):
                bits = bits & word() if kind == "and" else bits | word()
        value |= bits << (512 * chunk)
    return value


class Design:
    # A netlist cut at its leaves: ports, register outputs (by source
    # name) and the outputs of macros, latches and clock gates. Leaves
    # carry the same random words in every design, and each net gets a
    # signature. Endpoints are the inputs of registers, macros, latches
    # and clock gates, and the output ports.
    def __init__(self, label, netlist, library, registers, constants):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.register_of = {instance: entry for instance, entry in registers.items()
                            if instance in netlist.instances}
        self.kinds = {name: self.kind(name) for name in netlist.instances}
        self.order = self.topological()
        self.signatures = {}
        self.simulate()
        self.find_endpoints()
        self.leaf_nets = {}
        for net, driver in netlist.driver.items():
            if driver[0] == "port" or self.kinds[driver[0]] != "logic":
                self.leaf_nets.setdefault(self.leaf_key(net), net)

    def kind(self, instance):
        cell = self.library[self.netlist.instances[instance][0]]
        if instance in self.register_of:
            return "register"
        if cell.clock_gate:
            return "clock_gate"
        if cell.sequential:
            return "sequential"
        if not cell.functions:
            return "macro"
        return "logic"

    def is_leaf(self, net):
        driver = self.netlist.driver.get(net)
        return driver is None or driver[0] == "port" or self.kinds[driver[0]] != "logic"

    def leaf_key(self, net):
        if net.startswith("<const"):
            return net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        if self.kinds[instance] == "register":
            return f"reg:{self.register_of[instance][0]}"
        return f"out:{instance}/{pin}"

    def inverted_leaf(self, net):
        driver = self.netlist.driver.get(net)
        return bool(driver and driver[0] != "port" and self.kinds[driver[0]] == "register"
                    and self.register_of[driver[0]][2])

    def constant_of(self, key):
        if key in self.constants:
            return self.constants[key]
        if key in ("<const0>", "<const1>"):
            return int(key == "<const1>")
        return None

    def topological(self):
        order = []
        state = {}
        for name in self.netlist.instances:
            if self.kinds[name] != "logic" or name in state:
                continue
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    raise EcoError(f"{self.label}: combinational loop through {current}")
                state[current] = 1
                stack.append((current, True))
                master, pins = self.netlist.instances[current]
                for pin in self.library[master].inputs():
                    driver = self.netlist.driver.get(pins.get(pin))
                    if driver and driver[0] != "port" and self.kinds[driver[0]] == "logic" \
                            and state.get(driver[0]) != 2:
                        if state.get(driver[0]) == 1:
                            raise EcoError(f"{self.label}: combinational loop through {driver[0]}")
                        stack.append((driver[0], False))
        return order

    def signature(self, net):
        if net not in self.signatures:
            key = self.leaf_key(net)
            constant = self.constant_of(key)
            value = (MASK if constant else 0) if constant is not None else leaf_value(key)
            if self.inverted_leaf(net):
                value ^= MASK
            self.signatures[net] = value
        return self.signatures[net]

    def simulate(self):
        for name in self.order:
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            values = {pin: self.signature(pins[pin]) if pin in pins else 0 for pin in cell.inputs()}
            for pin, tree in cell.functions.items():
                if pins.get(pin) is not None:
                    self.signatures[pins[pin]] = evaluate(tree, values)

    def find_endpoints(self):
        self.endpoints = {}
        self.endpoint_pins = {}
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kinds[name]
            if kind == "logic":
                continue
            cell = self.library[master]
            owner = f"reg:{self.register_of[name][0]}" if kind == "register" else f"{kind}:{name}"
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) == "input":
                    self.endpoints[f"{owner}/{pin}"] = net
                    self.endpoint_pins[f"{owner}/{pin}"] = (name, pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                self.endpoints[f"port:{port}"] = self.netlist.port_net[port]
                self.endpoint_pins[f"port:{port}"] = ("port", port)

    def clock_pin(self, key):
        instance, pin = self.endpoint_pins[key]
        return instance != "port" and pin in ("CLK", "clk")

    def clock_source(self, net):
        # port or clock gate that a clock net comes from through buffers
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                return f"undriven:{net}"
            if driver[0] == "port":
                return f"port:{driver[1]}"
            instance = driver[0]
            if self.kinds[instance] == "clock_gate":
                return f"gate:{instance}"
            cell = self.library[self.netlist.instances[instance][0]]
            if self.kinds[instance] == "logic" and len(cell.inputs()) == 1:
                net = self.netlist.instances[instance][1][cell.inputs()[0]]
                continue
            return f"other:{instance}"


# ===============================================================
# Proofs
# ===============================================================

# Combinational equivalence of named nets of two designs, by ABC on BLIF
# files whose inputs are the shared leaves
class Checker:
    def __init__(self, command, folder, conflicts):
        self.command = command
        self.folder = folder
        self.conflicts = conflicts
        self.runs = 0

    def write(self, path, design, outputs, leaves):
        lines = [".model check", ".inputs " + " ".join(f"i{leaves[key]}" for key in sorted(leaves, key=leaves.get)),
                 ".outputs " + " ".join(name for name, _, _ in outputs)]
        names = {}
        counter = [0]

        def temporary():
            counter[0] += 1
            return f"t{counter[0]}"

        def emit(tree, pins):
            kind = tree[0]
            if kind == "var":
                return net_name(pins[tree[1]]) if tree[1] in pins else constant(0)
            if kind == "const":
                return constant(tree[1])
            name = temporary()
            if kind == "not":
                lines.append(f".names {emit(tree[1], pins)} {name}\n0 1")
                return name
            left = emit(tree[1], pins)
            right = emit(tree[2], pins)
            rows = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            lines.append(f".names {left} {right} {name}\n{rows}")
            return name

        def constant(value):
            name = temporary()
            lines.append(f".names {name}" + ("\n1" if value else ""))
            return name

        def net_name(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in names:
                    stack.pop()
                    continue
                if design.is_leaf(current):
                    key = design.leaf_key(current)
                    value = design.constant_of(key)
                    if value is not None:
                        names[current] = constant(value ^ int(design.inverted_leaf(current)))
                    else:
                        names[current] = temporary()
                        row = "0 1" if design.inverted_leaf(current) else "1 1"
                        lines.append(f".names i{leaves[key]} {names[current]}\n{row}")
                    stack.pop()
                    continue
                instance, pin = design.netlist.driver[current]
                master, pins = design.netlist.instances[instance]
                cell = design.library[master]
                waiting = [pins[name] for name in cell.inputs() if name in pins and pins[name] not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                names[current] = emit(cell.functions[pin], {name: pins[name] for name in cell.inputs() if name in pins})
                stack.pop()
            return names[net]

        for name, net, inverted in outputs:
            source = net_name(net)
            lines.append(f".names {source} {name}\n{'0 1' if inverted else '1 1'}")
        lines.append(".end")
        with open(path, "w") as blif:
            blif.write("\n".join(lines) + "\n")

    def leaves_of(self, design, nets):
        found = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if design.is_leaf(net):
                key = design.leaf_key(net)
                if design.constant_of(key) is None:
                    found.add(key)
                continue
            instance, _ = design.netlist.driver[net]
            master, pins = design.netlist.instances[instance]
            stack.extend(pins[name] for name in design.library[master].inputs() if name in pins)
        return found

    # pairs: {name: (net of first, net of second, second inverted)}. ABC
    # builds a miter with an output for each pair and sweeps it; a pair
    # whose output is not swept to constant 0 differs, or was too hard to
    # prove, and is returned.
    def differing(self, first, second, pairs):
        if not pairs:
            return set()
        leaves = self.leaves_of(first, [entry[0] for entry in pairs.values()]) | \
            self.leaves_of(second, [entry[1] for entry in pairs.values()])
        index = {key: number for number, key in enumerate(sorted(leaves))}
        order = sorted(pairs)
        outputs = {name: f"o{number:07d}" for number, name in enumerate(order)}
        first_path = os.path.join(self.folder, f"{first.label}.blif")
        second_path = os.path.join(self.folder, f"{second.label}.blif")
        miter_path = os.path.join(self.folder, "miter.blif")
        self.write(first_path, first, [(outputs[name], pairs[name][0], False) for name in order], index)
        self.write(second_path, second, [(outputs[name], pairs[name][1], pairs[name][2]) for name in order], index)
        self.runs += 1
        if os.path.exists(miter_path):
            os.remove(miter_path)
        script = f"miter -m -c {first_path} {second_path}; fraig -C {self.conflicts}; strash; write_blif {miter_path}"
        result = subprocess.run(self.command + ["-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(miter_path):
            raise EcoError(f"the equivalence check failed:\n{(result.stdout + result.stderr)[-2000:]}")
        with open(miter_path) as miter:
            text = miter.read()
        names = re.search(r"\.outputs(.*?)\n(?=\.)", text, re.S).group(1).replace("\\\n", " ").split()
        if len(names) != len(order):
            raise EcoError(f"the miter has {len(names)} outputs for {len(order)} pairs")
        zero = set(re.findall(r"^\.names (\S+)\n 0$", text, re.M))
        return {name for name, output in zip(order, names) if output not in zero}


# ===============================================================
# Patch
# ===============================================================

# The layout tool's netlist update gives the layout's netlist the new
# netlist's logic, but it also drops the scan chains and the buffers of
# repair that the new netlist lacks. The patch keeps from it only what
# changes a function: its new cells, and the pins that it moved to a net
# of another function. Everything else of the layout stays.
class Patch:
    def __init__(self, arguments):
        self.arguments = arguments
        self.library = read_liberty(arguments.liberty)
        self.constants = {f"port:{name}": int(value) for name, value in (item.split("=") for item in arguments.hold)}
        self.base_registers = read_registers(arguments.base_registers)
        self.new_registers = read_registers(arguments.new_registers)
        registers = dict(self.base_registers)
        registers.update(self.new_registers)
        self.registers = registers
        self.new = Design("new", Netlist(arguments.new, self.library), self.library, self.new_registers,
                          self.constants)
        self.layout = Design("layout", Netlist(arguments.layout, self.library), self.library,
                             self.base_registers, self.constants)
        self.updated = Design("updated", Netlist(arguments.updated, self.library), self.library, registers,
                              self.constants)
        for design in (self.new, self.layout, self.updated):
            print(f"eco_patch: {design.label}: {len(design.netlist.instances)} cells, "
                  f"{len(design.register_of)} registers, {len(design.endpoints)} endpoints", flush=True)
        self.checker = Checker(arguments.abc.split(), tempfile.mkdtemp(prefix="eco_patch_"), arguments.conflicts)
        self.rename = {}
        self.recycled = {}
        self.registers_changed()
        self.cells_added()
        self.pins_moved()
        self.reduce()
        self.share_ties()
        # Pins moved on cells that the patch leaves dead are dropped, which
        # can leave more new cells unused, until nothing changes.
        while True:
            self.prune()
            self.sweep()
            kept = [move for move in self.moves if move[0][0] not in self.dead]
            if len(kept) == len(self.moves):
                break
            print(f"eco_patch: {len(self.moves) - len(kept)} moved pins are on dead cells and dropped")
            self.moves = kept
        self.recycle()
        self.verify()

    # ----- registers --------------------------------------------

    def registers_changed(self):
        base = {source for source, _, _ in self.layout.register_of.values()}
        new = {source for source, _, _ in self.new.register_of.values()}
        self.added_registers = sorted(new - base)
        self.removed_registers = sorted(base - new)
        print(f"eco_patch: {len(self.added_registers)} registers added, {len(self.removed_registers)} removed")

    # ----- new cells --------------------------------------------

    # Cells of the update that the layout lacks, with their nets in the
    # layout's terms
    def cells_added(self):
        layout = self.layout.netlist
        updated = self.updated.netlist
        self.new_cells = {}
        self.new_flops = {}
        self.replaced = {}
        for name, (master, pins) in updated.instances.items():
            if name in layout.instances:
                # Both syntheses name cells by number, so the update can put
                # a cell of another function under a layout cell's name. It
                # is a new cell, named apart.
                old = self.library[layout.instances[name][0]]
                cell = self.library[master]
                if self.updated.kinds[name] != "logic" or \
                        {pin: str(tree) for pin, tree in old.functions.items()} == \
                        {pin: str(tree) for pin, tree in cell.functions.items()}:
                    continue
                self.replaced[name] = f"eco_{name}"
                self.new_cells[self.replaced[name]] = (master, pins)
                continue
            if self.updated.kinds[name] == "register":
                source = self.updated.register_of[name][0]
                if source not in self.added_registers:
                    raise EcoError(f"the update rebuilt register {source} as {name}")
                clock_pin = next(pin for pin in pins if pin in ("CLK", "clk"))
                clock = self.updated.clock_source(pins[clock_pin])
                if not clock.startswith(("port:", "gate:")):
                    raise EcoError(f"new register {source} is clocked from {clock}")
                self.new_flops[name] = (master, clock, pins)
            elif self.updated.kinds[name] == "logic":
                self.new_cells[name] = (master, pins)
            else:
                raise EcoError(f"the update adds {name} ({master}), which the patch cannot place")
        for source in self.added_registers:
            instance = self.new.netlist.instances and next(
                name for name, entry in self.new.register_of.items() if entry[0] == source)
            if instance not in self.new_flops:
                raise EcoError(f"the update lacks the new register {source}")
        print(f"eco_patch: {len(self.new_cells)} cells and {len(self.new_flops)} registers added by the update, "
              f"{len(self.replaced)} of them under the name of a layout cell of another function")

    def layout_net(self, net):
        # the layout's net for a net of the update: the net at the same
        # driver pin, or a net of its own for a new driver
        driver = self.updated.netlist.driver.get(net)
        if net.startswith("<const"):
            raise EcoError(f"the update ties a pin to {net}")
        if driver is None:
            raise EcoError(f"net {net} of the update has no driver")
        instance, pin = driver
        if instance == "port":
            return self.layout.netlist.port_net[pin]
        if instance in self.new_cells or instance in self.new_flops or instance in self.replaced:
            return net if net not in self.layout.netlist.driver and net not in self.layout.netlist.loads \
                else f"eco_{net}"
        found = self.layout.netlist.instances.get(instance)
        if found is None or found[1].get(pin) is None:
            raise EcoError(f"net {net} of the update is driven by {instance}/{pin}, which the layout lacks")
        return found[1][pin]

    # ----- moved pins -------------------------------------------

    # A pin of a layout cell whose net the update gave another driver is
    # moved too, unless the two nets carry one function: the update also
    # takes out buffers, and such moves are left alone. Candidates with
    # equal signatures are proved equal before they are left. Net names
    # tell nothing, since the update may drive a kept name anew.
    def pins_moved(self):
        layout = self.layout.netlist
        updated = self.updated.netlist
        moves = []
        for name, (master, pins) in layout.instances.items():
            if name not in updated.instances or name in self.replaced:
                continue
            cell = self.library[master]
            kind = self.layout.kinds[name]
            updated_pins = updated.instances[name][1]
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) != "input":
                    continue
                if kind == "register" and pin in ("SI", "SE", "CLK"):
                    continue
                if pin in ("CLK", "clk") or net in self.trees_of_layout():
                    continue
                target = updated_pins.get(pin)
                if target is None:
                    # the update leaves the pins of cells that it took out of use open
                    continue
                driver = updated.driver.get(target)
                if driver != layout.driver.get(net) or driver[0] in self.replaced:
                    moves.append(((name, pin), net, target))
        for port, direction in layout.ports.items():
            net = layout.port_net[port]
            target = updated.port_net[port]
            if self.kept_port(port):
                continue
            driver = updated.driver.get(target)
            if direction == "output" and (driver != layout.driver.get(net) or driver[0] in self.replaced):
                moves.append((("port", port), net, target))

        # a move to a net that the layout does not know is real; others
        # are real where the functions differ
        self.moves = []
        suspects = {}
        for index, (where, old, target) in enumerate(moves):
            driver = updated.driver.get(target)
            if driver and (driver[0] in self.new_cells or driver[0] in self.new_flops or driver[0] in self.replaced):
                self.moves.append((where, self.layout_net(target)))
            elif self.layout.signature(old) != self.updated.signature(target):
                self.moves.append((where, self.layout_net(target)))
            else:
                suspects[f"move{index}"] = (target, old, False, where)
        differ = self.checker.differing(self.updated, self.layout,
                                        {name: entry[:3] for name, entry in suspects.items()})
        for name in sorted(differ):
            target, _, _, where = suspects[name]
            self.moves.append((where, self.layout_net(target)))
        print(f"eco_patch: {len(moves)} pins moved by the update, {len(self.moves)} to a net of another function "
              f"({len(differ)} found by the check alone)", flush=True)

    # The update copies logic that the layout already has. A new cell's
    # output that equals a layout net, proved by the check, takes that
    # net. Nets behind moved pins change their function and are not
    # taken.
    def reduce(self):
        layout = self.layout.netlist
        changing = set()
        frontier = []
        for (instance, pin), _ in self.moves:
            if instance != "port":
                master, pins = layout.instances[instance]
                frontier.extend(pins[name] for name in self.library[master].outputs() if name in pins)
        while frontier:
            net = frontier.pop()
            if net in changing:
                continue
            changing.add(net)
            for instance, pin in layout.loads.get(net, []):
                if self.layout.kinds[instance] == "logic":
                    master, pins = layout.instances[instance]
                    frontier.extend(pins[name] for name in self.library[master].outputs() if name in pins)
        by_signature = {}
        for net in layout.driver:
            if net in changing or net in self.trees_of_layout() or net.startswith("<const"):
                continue
            if not self.layout.is_leaf(net) or self.layout.leaf_key(net).startswith(("reg:", "port:", "out:")):
                by_signature.setdefault(self.layout.signature(net), net)
        pairs = {}
        for name, (master, pins) in self.new_cells.items():
            for pin in self.library[master].outputs():
                net = pins.get(pin)
                if net is None:
                    continue
                found = by_signature.get(self.updated.signature(net))
                if found is not None:
                    pairs[f"{name}/{pin}"] = (net, found, False)
        differ = self.checker.differing(self.updated, self.layout, pairs)
        for key, (net, found, _) in pairs.items():
            if key not in differ:
                self.rename[self.layout_net(net)] = found
        print(f"eco_patch: {len(pairs) - len(differ)} outputs of new cells equal layout nets "
              f"({len(differ)} candidates refused by the check)", flush=True)

    def final(self, net):
        # a layout net name after ties are shared and dead cells reused
        return self.rename.get(net, net)

    def net_of(self, net):
        return self.final(self.layout_net(net))

    # The update gives each constant input a tie cell of its own. All of
    # them share one tie of each value, the layout's where it has one.
    def share_ties(self):
        ties = {}
        for name, (master, pins) in self.layout.netlist.instances.items():
            cell = self.library[master]
            if self.layout.kinds[name] == "logic" and not cell.inputs() and len(cell.outputs()) == 1:
                tree = cell.functions[cell.outputs()[0]]
                net = pins.get(cell.outputs()[0])
                if tree[0] == "const" and net is not None and net not in self.trees_of_layout():
                    ties.setdefault(tree[1], net)
        shared = 0
        for name, (master, pins) in sorted(self.new_cells.items()):
            cell = self.library[master]
            if cell.inputs() or len(cell.outputs()) != 1 or cell.functions[cell.outputs()[0]][0] != "const":
                continue
            value = cell.functions[cell.outputs()[0]][1]
            net = self.layout_net(pins[cell.outputs()[0]])
            if value in ties:
                self.rename[net] = ties[value]
                shared += 1
            else:
                ties[value] = net
        print(f"eco_patch: {shared} new ties share another tie")

    # New cells that drive only what the patch leaves out, such as the
    # ties of the RTL's scan outputs or ties that share another, go.
    def prune(self):
        driver_of = {}
        for name, (master, pins) in self.new_cells.items():
            for pin, net in pins.items():
                if self.library[master].directions.get(pin) == "output" and \
                        self.final(self.layout_net(net)) == self.layout_net(net):
                    driver_of[self.layout_net(net)] = name
        needed = set()
        frontier = [self.final(net) for _, net in self.moves]
        for master, clock, pins in self.new_flops.values():
            frontier.extend(self.net_of(net) for pin, net in pins.items()
                            if self.library[master].directions.get(pin) == "input" and pin not in ("CLK", "clk"))
        while frontier:
            net = frontier.pop()
            name = driver_of.get(net)
            if name is None or name in needed:
                continue
            needed.add(name)
            master, pins = self.new_cells[name]
            frontier.extend(self.net_of(net) for pin, net in pins.items()
                            if self.library[master].directions.get(pin) == "input")
        unused = sorted(set(self.new_cells) - needed)
        for name in unused:
            del self.new_cells[name]
        print(f"eco_patch: {len(unused)} cells of the update drive nothing that the patch keeps")

    def kept_port(self, port):
        # ports that the layout adds, such as the scan outputs, keep their nets
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in self.arguments.keep_port)

    def trees_of_layout(self):
        if not hasattr(self, "trees"):
            netlist = self.layout.netlist
            nets = set()
            frontier = [netlist.port_net.get(port) for port in self.arguments.tree_port]
            while frontier:
                net = frontier.pop()
                if net is None or net in nets:
                    continue
                nets.add(net)
                for instance, pin in netlist.loads.get(net, []):
                    kind = self.layout.kinds[instance]
                    master, pins = netlist.instances[instance]
                    cell = self.library[master]
                    if (kind == "clock_gate" and pin == "CLK") or (kind == "logic" and len(cell.inputs()) == 1):
                        frontier.extend(pins[output] for output in cell.outputs() if output in pins)
            self.trees = nets
        return self.trees

    # ----- dead logic -------------------------------------------

    # Layout cells whose every load moved away or is dead. The clock and
    # scan enable trees and the registers stay.
    def sweep(self):
        layout = self.layout
        netlist = layout.netlist
        moved = {where for where, _ in self.moves}
        self.removed_flops = [name for name, (source, _, _) in layout.register_of.items()
                              if source in self.removed_registers]
        for name in self.removed_flops:
            for pin in netlist.instances[name][1]:
                moved.add((name, pin))
        moved_ports = {pin for instance, pin in moved if instance == "port"}
        used = set()
        for master, pins in list(self.new_cells.values()) + [(entry[0], entry[2]) for entry in self.new_flops.values()]:
            for pin, net in pins.items():
                if self.library[master].directions.get(pin.split("[")[0]) == "input":
                    used.add(self.net_of(net))
        used.update(self.final(net) for _, net in self.moves)

        dead = set()
        candidates = set()
        for instance, pin in moved:
            net = netlist.port_net[pin] if instance == "port" else netlist.instances[instance][1].get(pin)
            driver = netlist.driver.get(net) if net else None
            if driver and driver[0] != "port":
                candidates.add(driver[0])
        while candidates:
            instance = candidates.pop()
            if instance in dead or layout.kinds[instance] != "logic":
                continue
            master, pins = netlist.instances[instance]
            cell = self.library[master]
            outputs = [pins[pin] for pin in cell.outputs() if pin in pins]
            alive = any(net in used or net in self.trees_of_layout() or
                        set(netlist.port_loads.get(net, [])) - moved_ports for net in outputs)
            if not alive:
                alive = any(load not in moved and load[0] not in dead
                            for net in outputs for load in netlist.loads.get(net, []))
            if alive:
                continue
            dead.add(instance)
            for pin in cell.inputs():
                driver = netlist.driver.get(pins.get(pin))
                if driver and driver[0] != "port":
                    candidates.add(driver[0])
        self.dead = dead
        print(f"eco_patch: {len(dead)} layout cells left dead")

    # ----- dead cells reused -----------------------------------

    # A new cell takes the place of a dead layout cell of the same master,
    # which keeps its name and place and gets the new cell's nets. Dead
    # cells that share input nets with the new cell come first.
    def recycle(self):
        netlist = self.layout.netlist
        by_master = defaultdict(list)
        for name in sorted(self.dead):
            by_master[netlist.instances[name][0]].append(name)
        taken = set()
        for name, (master, pins) in sorted(self.new_cells.items()):
            cell = self.library[master]
            best = None
            best_score = -1
            for candidate in by_master.get(master, []):
                old_pins = netlist.instances[candidate][1]
                if candidate in taken or any(old_pins.get(pin) is None for pin in cell.outputs() if pin in pins):
                    continue
                score = sum(1 for pin in cell.inputs() if pin in pins and old_pins.get(pin) == self.net_of(pins[pin]))
                if score > best_score:
                    best, best_score = candidate, score
            if best is None:
                continue
            taken.add(best)
            self.recycled[name] = best
            for pin in cell.outputs():
                if pin in pins:
                    self.rename[self.layout_net(pins[pin])] = netlist.instances[best][1][pin]
        self.dead -= taken
        print(f"eco_patch: {len(self.recycled)} of {len(self.new_cells)} new cells reuse dead layout cells, "
              f"{len(self.dead)} cells left dead")

    # ----- patched layout ---------------------------------------

    def patched(self):
        netlist = self.layout.netlist
        instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
        for name in self.dead | set(self.removed_flops):
            del instances[name]
        for name, (master, pins) in self.new_cells.items():
            target = self.recycled.get(name, name)
            instances[target] = (master, {pin: self.net_of(net) for pin, net in pins.items()})
        for name, (master, clock, pins) in self.new_flops.items():
            instances[name] = (master, {pin: self.net_of(net) for pin, net in pins.items()
                                        if pin not in ("CLK", "clk")})
        moved_ports = {}
        for (instance, pin), net in self.moves:
            if instance == "port":
                moved_ports[pin] = self.final(net)
            else:
                instances[instance][1][pin] = self.final(net)
        design = Design("patched", Netlist(self.arguments.layout, self.library, netlist.ports, instances),
                        self.library, self.registers, self.constants)
        for port, net in moved_ports.items():
            design.endpoints[f"port:{port}"] = net
        return design

    def verify(self):
        design = self.patched()
        pairs = {}
        for key, net in self.new.endpoints.items():
            if self.new.clock_pin(key) or key.startswith("port:") and self.kept_port(key[5:]):
                continue
            if key not in design.endpoints:
                raise EcoError(f"endpoint {key} of the new netlist is not in the patched layout")
            pairs[key] = (net, design.endpoints[key], False)
        wrong = self.checker.differing(self.new, design, pairs)
        if wrong:
            raise EcoError(f"{len(wrong)} endpoints of the patched layout differ from the new netlist, "
                           f"first {sorted(wrong)[:5]}")
        print(f"eco_patch: the patched layout equals the new netlist at all {len(pairs)} endpoints", flush=True)

    # ----- output -----------------------------------------------

    def write(self, path):
        netlist = self.layout.netlist
        lines = []
        nets = set()
        for name, (master, pins) in list(self.new_cells.items()) + \
                [(name, (entry[0], entry[2])) for name, entry in self.new_flops.items()]:
            if name in self.recycled:
                continue
            for pin, net in pins.items():
                if self.library[master].directions.get(pin) == "output":
                    nets.add(self.net_of(net))
        for net in sorted(nets):
            lines.append(["net", net])
        for name, (master, pins) in sorted(self.new_cells.items()):
            if name in self.recycled:
                lines.append(["reuse", self.recycled[name], master])
            else:
                lines.append(["cell", name, master])
        for name, (master, pins) in sorted(self.new_cells.items()):
            target = self.recycled.get(name, name)
            old_pins = netlist.instances[target][1] if target in netlist.instances else {}
            for pin, net in sorted(pins.items()):
                if old_pins.get(pin) != self.net_of(net):
                    lines.append(["connect", target, pin, self.net_of(net)])
        for name, (master, clock, pins) in sorted(self.new_flops.items()):
            output_pin = self.new_registers[name][1]
            lines.append(["flop", name, master, clock, self.net_of(pins[output_pin])])
            for pin, net in sorted(pins.items()):
                if pin not in ("CLK", "clk", output_pin):
                    lines.append(["connect", name, pin, self.net_of(net)])
        for (instance, pin), net in sorted(self.moves):
            if instance == "port":
                lines.append(["port", pin, self.final(net)])
            else:
                lines.append(["connect", instance, pin, self.final(net)])
        for name in self.removed_flops:
            lines.append(["remove", name])
        for name in sorted(self.dead):
            lines.append(["dead", name])
        with open(path, "w") as patch:
            patch.write(f"# scripts/eco_patch.py: {self.arguments.layout} to {self.arguments.new}\n")
            for line in lines:
                patch.write("\t".join(line) + "\n")

    def summary(self, path):
        added = len(self.new_cells) - len(self.recycled) + len(self.new_flops)
        rows = [
            ("registers added", len(self.added_registers)),
            ("registers removed", len(self.removed_registers)),
            ("cells of new logic", len(self.new_cells)),
            ("dead cells reused", len(self.recycled)),
            ("cells added", added),
            ("pins moved", len(self.moves)),
            ("cells left dead", len(self.dead)),
            ("runs of the check", self.checker.runs),
        ]
        with open(path, "w") as report:
            report.write("Functional patch of the layout\n\n")
            for label, value in rows:
                report.write(f"{label:24s} {value:8d}\n")
            report.write("\nCells of new logic\n")
            for name, (master, _) in sorted(self.new_cells.items()):
                reuse = f"in {self.recycled[name]}" if name in self.recycled else "added"
                report.write(f"  {name:40s} {master:24s} {reuse}\n")
            for name, (master, clock, _) in sorted(self.new_flops.items()):
                report.write(f"  {name:40s} {master:24s} added, on {clock}\n")
            report.write("\nPins moved\n")
            for (instance, pin), net in sorted(self.moves):
                report.write(f"  {instance}/{pin} to {self.final(net)}\n")
            report.write("\nRegisters removed\n")
            for source in self.removed_registers:
                report.write(f"  {source}\n")


# ===============================================================
# Check of a finished layout
# ===============================================================

# The netlist of the changed layout against the new netlist, at every
# endpoint of the new netlist
def check(arguments):
    library = read_liberty(arguments.liberty)
    constants = {f"port:{name}": int(value) for name, value in (item.split("=") for item in arguments.hold)}
    registers = read_registers(arguments.base_registers)
    registers.update(read_registers(arguments.new_registers))
    new = Design("new", Netlist(arguments.new, library), library, read_registers(arguments.new_registers), constants)
    layout = Design("layout", Netlist(arguments.check, library), library, registers, constants)
    checker = Checker(arguments.abc.split(), tempfile.mkdtemp(prefix="eco_check_"), arguments.conflicts)
    pairs = {}
    missing = []
    for key, net in new.endpoints.items():
        if new.clock_pin(key) or key.startswith("port:") and \
                any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in arguments.keep_port):
            continue
        if key not in layout.endpoints:
            missing.append(key)
            continue
        pairs[key] = (net, layout.endpoints[key], False)
    wrong = sorted(checker.differing(new, layout, pairs))
    with open(arguments.report, "w") as report:
        report.write(f"{arguments.check} against {arguments.new}\n\n")
        report.write(f"endpoints compared  {len(pairs):8d}\n")
        report.write(f"endpoints missing   {len(missing):8d}\n")
        report.write(f"endpoints differing {len(wrong):8d}\n")
        for key in missing[:20]:
            report.write(f"  missing   {key}\n")
        for key in wrong[:20]:
            report.write(f"  differing {key}\n")
    if missing or wrong:
        raise EcoError(f"{len(missing)} endpoints missing and {len(wrong)} differing, see {arguments.report}")
    print(f"eco_patch: {arguments.check} equals {arguments.new} at all {len(pairs)} endpoints")


def main():
    parser = argparse.ArgumentParser(description="Write the patch that makes a routed layout's netlist compute "
                                                 "a resynthesized netlist, or check a changed layout's netlist.")
    parser.add_argument("--base-registers", required=True, help="register record of the base synthesis")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True, help="register record of that synthesis")
    parser.add_argument("--layout", help="netlist written from the base layout")
    parser.add_argument("--updated", help="that netlist after the layout tool's update to the new netlist")
    parser.add_argument("--check", help="netlist of a changed layout to check, in place of writing a patch")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of cells and macros")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every design")
    parser.add_argument("--tree-port", action="append", default=[], help="port whose buffer tree stays whole")
    parser.add_argument("--keep-port", action="append", default=[],
                        help="pattern of ports that the layout adds, which keep their nets and are not compared")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which checks equivalence")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflicts that ABC spends on one pair")
    parser.add_argument("--patch", help="patch to write")
    parser.add_argument("--report", required=True, help="summary to write")
    arguments = parser.parse_args()
    try:
        if arguments.check:
            check(arguments)
            return
        for option in ("layout", "updated", "patch"):
            if getattr(arguments, option) is None:
                parser.error(f"--{option} is required to write a patch")
        patch = Patch(arguments)
        patch.write(arguments.patch)
        patch.summary(arguments.report)
    except EcoError as error:
        sys.exit(f"eco_patch: {error}")


if __name__ == "__main__":
    main()
