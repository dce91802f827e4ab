#!/usr/bin/env python3
# Reset crossing check

import argparse
import os
import re
import sys
import time

X = 2
RESET_PINS = ("rst_smp_n", "rst_apb_n")
# Reset events: a label, the pins that assert and the pins held high
# Each pin alone asserts with the other high. The reset of both asserts both pins together from unknown values, which
# covers both orders as well: once the second pin falls, the first one's clears have settled or are still on their way,
# and the unknown values before the event prune no path that either order can take.
RESET_EVENTS = (
    ("rst_smp_n", ("rst_smp_n",), ("rst_apb_n",)),
    ("rst_apb_n", ("rst_apb_n",), ("rst_smp_n",)),
    ("both", ("rst_smp_n", "rst_apb_n"), ()),
)
FUNCTIONAL_INPUTS = {"test_mode": 0, "scan_en": 0}
CONST0, CONST1, CONSTX = 0, 1, 2

# Kept registers that may sample a cleared source, each with its reason
ALLOWANCES = {
    "reset synchronizer stage": (
        "A stage of a tic_reset_sync instance that samples the stage before it, or the reset pin, is the designed "
        "sampling point of the reset. Its metastability is resolved by the stages after it."),
    "data synchronizer first stage": (
        "The first stage of a tic_sync instance samples a signal from another clock domain by design. A change by "
        "an asynchronous clear is resolved by the second stage like any other change of that signal."),
}
EDGE_ALLOWANCE = "edge-asserted clear"
ALLOWANCES[EDGE_ALLOWANCE] = (
    "A register whose clear or preset comes, through logic, only from flip-flops on its own clock net and edge that "
    "the event neither clears nor sets, and whose data input the event fixes at once, asserts its clear at the next "
    "clock edge and never between edges. Here that flip-flop is the edge copy of a reset synchronizer's last stage "
    "(u_reset_smp/stage_edge), which samples the last stage and which rst_hold_n does not clear. Such a register may "
    "take a partly cleared value at that edge, but it is cleared just after it, so a register that samples it, an "
    "SRAM input flip-flop among them, takes only whole values. This rests on a timing premise that the netlist does "
    "not show: the clear of u_reset_smp's last stage by rst_hold_n reaches the copy's data input, over one wire, before "
    "the edge at which any clear through the last stages that rst_hold_n clears, the reset tree and a clear-to-output "
    "delay reaches such a register's data input. If the clock stops with no edge, nothing moves until the restart, "
    "whose first edge takes whole values.")
RETIME_ALLOWANCE = "reset retime stage"
ALLOWANCES[RETIME_ALLOWANCE] = (
    "A register without clear or preset that samples a register of a tic_reset_sync instance and drives, through "
    "buffers and inverters alone, only clear and preset pins retimes that reset onto another edge by design. The "
    "clock muxes' rst_a_retimed_n and rst_b_retimed_n take a reset of both on the falling edge of their source clock, "
    "so that no clock pulse is cut short; a change that meets that edge moves the clock's stop by one period.")
BIN_ALLOWANCE = "bin-sum macro input"
ALLOWANCES[BIN_ALLOWANCE] = (
    "Named, for the reset of both only. The bin-sum SRAM's input registers (u_estimator/bins_*) may take a partly "
    "cleared value when both pins clear the estimator's sources at once, so the SRAM may write one wrong word. Every "
    "measurement writes 0 to all 256 words in state CLEAR (bins_address from counter 0 to 255) before it reads a bin "
    "in BINS_READ or through the solver, since the only way into a measurement is IDLE, CONFIG and CLEAR "
    "(rtl/tic_estimator.sv, the measurement sequence and the bin-sum macro's input flip-flops), and software only reads "
    "the bins, which the interface lists as cleared at each measurement start with no value after a reset.")
EVENT_ALLOWANCES = {
    "both": {
        BIN_ALLOWANCE: {"u_estimator/bins_enable", "u_estimator/bins_write", "u_estimator/bins_address",
                        "u_estimator/bins_data", "u_estimator/bins_overflow"},
    },
}


class CheckError(Exception):
    pass


