#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_patch.py  Proof of a functional ECO patch of the layout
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
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.resolve(port)] = ("port", port)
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

# A patch is the layout stage's list of steps, a tab-separated line each:
# net NAME, cell NAME MASTER, connect CELL PIN NET, flop NAME MASTER CLOCK
# OUTPUT, remove CELL and dead CELL. Lines that start with # are comments.
def read_patch(path):
    steps = []
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split("\t")
            if words[0] not in STEP_WORDS or len(words) != STEP_WORDS[words[0]]:
                raise EcoError(f"{path}:{number}: unreadable step '{line}'")
            steps.append(words)
    return steps


STEP_WORDS = {"net": 2, "cell": 3, "connect": 4, "flop": 5, "remove": 2, "dead": 2}


# The layout's netlist after the patch, as the layout stage builds it
# before the sweep. A new register is its plain twin here: its clock and
# scan pins are joined by the layout stage and are not compared.
def apply_patch(layout, steps, library):
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
    nets = set()
    added = set()
    bereft = set()
    for step in steps:
        kind = step[0]
        if kind == "net":
            if step[1] in layout.driver or step[1] in layout.loads or step[1] in nets:
                raise EcoError(f"net {step[1]} of the patch exists")
            nets.add(step[1])
        elif kind in ("cell", "flop"):
            name, master = step[1], step[2]
            if name in instances:
                raise EcoError(f"cell {name} of the patch exists")
            if master not in library:
                raise EcoError(f"no Liberty view of {master}")
            instances[name] = (master, {"QN": step[4]} if kind == "flop" else {})
            added.add(name)
        elif kind == "connect":
            name, pin, net = step[1:]
            if name not in instances:
                raise EcoError(f"the patch connects {name}, which is not in the layout")
            if net not in nets and net not in layout.driver:
                raise EcoError(f"the patch names net {net}, which the layout lacks")
            old = instances[name][1].get(pin)
            if old is not None and old != net and \
                    library[instances[name][0]].directions.get(pin) == "input":
                bereft.add(old)
            instances[name][1][pin] = net
        elif kind == "remove":
            for pin, net in instances.pop(step[1])[1].items():
                bereft.add(net)
    return instances, added, bereft


# Logic left without loads, back through its inputs from the nets that
# lost a load, as the layout stage sweeps it
def sweep(instances, added, bereft, library, ports):
    loads = defaultdict(set)
    driver = {}
    for name, (master, pins) in instances.items():
        cell = library[master]
        for pin, net in pins.items():
            if cell.directions.get(pin) == "input":
                loads[net].add(name)
            elif cell.directions.get(pin) == "output":
                driver[net] = name
    swept = set()
    queue = list(bereft)
    while queue:
        net = queue.pop()
        if loads[net] or net in ports or net not in driver:
            continue
        name = driver[net]
        master, pins = instances[name]
        cell = library[master]
        if name in added or name in swept or cell.sequential or not cell.functions:
            continue
        if any(loads[pins[pin]] or pins[pin] in ports for pin in cell.outputs() if pin in pins):
            continue
        swept.add(name)
        for pin in cell.inputs():
            if pin in pins:
                loads[pins[pin]].discard(name)
                queue.append(pins[pin])
    return swept


def prove_patch(arguments):
    library = read_liberty(arguments.liberty)
    constants = {f"port:{name}": int(value) for name, value in (item.split("=") for item in arguments.hold)}
    registers = read_registers(arguments.base_registers)
    registers.update(read_registers(arguments.new_registers))
    new = Design("new", Netlist(arguments.new, library), library, read_registers(arguments.new_registers), constants)
    layout = Netlist(arguments.layout, library)
    steps = read_patch(arguments.patch)
    instances, added, bereft = apply_patch(layout, steps, library)
    ports = {layout.port_net[port] for port in layout.ports}
    swept = sweep(instances, added, bereft, library, ports)
    predicted = {step[1] for step in steps if step[0] == "dead"}
    if swept != predicted:
        raise EcoError(f"the patch leaves {len(swept)} cells without loads and names {len(predicted)} as dead: "
                       f"unnamed {sorted(swept - predicted)[:5]}, named but kept {sorted(predicted - swept)[:5]}")
    for name in swept:
        del instances[name]
    patched = Design("patched", Netlist(arguments.layout, library, layout.ports, instances), library, registers,
                     constants)
    compare(arguments, new, patched, f"{arguments.layout} with {arguments.patch}")
    kinds = defaultdict(int)
    for name in added:
        kinds[instances[name][0]] += 1
    with open(arguments.report, "a") as report:
        report.write(f"\ncells added         {len(added):8d}\n")
        report.write(f"cells swept         {len(swept):8d}\n")
        for master, count in sorted(kinds.items()):
            report.write(f"  {master:28s} {count:4d}\n")


# ===============================================================
# Check of a finished layout
# ===============================================================

# The netlist of the changed layout against the new netlist, at every
# endpoint of the new netlist
def compare(arguments, new, layout, label):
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
        report.write(f"{label} against {arguments.new}\n\n")
        report.write(f"endpoints compared  {len(pairs):8d}\n")
        report.write(f"endpoints missing   {len(missing):8d}\n")
        report.write(f"endpoints differing {len(wrong):8d}\n")
        for key in missing[:20]:
            report.write(f"  missing   {key}\n")
        for key in wrong[:20]:
            report.write(f"  differing {key}\n")
    if missing or wrong:
        raise EcoError(f"{len(missing)} endpoints missing and {len(wrong)} differing, see {arguments.report}")
    print(f"eco_patch: {label} equals {arguments.new} at all {len(pairs)} endpoints")


def check(arguments):
    library = read_liberty(arguments.liberty)
    constants = {f"port:{name}": int(value) for name, value in (item.split("=") for item in arguments.hold)}
    registers = read_registers(arguments.base_registers)
    registers.update(read_registers(arguments.new_registers))
    new = Design("new", Netlist(arguments.new, library), library, read_registers(arguments.new_registers), constants)
    layout = Design("layout", Netlist(arguments.check, library), library, registers, constants)
    compare(arguments, new, layout, arguments.check)


def main():
    parser = argparse.ArgumentParser(description="Prove a layout patch, or a changed layout's netlist, equal to "
                                                 "the synthesized netlist of the changed RTL at every endpoint.")
    parser.add_argument("--base-registers", required=True, help="register record of the base synthesis")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True, help="register record of that synthesis")
    parser.add_argument("--layout", help="netlist written from the base layout, which the patch changes")
    parser.add_argument("--patch", help="patch of the layout stage to prove on that netlist")
    parser.add_argument("--check", help="netlist of a changed layout to check, in place of a patch")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of cells and macros")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every design")
    parser.add_argument("--keep-port", action="append", default=[],
                        help="pattern of ports that the layout adds, which keep their nets and are not compared")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which checks equivalence")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflicts that ABC spends on one pair")
    parser.add_argument("--report", required=True, help="summary to write")
    arguments = parser.parse_args()
    try:
        if arguments.check:
            check(arguments)
            return
        for option in ("layout", "patch"):
            if getattr(arguments, option) is None:
                parser.error(f"--{option} is required to prove a patch")
        prove_patch(arguments)
    except EcoError as error:
        sys.exit(f"eco_patch: {error}")


if __name__ == "__main__":
    main()