def log(message):
    print(f"check_reset_crossings: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 >= count:
            raise CheckError(f"{path}: unparsed end of file at '{token}'")
        following = tokens[index + 1]
        if following == ":":
            if index + 2 >= count:
                raise CheckError(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = unquote(tokens[index + 2])
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
        elif following == "(":
            args = []
            current = ""
            index += 2
            while index < count and tokens[index] != ")":
                if tokens[index] == ",":
                    args.append(current)
                    current = ""
                else:
                    current += unquote(tokens[index])
                index += 1
            if index >= count:
                raise CheckError(f"{path}: unclosed '(' after {token}")
            if current or args:
                args.append(current)
            index += 1
            if index < count and tokens[index] == "{":
                group = Group(token, [arg.strip() for arg in args])
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            raise CheckError(f"{path}: unparsed Liberty text at '{token} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unclosed group {stack[-1].kind}")
    return root


# Boolean functions of the Liberty

class Function:
    __slots__ = ("variables", "table", "memo", "relevance")

    def __init__(self, variables, table):
        self.variables = variables
        self.table = table
        self.memo = {}
        self.relevance = {}

    def value(self, values):
        result = self.memo.get(values)
        if result is None:
            outputs = set()
            for row in self.rows(values):
                outputs.add((self.table >> row) & 1)
            result = outputs.pop() if len(outputs) == 1 else X
            self.memo[values] = result
        return result

    def rows(self, values):
        known_mask = 0
        known_bits = 0
        for position, value in enumerate(values):
            if value != X:
                known_mask |= 1 << position
                known_bits |= value << position
        return [row for row in range(1 << len(values)) if row & known_mask == known_bits]

    def relevant(self, values):
        # Keep an input that can change the output while the known inputs hold
        result = self.relevance.get(values)
        if result is None:
            rows = self.rows(values)
            result = tuple(
                position for position, value in enumerate(values)
                if value == X and any(((self.table >> row) & 1) != ((self.table >> (row ^ (1 << position))) & 1)
                                      for row in rows))
            self.relevance[values] = result
        return result


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token is None:
            raise CheckError(f"function '{text}' ends early")
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"function '{text}' has an unclosed '('")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"function '{text}' has an unknown token '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"function '{text}' has unparsed text from '{tokens[position]}'")
    return tree


def tree_variables(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def tree_value(tree, assignment):
    kind = tree[0]
    if kind == "var":
        return assignment[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - tree_value(tree[1], assignment)
    left = tree_value(tree[1], assignment)
    right = tree_value(tree[2], assignment)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


FUNCTION_CACHE = {}


def make_function(text):
    function = FUNCTION_CACHE.get(text)
    if function is None:
        tree = parse_expression(text)
        variables = tuple(tree_variables(tree, []))
        if len(variables) > 8:
            raise CheckError(f"function '{text}' has more than 8 inputs")
        table = 0
        for row in range(1 << len(variables)):
            assignment = {name: (row >> index) & 1 for index, name in enumerate(variables)}
            table |= tree_value(tree, assignment) << row
        function = Function(variables, table)
        FUNCTION_CACHE[text] = function
    return function


# Cell models

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.buses = {}
        self.outputs = {}
        self.state = ()
        self.clear = None
        self.preset = None
        self.clear_preset = ("X", "X")
        self.data = None
        self.clock = None
        self.sampled = []
        self.clock_pins = []
        self.unsupported = None


def has_check(group):
    for timing in group.find("timing"):
        if re.match(r"(setup|hold|recovery|removal)_(rising|falling)$", timing.get("timing_type", "")):
            return True
    return any(has_check(child) for child in group.groups if child.kind in ("pin", "bus"))


def cell_model(cell, types):
    model = CellModel(cell.args[0])
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group.args[0], [group.args[0]], group))
        elif group.kind == "bus":
            bus_type = types.get(group.get("bus_type"))
            if bus_type is None:
                model.unsupported = f"bus {group.args[0]} has no known bus_type"
                continue
            first, last = bus_type
            step = -1 if first > last else 1
            bits = [f"{group.args[0]}[{index}]" for index in range(first, last + step, step)]
            model.buses[group.args[0]] = bits
            pins.append((group.args[0], bits, group))
    for name, bits, group in pins:
        direction = group.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            model.unsupported = f"pin {name} has direction {direction}"
            continue
        if group.get("three_state"):
            model.unsupported = f"pin {name} is three-state"
        for bit in bits:
            model.directions[bit] = direction
        if direction == "output":
            function = group.get("function") or group.get("state_function")
            for bit in bits:
                model.outputs[bit] = make_function(function) if function else None
        else:
            if group.get("clock") == "true" or group.get("clock_gate_clock_pin") == "true":
                model.clock_pins.extend(bits)
            if has_check(group) or group.get("clock_gate_enable_pin") == "true":
                model.sampled.extend(bits)
    storage = cell.find("ff") + cell.find("latch")
    tables = cell.find("statetable")
    if len(storage) + len(tables) > 1:
        model.unsupported = "more than one storage group"
    elif storage:
        group = storage[0]
        model.kind = group.kind
        model.state = tuple(group.args)
        if group.get("clear"):
            model.clear = make_function(group.get("clear"))
        if group.get("preset"):
            model.preset = make_function(group.get("preset"))
        model.clear_preset = (group.get("clear_preset_var1", "X"), group.get("clear_preset_var2", "X"))
        data = group.get("next_state") if group.kind == "ff" else group.get("data_in")
        clock = group.get("clocked_on") if group.kind == "ff" else group.get("enable")
        if not data or not clock:
            model.unsupported = f"{group.kind} group without data or clock"
        else:
            model.data = make_function(data)
            model.clock = make_function(clock)
    elif tables:
        # Model a clock gate's enable latch as a state that no reset clears
        if not cell.get("clock_gating_integrated_cell"):
            model.unsupported = "statetable outside a clock gate"
        model.kind = "gate"
        model.state = (tables[0].args[1].strip(),)
        if not model.sampled or not model.clock_pins:
            model.unsupported = "clock gate without enable or clock pin"
    else:
        missing = [bit for bit, function in model.outputs.items() if function is None]
        if missing and len(missing) != len(model.outputs):
            model.unsupported = "outputs with and without functions"
        elif missing:
            model.kind = "macro"
            if not model.sampled:
                model.unsupported = "macro without sampled input"
    return model


def read_cell_models(paths):
    models = {}
    for path in paths:
        root = read_liberty(path)
        for library in root.find("library"):
            types = {}
            for group in library.find("type"):
                if "bit_from" in group.attributes and "bit_to" in group.attributes:
                    types[group.args[0]] = (int(group.get("bit_from")), int(group.get("bit_to")))
            for cell in library.find("cell"):
                models[cell.args[0]] = cell_model(cell, types)
    return models


# Verilog reading

VERILOG_TOKEN = re.compile(r"""
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/)
  |(?P<attribute>\(\*.*?\*\))
  |(?P<escaped>\\\S+)
  |(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<symbol>[()\[\]{}:;,.=])
  |(?P<other>.)
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unparsed character '{match.group()}'")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value, match.start()))
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            module = self.module()
            self.modules[module.name] = module

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail(len(self.text), "unexpected end of file")
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(token[2], f"expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token

    def number(self):
        return int(self.take(kind="number")[1])

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression(), offset))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name" and value not in ("parameter", "localparam", "reg", "always", "initial", "generate"):
                self.instance(module)
            else:
                self.fail(offset, f"unparsed netlist statement '{value}'")

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] == "signed":
            self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take(kind="name")[1]
            if keyword != "wire":
                module.directions[name] = keyword
            if bits is not None:
                if module.ranges.get(name, bits) != bits:
                    self.fail(self.tokens[self.position - 1][2], f"{name} declared with two ranges")
                module.ranges[name] = bits
            else:
                module.ranges.setdefault(name, None)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell_type, offset = self.take(kind="name")[1:]
        if self.peek()[1] == "#":
            self.fail(offset, f"parameterized instance of {cell_type}")
        name = self.take(kind="name")[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            connections[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, connections, offset))

    def expression(self):
        kind, value, offset = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                self.take("{")
                item = self.expression()
                self.take("}")
                self.take("}")
                return ("repeat", count, item)
            items = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                items.append(self.expression())
            self.take("}")
            return ("concat", items)
        if kind == "number":
            self.take()
            return ("const", constant_bits(value), offset)
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return ("ref", name, (high, low), offset)
        return ("ref", name, None, offset)


def constant_bits(text):
    if "'" not in text:
        return format(int(text), "032b")
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
    width = int(width) if width else len(bits)
    return bits[-width:].rjust(width, "0")


def index_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# Flattened design

class Leaf:
    __slots__ = ("path", "name", "parent", "model", "pins", "state_nets")

    def __init__(self, path, name, parent, model, pins):
        self.path = path
        self.name = name
        self.parent = parent
        self.model = model
        self.pins = pins
        self.state_nets = ()


class Box:
    __slots__ = ("path", "view", "pins")

    def __init__(self, path, view, pins):
        self.path = path
        self.view = view
        self.pins = pins


def display_name(path, instance):
    return "/".join(path + [re.sub(r"\$_[A-Za-z0-9_]+$", "", instance)])


def base_module(name):
    return name.split("$")[0]


class Design:
    def __init__(self, reader, top, models, views):
        self.reader = reader
        self.models = models
        self.views = views
        self.names = ["1'b0", "1'b1", "1'bx"]
        self.parent = [0, 1, 2]
        self.leaves = []
        self.boxes = []
        self.ports = {}
        self.port_directions = {}
        self.submodules = 0
        if top not in reader.modules:
            raise CheckError(f"{reader.path}: no module {top}")
        module = reader.modules[top]
        local = {}
        for port in module.ports:
            if port not in module.directions:
                raise CheckError(f"{reader.path}: port {port} of {top} has no direction")
            for bit in self.bits_of(module, port):
                net = self.new_net(bit)
                local[bit] = net
                self.ports[bit] = net
                self.port_directions[bit] = module.directions[port]
        self.elaborate(module, [], local)
        self.finish()

    def new_net(self, name):
        self.names.append(name)
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def root(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def bits_of(self, module, name):
        if name not in module.ranges:
            raise CheckError(f"{self.reader.path}: {name} is not declared in {module.name}")
        bits = module.ranges[name]
        if bits is None:
            return [name]
        return [f"{name}[{index}]" for index in index_range(*bits)]

    def expression_bits(self, module, expression):
        kind = expression[0]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.expression_bits(module, item)]
        if kind == "repeat":
            return self.expression_bits(module, expression[2]) * expression[1]
        if kind == "const":
            return [("const", bit) for bit in expression[1]]
        name, select, offset = expression[1:]
        if name not in module.ranges:
            self.reader.fail(offset, f"undeclared net {name} in {module.name}")
        declared = module.ranges[name]
        if select is None:
            return self.bits_of(module, name)
        if declared is None:
            self.reader.fail(offset, f"select of scalar {name}")
        inside = set(index_range(*declared))
        chosen = index_range(*select)
        if not set(chosen) <= inside:
            self.reader.fail(offset, f"select [{select[0]}:{select[1]}] outside {name}")
        return [f"{name}[{index}]" for index in chosen]

    def net_of(self, local, path, bit):
        if isinstance(bit, tuple):
            return {"0": CONST0, "1": CONST1}.get(bit[1], CONSTX)
        net = local.get(bit)
        if net is None:
            net = self.new_net("/".join(path + [bit]))
            local[bit] = net
        return net

    def elaborate(self, module, path, local):
        for left, right, offset in module.assigns:
            left_bits = self.expression_bits(module, left)
            right_bits = self.expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                self.reader.fail(offset, "assign of unequal widths")
            for target, source in zip(left_bits, right_bits):
                a = self.root(self.net_of(local, path, target))
                b = self.root(self.net_of(local, path, source))
                if a != b:
                    if a <= CONSTX:
                        a, b = b, a
                    self.parent[a] = b
        for cell_type, name, connections, offset in module.instances:
            if cell_type in self.models:
                self.add_leaf(module, path, local, cell_type, name, connections, offset)
            elif cell_type in self.views:
                self.add_box(module, path, local, cell_type, name, connections, offset)
            elif cell_type in self.reader.modules:
                child = self.reader.modules[cell_type]
                child_local = {}
                for pin, expression in connections.items():
                    if pin not in child.directions:
                        self.reader.fail(offset, f"{cell_type} has no port {pin}")
                    formal = self.bits_of(child, pin)
                    if expression is None:
                        continue
                    actual = self.expression_bits(module, expression)
                    if len(actual) != len(formal):
                        self.reader.fail(offset, f"port {pin} of {name} has {len(actual)} bits, {len(formal)} expected")
                    for formal_bit, actual_bit in zip(formal, actual):
                        child_local[formal_bit] = self.net_of(local, path, actual_bit)
                self.submodules += 1
                self.elaborate(child, path + [name], child_local)
            else:
                self.reader.fail(offset, f"cell {cell_type} of {name} is in no Liberty, module or partition view")

    def add_leaf(self, module, path, local, cell_type, name, connections, offset):
        model = self.models[cell_type]
        if model.unsupported:
            self.reader.fail(offset, f"cell {cell_type} of {name} is not supported: {model.unsupported}")
        pins = {}
        for pin, expression in connections.items():
            bits = model.buses.get(pin, [pin])
            if bits[0] not in model.directions:
                self.reader.fail(offset, f"cell {cell_type} has no pin {pin}")
            if expression is None:
                continue
            actual = self.expression_bits(module, expression)
            if len(actual) != len(bits):
                self.reader.fail(offset, f"pin {pin} of {name} has {len(actual)} bits, {len(bits)} expected")
            for bit, actual_bit in zip(bits, actual):
                pins[bit] = self.net_of(local, path, actual_bit)
        label = display_name(path, name)
        if model.kind != "comb" and re.fullmatch(r"_\d+_", name):
            # Name an anonymous register after the net on its first output
            for pin in model.outputs:
                expression = connections.get(pin)
                if expression is not None and expression[0] == "ref":
                    label = "/".join(path + [self.expression_bits(module, expression)[0]])
                    break
        leaf = Leaf(path, label, base_module(module.name), model, pins)
        self.leaves.append(leaf)

    def add_box(self, module, path, local, cell_type, name, connections, offset):
        view = self.views[cell_type]
        pins = {}
        for pin, expression in connections.items():
            if pin not in view.widths:
                self.reader.fail(offset, f"partition {cell_type} has no port {pin}")
            formal = view.widths[pin]
            if expression is None:
                continue
            actual = self.expression_bits(module, expression)
            if len(actual) != len(formal):
                self.reader.fail(offset, f"port {pin} of {name} has {len(actual)} bits, {len(formal)} expected")
            for bit, actual_bit in zip(formal, actual):
                pins[bit] = self.net_of(local, path, actual_bit)
        self.boxes.append(Box("/".join(path + [name]), view, pins))

    def finish(self):
        # Resolve the assigns
        for leaf in self.leaves:
            leaf.pins = {pin: self.root(net) for pin, net in leaf.pins.items()}
        for box in self.boxes:
            box.pins = {pin: self.root(net) for pin, net in box.pins.items()}
        self.ports = {bit: self.root(net) for bit, net in self.ports.items()}
        for leaf in self.leaves:
            model = leaf.model
            if model.kind in ("ff", "latch", "gate"):
                leaf.state_nets = tuple(self.new_net(f"{leaf.name}.{variable}") for variable in model.state)

        # Give each net a single driver
        self.rules = []
        self.comb_driver = {}
        drivers = {}

        def drive(net, what):
            if net <= CONSTX:
                raise CheckError(f"{what} drives a constant")
            if net in drivers:
                raise CheckError(f"net {self.names[net]} has two drivers: {drivers[net]} and {what}")
            drivers[net] = what

        for bit, net in self.ports.items():
            if self.port_directions[bit] == "input":
                drive(net, f"port {bit}")
        for leaf in self.leaves:
            model = leaf.model
            variables = dict(zip(model.state, leaf.state_nets))
            for pin, function in model.outputs.items():
                net = leaf.pins.get(pin)
                if net is None:
                    continue
                drive(net, f"{leaf.name}/{pin}")
                if function is None:
                    continue
                inputs = []
                for variable in function.variables:
                    if variable in variables:
                        inputs.append(variables[variable])
                    else:
                        inputs.append(self.pin_net(leaf, variable))
                rule = ("comb", net, tuple(inputs), function)
                self.rules.append(rule)
                self.comb_driver[net] = rule
            if model.kind in ("ff", "latch") and (model.clear or model.preset):
                for which, net in enumerate(leaf.state_nets):
                    clear_nets = self.function_nets(leaf, model.clear)
                    preset_nets = self.function_nets(leaf, model.preset)
                    self.rules.append(("state", net, clear_nets + preset_nets, (model, which, len(clear_nets))))
        for box in self.boxes:
            for bit, net in box.pins.items():
                if box.view.directions[bit] == "output":
                    drive(net, f"{box.path}/{bit}")

        # Index the readers of each net
        self.fanout = {}
        for index, rule in enumerate(self.rules):
            for net in rule[2]:
                self.fanout.setdefault(net, []).append(index)

    def pin_net(self, leaf, pin):
        if pin not in leaf.model.directions:
            raise CheckError(f"cell {leaf.model.name} uses unknown pin {pin}")
        # Read a floating input as unknown
        return leaf.pins.get(pin, CONSTX)

    def function_nets(self, leaf, function):
        if function is None:
            return ()
        return tuple(self.pin_net(leaf, variable) for variable in function.variables)

    def net_count(self):
        return len(self.parent)


def state_value(model, which, values, clear_count):
    clear = model.clear.value(values[:clear_count]) if model.clear else 0
    preset = model.preset.value(values[clear_count:]) if model.preset else 0
    plain = (0, 1) if which == 0 else (1, 0)
    shared = {"L": 0, "H": 1}.get(model.clear_preset[which], X)
    possible = set()
    for clear_value in ((0, 1) if clear == X else (clear,)):
        for preset_value in ((0, 1) if preset == X else (preset,)):
            if clear_value and preset_value:
                possible.add(shared)
            elif clear_value:
                possible.add(plain[0])
            elif preset_value:
                possible.add(plain[1])
            else:
                possible.add(X)
    return possible.pop() if len(possible) == 1 else X


def evaluate(design, fixed):
    # Evaluate to a three-valued fixed point
    # Every storage state starts unknown, and a clear or set that evaluates active forces it.
    values = bytearray([X]) * design.net_count()
    values[CONST0] = 0
    values[CONST1] = 1
    for net, value in fixed.items():
        values[net] = value
    rules = design.rules
    fanout = design.fanout
    pending = list(range(len(rules)))
    while pending:
        kind, net, inputs, data = rules[pending.pop()]
        arguments = tuple(values[input_net] for input_net in inputs)
        if kind == "comb":
            value = data.value(arguments)
        else:
            value = state_value(data[0], data[1], arguments, data[2])
        if value != values[net]:
            if values[net] != X:
                raise CheckError(f"net {design.names[net]} changed from a known value, the evaluation is not monotonic")
            values[net] = value
            pending.extend(fanout.get(net, ()))
    return values


def leaf_forced(leaf, values):
    model = leaf.model
    if model.kind not in ("ff", "latch"):
        return False
    for function in (model.clear, model.preset):
        if function is not None:
            arguments = tuple(values[leaf.pins.get(variable, CONSTX)] for variable in function.variables)
            if function.value(arguments) == 1:
                return True
    return False


# Sources in the logical fan-in of nets, under the functional constants
class Cone:
    def __init__(self, design, values, sources):
        self.design = design
        self.values = values
        self.sources = sources
        self.memo = {}

    def relevant_inputs(self, rule):
        inputs = rule[2]
        arguments = tuple(self.values[net] for net in inputs)
        return [inputs[position] for position in rule[3].relevant(arguments)]

    def of(self, start):
        memo = self.memo
        if start in memo:
            return memo[start]
        values = self.values
        sources = self.sources
        drivers = self.design.comb_driver
        on_path = set()
        stack = [(start, None)]
        while stack:
            net, inputs = stack.pop()
            if inputs is None:
                if net in memo:
                    continue
                if values[net] != X:
                    memo[net] = 0
                    continue
                if net in sources:
                    memo[net] = sources[net]
                    continue
                rule = drivers.get(net)
                if rule is None:
                    memo[net] = 0
                    continue
                inputs = self.relevant_inputs(rule)
                on_path.add(net)
                stack.append((net, inputs))
                for input_net in inputs:
                    if input_net in on_path:
                        raise CheckError(f"combinational loop through {self.design.names[input_net]}")
                    if input_net not in memo:
                        stack.append((input_net, None))
            else:
                bits = 0
                for input_net in inputs:
                    bits |= memo[input_net]
                memo[net] = bits
                on_path.discard(net)
        return memo[start]


def data_nets(leaf, values):
    # Keep the sampled inputs that the constants leave relevant
    model = leaf.model
    if model.kind in ("ff", "latch"):
        function = model.data
        nets = tuple(leaf.pins.get(variable, CONSTX) for variable in function.variables)
        arguments = tuple(values[net] for net in nets)
        return [nets[position] for position in function.relevant(arguments)]
    return [leaf.pins.get(pin, CONSTX) for pin in model.sampled]


def clock_nets(leaf):
    model = leaf.model
    if model.kind in ("ff", "latch"):
        return [leaf.pins.get(variable, CONSTX) for variable in model.clock.variables]
    return [leaf.pins.get(pin, CONSTX) for pin in model.clock_pins]


def fixed_inputs(design, assignment):
    fixed = {}
    for bit, value in assignment.items():
        if bit not in design.ports or design.port_directions[bit] != "input":
            raise CheckError(f"input port {bit} not found")
        fixed[design.ports[bit]] = value
    return fixed


def bit_list(bits):
    found = []
    position = 0
    while bits:
        if bits & 1:
            found.append(position)
        bits >>= 1
        position += 1
    return found


# Partition view

class PartitionView:
    def __init__(self, name, module):
        self.name = name
        self.widths = {port: design_bits(module, port) for port in module.ports}
        self.directions = {}
        for port in module.ports:
            for bit in self.widths[port]:
                self.directions[bit] = module.directions[port]
        self.resets = []
        self.sampled = set()


def design_bits(module, port):
    bits = module.ranges.get(port)
    if bits is None:
        return [port]
    return [f"{port}[{index}]" for index in index_range(*bits)]


def read_partition(path, name, models):
    reader = VerilogReader(path)
    design = Design(reader, name, models, {})
    view = PartitionView(name, reader.modules[name])
    storage = [leaf for leaf in design.leaves if leaf.model.kind != "comb"]
    if not storage:
        raise CheckError(f"{path}: no storage cell in {name}")
    constants = {bit: value for bit, value in FUNCTIONAL_INPUTS.items() if bit in design.ports}
    values = evaluate(design, fixed_inputs(design, constants))
    inputs = [bit for bit, direction in view.directions.items() if direction == "input" and bit not in constants]
    sources = {design.ports[bit]: 1 << index for index, bit in enumerate(inputs)}
    cone = Cone(design, values, sources)

    # Find the inputs that the partition samples
    sampled = 0
    for leaf in storage:
        for net in data_nets(leaf, values):
            sampled |= cone.of(net)
    view.sampled = {inputs[index] for index in bit_list(sampled)}

    # Find the inputs that clear or set storage, and at which value
    candidates = 0
    for leaf in storage:
        for function in (leaf.model.clear, leaf.model.preset):
            if function is not None:
                for variable in function.variables:
                    candidates |= cone.of(leaf.pins.get(variable, CONSTX))
    for index in bit_list(candidates):
        for value in (0, 1):
            forced_values = evaluate(design, fixed_inputs(design, dict(constants, **{inputs[index]: value})))
            forced = sum(1 for leaf in storage if leaf_forced(leaf, forced_values))
            if forced:
                view.resets.append((inputs[index], value, forced))
    if not view.resets:
        raise CheckError(f"{path}: no input of {name} clears its storage")
    return view, len(design.leaves), len(storage)


# Check

def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def macro_name(leaf, pin):
    return f"{leaf.name}/{pin}"


def allowance(kept_leaf, source):
    # Match the synchronizers by the module that holds the register
    if kept_leaf is None or source is None:
        return None
    if kept_leaf.parent == "tic_reset_sync" and (source == "pin" or kept_leaf.path == source.path):
        return "reset synchronizer stage"
    if kept_leaf.parent == "tic_sync" and kept_leaf.name.endswith("/stage_first"):
        return "data synchronizer first stage"
    return None


# Kept registers whose clear the event asserts at their next clock edge
# A register qualifies when every register that drives its clear or preset pin (through logic, under the event's
# values) is a flip-flop on the same clock net and edge that the event neither clears nor sets, and whose data input
# the event fixes at once, so that at the next edge it takes the value that clears the register. The clear pin's cone
# must hold no source that the event clears, so that nothing clears the register between edges. Such a register may
# take a partly cleared value at that edge, but it is cleared just after it, and so it never passes that value on.
class EdgeClears:
    def __init__(self, design, asserted, cone):
        self.design = design
        self.asserted = asserted
        self.cone = cone
        self.owner = {}
        for leaf in design.leaves:
            for net in leaf.state_nets:
                self.owner[net] = leaf
        self.memo = {}
        self.clearing = {}

    def relevant(self, rule):
        inputs = rule[2]
        arguments = tuple(self.asserted[net] for net in inputs)
        return [inputs[position] for position in rule[3].relevant(arguments)]

    def clock_root(self, net):
        # Follow buffers and inverters back to the net that drives the clock
        inverted = False
        while True:
            rule = self.design.comb_driver.get(net)
            if rule is None:
                return net, inverted
            inputs = self.relevant(rule)
            if len(inputs) != 1:
                return net, inverted
            position = rule[2].index(inputs[0])
            function = rule[3]
            low = list(self.asserted[input_net] for input_net in rule[2])
            high = list(low)
            low[position], high[position] = 0, 1
            low_value, high_value = function.value(tuple(low)), function.value(tuple(high))
            if (low_value, high_value) == (1, 0):
                inverted = not inverted
            elif (low_value, high_value) != (0, 1):
                return net, inverted
            net = inputs[0]

    def clock_of(self, leaf):
        nets = clock_nets(leaf)
        if len(nets) != 1:
            return None
        return (self.clock_root(nets[0]), leaf.model.clock)

    def drivers(self, nets):
        # Storage outputs behind the nets under the event's values, or None if a port or an undriven net is reached
        found = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or self.asserted[net] != X:
                continue
            seen.add(net)
            rule = self.design.comb_driver.get(net)
            if rule is not None:
                stack.extend(self.relevant(rule))
            elif net in self.owner:
                found.add(net)
            else:
                return None
        return found

    def value_after(self, net, overrides, memo):
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        rule = self.design.comb_driver.get(net)
        if rule is None:
            value = self.asserted[net]
        else:
            value = rule[3].value(tuple(self.value_after(input_net, overrides, memo) for input_net in rule[2]))
        memo[net] = value
        return value

    def qualifies(self, leaf):
        model = leaf.model
        if model.kind != "ff" or (model.clear is None and model.preset is None):
            return None
        design = self.design
        controls = list(design.function_nets(leaf, model.clear)) + list(design.function_nets(leaf, model.preset))
        if any(self.cone.of(net) for net in controls):
            return None
        found = self.drivers(controls)
        if not found:
            return None
        clock = self.clock_of(leaf)
        if clock is None:
            return None
        overrides = {}
        names = []
        for net in found:
            driver = self.owner[net]
            if driver.model.kind != "ff" or id(driver) == id(leaf) or self.clock_of(driver) != clock:
                return None
            # The driver must be out of the event's reach between edges
            for function in (driver.model.clear, driver.model.preset):
                if function is not None:
                    arguments = tuple(self.asserted[input_net] for input_net in design.function_nets(driver, function))
                    if function.value(arguments) != 0:
                        return None
            arguments = tuple(self.asserted[design.pin_net(driver, variable)] for variable in driver.model.data.variables)
            following = driver.model.data.value(arguments)
            if following == X:
                return None
            for which, state_net in enumerate(driver.state_nets):
                overrides[state_net] = following if which == 0 else 1 - following
            names.append(driver.name)
        memo = {}
        for function in (model.clear, model.preset):
            if function is not None:
                arguments = tuple(self.value_after(net, overrides, memo) for net in design.function_nets(leaf, function))
                if function.value(arguments) == 1:
                    return ", ".join(sorted(names, key=natural_key))
        return None

    def allowance(self, leaf):
        if leaf is None or leaf.model.kind != "ff":
            return None
        key = id(leaf)
        if key not in self.memo:
            clearing = self.qualifies(leaf)
            self.memo[key] = clearing
            if clearing:
                self.clearing[leaf.name] = clearing
        return EDGE_ALLOWANCE if self.memo[key] else None

    def clearing_registers(self):
        return sorted(self.clearing.items(), key=lambda item: natural_key(item[0]))


# Kept registers that retime a reset synchronizer's output onto another edge and drive only clears and presets
# A register qualifies when the event neither clears nor sets it, every cleared source in its data cone is a register
# of a tic_reset_sync instance, and its output reaches, through buffers and inverters alone, only the clear and preset
# pins of other registers. It is then a sampling stage of a reset, as a synchronizer stage is.
class ResetRetimes:
    def __init__(self, design, asserted):
        self.design = design
        self.asserted = asserted
        self.readers = {}
        for leaf in design.leaves:
            for pin, net in leaf.pins.items():
                if leaf.model.directions.get(pin) == "input":
                    self.readers.setdefault(net, []).append((leaf, pin))
        self.memo = {}

    def only_resets(self, leaf):
        # Walk the output's fan-out through buffers and inverters to the clear and preset pins
        stack = [net for pin, net in leaf.pins.items() if leaf.model.directions.get(pin) == "output"]
        seen = set()
        reached = 0
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.design.ports.values():
                return False
            for reader, pin in self.readers.get(net, ()):
                model = reader.model
                if model.kind == "ff":
                    controls = [variable for function in (model.clear, model.preset) if function is not None
                                for variable in function.variables]
                    if pin not in controls:
                        return False
                    reached += 1
                elif model.kind == "comb" and len(model.outputs) == 1:
                    output, function = next(iter(model.outputs.items()))
                    if function is None or function.variables != (pin,):
                        return False
                    if output in reader.pins:
                        stack.append(reader.pins[output])
                else:
                    return False
        return reached > 0

    def allowance(self, leaf, source):
        if leaf is None or leaf.model.kind != "ff" or not isinstance(source, Leaf) or source.parent != "tic_reset_sync":
            return None
        for function in (leaf.model.clear, leaf.model.preset):
            if function is not None:
                arguments = tuple(self.asserted[net] for net in self.design.function_nets(leaf, function))
                if function.value(arguments) != 0:
                    return None
        key = id(leaf)
        if key not in self.memo:
            self.memo[key] = self.only_resets(leaf)
        return RETIME_ALLOWANCE if self.memo[key] else None


def named_allowance(named, name, leaf):
    # Match a register or macro pin of a named group, by its name with any bit index
    if leaf is None:
        return None
    base = re.sub(r"\[\d+\]$", "", name)
    for reason, names in named.items():
        if base in names:
            return reason
    return None


def check_event(design, label, pins, held):
    if len(pins) == 1:
        log(f"event {pins[0]} asserted, {' and '.join(held)} high")
    else:
        log(f"event {label}: {' and '.join(pins)} asserted together, unknown before")

    # Evaluate before and at the assertion
    # The cones are pruned with the values that hold before it, with the asserted pins unknown, since the clears
    # arrive in any order and any of them can meet a clock edge.
    constants = dict(FUNCTIONAL_INPUTS)
    for name in held:
        constants[name] = 1
    base = evaluate(design, fixed_inputs(design, constants))
    asserted = evaluate(design, fixed_inputs(design, dict(constants, **{name: 0 for name in pins})))

    # Find what the event clears
    cleared_leaves = [leaf for leaf in design.leaves if leaf_forced(leaf, asserted)]
    cleared_set = set(map(id, cleared_leaves))
    cleared_boxes = []
    for box in design.boxes:
        if any(asserted[box.pins.get(bit, CONSTX)] == value for bit, value, _ in box.view.resets):
            cleared_boxes.append(box)
    cleared_box_set = set(map(id, cleared_boxes))
    log(f"  {label}: {len(cleared_leaves)} flip-flops and latches cleared or set, "
        f"{len(cleared_boxes)} of {len(design.boxes)} partitions cleared")
    if not cleared_leaves:
        raise CheckError(f"no flip-flop is cleared by {label}")

    # Number the cleared sources
    source_names = []
    source_leaves = []
    sources = {}

    def add_source(nets, name, leaf):
        bit = 1 << len(source_names)
        source_names.append(name)
        source_leaves.append(leaf)
        for net in nets:
            sources[net] = sources.get(net, 0) | bit

    for leaf in cleared_leaves:
        add_source(leaf.state_nets, leaf.name, leaf)
    for box in cleared_boxes:
        for bit, net in box.pins.items():
            if box.view.directions[bit] == "output":
                add_source([net], f"{box.path}/{bit}", None)
    for name in pins:
        add_source([design.ports[name]], f"port {name}", "pin")
    cone = Cone(design, base, sources)
    edge = EdgeClears(design, asserted, cone)
    retime = ResetRetimes(design, asserted)
    named = EVENT_ALLOWANCES.get(label, {})

    # Trace the sampled inputs of every kept register
    endpoints = []
    kept_storage = 0
    kept_macros = 0
    for leaf in design.leaves:
        kind = leaf.model.kind
        if kind == "comb" or id(leaf) in cleared_set:
            continue
        if kind == "macro":
            kept_macros += 1
            for pin_name in leaf.model.sampled:
                endpoints.append((macro_name(leaf, pin_name), leaf, [leaf.pins.get(pin_name, CONSTX)], "data"))
        else:
            kept_storage += 1
            endpoints.append((leaf.name, leaf, data_nets(leaf, base), "data"))
        endpoints.append((leaf.name, leaf, clock_nets(leaf), "clock"))
    kept_boxes = 0
    for box in design.boxes:
        if id(box) in cleared_box_set:
            continue
        kept_boxes += 1
        for bit in sorted(box.view.sampled):
            endpoints.append((f"{box.path}/{bit}", None, [box.pins.get(bit, CONSTX)], "data"))
    log(f"  {label}: {kept_storage} kept flip-flops and latches, {kept_macros} kept SRAM macros and "
        f"{kept_boxes} kept partitions to check")
    if kept_storage == 0:
        raise CheckError(f"no kept register found under {label}")

    # Judge each path from a cleared source
    violations = []
    allowed = {}
    seen_endpoints = set()
    for name, leaf, nets, kind in endpoints:
        bits = 0
        for net in nets:
            bits |= cone.of(net)
        for index in bit_list(bits):
            reason = None
            if kind == "data":
                reason = (allowance(leaf, source_leaves[index]) or retime.allowance(leaf, source_leaves[index])
                          or edge.allowance(leaf) or named_allowance(named, name, leaf))
            if reason:
                allowed.setdefault(reason, []).append((name, source_names[index]))
            else:
                violations.append((kind, name, source_names[index]))
                seen_endpoints.add((kind, name))
    violations.sort(key=lambda violation: (natural_key(violation[1]), natural_key(violation[2]), violation[0]))

    # Report
    data_count = sum(1 for kind, _, _ in violations if kind == "data")
    clock_count = len(violations) - data_count
    log(f"  {label}: {len(seen_endpoints)} kept registers or macro pins sample a cleared source, "
        f"{data_count} data paths and {clock_count} clock paths")
    for reason, pairs in allowed.items():
        registers = len(set(name for name, _ in pairs))
        log(f"  {label}: allowed as {reason}: {len(pairs)}" + (f" paths at {registers} kept registers or pins"
                                                              if registers != len(pairs) else ""))
        # Print each register once, with every cleared source that it samples
        grouped = {}
        for name, source in pairs:
            grouped.setdefault(name, []).append(source)
        clearing = dict(edge.clearing_registers()) if reason == EDGE_ALLOWANCE else {}
        for name, found in grouped.items():
            tail = f" (cleared at the next edge from {clearing[name]})" if name in clearing else ""
            print(f"allowed {label}: {name} <- {', '.join(found)}{tail}")
    for kind, name, source in violations:
        tag = "" if kind == "data" else " (clock)"
        print(f"violation {label}: {name} <- {source}{tag}")
    return {
        "cleared": len(cleared_leaves),
        "cleared_boxes": len(cleared_boxes),
        "kept": kept_storage,
        "macros": kept_macros,
        "boxes": kept_boxes,
        "registers": len(seen_endpoints),
        "violations": len(violations),
        "allowed": sum(len(pairs) for pairs in allowed.values()),
    }


def main():
    parser = argparse.ArgumentParser(description="Find kept registers that sample logic a reset clears, under each pin alone and both together")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition", required=True)
    arguments = parser.parse_args()
    started = time.time()
    try:
        log(f"reading {len(arguments.liberty)} Liberty files")
        models = read_cell_models(arguments.liberty)
        log(f"  {len(models)} cells")

        log(f"reading the partition {arguments.partition} from {arguments.partition_netlist}")
        view, cell_count, storage_count = read_partition(arguments.partition_netlist, arguments.partition, models)
        log(f"  {cell_count} cells, {storage_count} storage cells and macros, {len(view.sampled)} sampled input bits")
        for bit, value, forced in view.resets:
            log(f"  reset input {bit} asserts at {value} ({forced} storage cells)")

        log(f"reading {arguments.netlist}")
        reader = VerilogReader(arguments.netlist)
        design = Design(reader, arguments.top, models, {arguments.partition: view})
        storage = sum(1 for leaf in design.leaves if leaf.model.kind in ("ff", "latch", "gate"))
        macros = sum(1 for leaf in design.leaves if leaf.model.kind == "macro")
        log(f"  {len(reader.modules)} modules, {len(design.leaves)} cells, {storage} flip-flops and latches, "
            f"{macros} SRAM macros, {len(design.boxes)} partitions, {design.net_count()} nets")
        if not design.boxes or not macros:
            raise CheckError("no partition or SRAM macro in the top")
        log("allowances:")
        for reason, text in ALLOWANCES.items():
            log(f"  {reason}: {text}")

        results = {}
        for label, pins, held in RESET_EVENTS:
            results[label] = check_event(design, label, pins, held)
    except CheckError as error:
        log(f"FAIL: {error}")
        return 2

    log(f"summary ({time.time() - started:.0f} s):")
    total = 0
    for pin, result in results.items():
        log(f"  {pin}: cleared {result['cleared']} flip-flops and latches and {result['cleared_boxes']} partitions, "
            f"checked {result['kept']} kept flip-flops and latches, {result['macros']} macros and "
            f"{result['boxes']} partitions, {result['violations']} violations at {result['registers']} kept "
            f"registers or pins, {result['allowed']} allowed")
        total += result["violations"]
    if total:
        log(f"FAIL: {total} reset crossings")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
