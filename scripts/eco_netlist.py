"""Gate-level netlists with Liberty functions, and bit-parallel simulation over their cut points."""
import gzip
import hashlib
import re
from collections import defaultdict

import numpy as np

# LIBERTY
# Only what simulation needs: pin directions, output functions and the kind of
# each cell. Sequential cells, clock gates and macros are cut points.


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        chunks = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for index in range(1, len(chunks), 2):
            cells[chunks[index]] = parse_cell(chunks[index + 1])
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "kind": "comb"}
    if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
        cell["kind"] = "seq"
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "icg"
    parts = re.split(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
    for index in range(1, len(parts), 2):
        pin, pin_body = parts[index], parts[index + 1]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        else:
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            cell["outputs"][pin] = function.group(1) if function else None
    if cell["kind"] == "comb" and any(f is None for f in cell["outputs"].values()):
        cell["kind"] = "seq"
    return cell


# BOOLEAN FUNCTIONS
# Liberty precedence: ! and ' bind tightest, then AND (*, & or a space),
# then XOR (^), then OR (+, |).

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&|+^]|1|0", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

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
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"bad function {text}")
    return node


def evaluate(node, values, ones):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return ones.copy() if node[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate(node[1], values, ones)
    left = evaluate(node[1], values, ones)
    right = evaluate(node[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return "~(" + verilog_expression(node[1], names) + ")"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + verilog_expression(node[1], names) + " " + operator + " " + verilog_expression(node[2], names) + ")"


# NETLIST

class Netlist:
    """A flat structural netlist: cells with pin-to-net maps, and each net's driver."""

    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.cells = {}          # name: (master, {pin: net})
        self.driver = {}         # net: (cell, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.aliases = {}        # net: net from assign statements
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                names = expand_declaration(statement)
                if head == "input":
                    self.inputs.extend(names)
                elif head == "output":
                    self.outputs.extend(names)
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[left.strip()] = normal_net(right.strip())
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unread statement: {statement[:80]}")
            master, name, pins = match.groups()
            self.cells[name.lstrip("\\")] = (master, parse_pins(pins))
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                pins[pin] = [self.resolve(net) for net in nets]
        self.index()

    def index(self):
        """Each net's driver and loads, from the cells' pins."""
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for name, (master, pins) in self.cells.items():
            cell = self.library.get(master)
            outputs = cell["outputs"] if cell else {}
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is None or net.startswith("1'b"):
                        continue
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if pin in outputs or (cell is None and self.is_macro_output(master, pin)):
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.outputs and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    @staticmethod
    def is_macro_output(master, pin):
        return pin.endswith("_out")

    def pin_net(self, cell, key):
        master, pins = self.cells[cell]
        if "[" in key:
            pin, bit = key[:-1].split("[")
            nets = pins[pin]
            return nets[len(nets) - 1 - int(bit)]
        return pins[key][0]


def split_statements(body):
    statements = []
    current = []
    for chunk in body.split(";"):
        current.append(chunk)
        statements.append(";".join(current))
        current = []
    return statements


def expand_declaration(statement):
    statement = statement.split(None, 1)[1]
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", statement.strip())
    names = []
    if match:
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        for name in rest.split(","):
            name = name.strip()
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{name}[{bit}]")
    else:
        names = [name.strip() for name in statement.split(",")]
    return [name.lstrip("\\").strip() for name in names if name]


def normal_net(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    if re.match(r"\d+'b[01xz]", token):
        return "1'b1" if token.endswith("1") else "1'b0"
    return token


def parse_pins(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text):
        pin, value = match.groups()
        value = value.strip()
        if not value:
            pins[pin] = [None]
        elif value.startswith("{"):
            pins[pin] = [normal_net(item) for item in split_concat(value[1:-1])]
        else:
            pins[pin] = [normal_net(value)]
    return pins


def split_concat(text):
    items = []
    for item in re.findall(r"\\\S+\s|[^,\s]+", text + " "):
        item = item.strip()
        if item and item != ",":
            items.append(item.rstrip(","))
    return items


# CUT POINTS
# Registers, clock gates, macros and input ports are the variables; register
# D pins, clock gate enables, macro inputs and output ports are compared.
# Names lose the suffix that synthesis adds to a register's name.

def register_name(cell):
    return re.sub(r"\$_\w+_$", "", cell)


def stimulus(key, words):
    digest = hashlib.sha256(repr(key).encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    raw = generator.integers(0, 2**63, size=(4, words), dtype=np.int64).astype(np.uint64)
    raw = raw | (generator.integers(0, 2, size=(4, words), dtype=np.int64).astype(np.uint64) << np.uint64(63))
    quarter = words // 4
    value = raw[0].copy()
    sparse = raw[1] & raw[2] & raw[3]              # about one bit in eight set
    dense = raw[1] | raw[2] | raw[3]               # about seven in eight set
    value[quarter:2 * quarter] = sparse[quarter:2 * quarter]
    value[2 * quarter:3 * quarter] = dense[2 * quarter:3 * quarter]
    value[3 * quarter:] = (sparse & raw[0])[3 * quarter:]
    return value


class Simulator:
    """Signatures of every net over random values of the cut points, by name."""

    def __init__(self, netlist, words, constants, seed=0):
        self.netlist = netlist
        self.words = words
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, np.uint64)
        self.constants = constants
        self.seed = seed
        self.functions = {}
        self.values = {}
        self.order = []
        self.variables = {}      # key: net
        self.points = {}         # key: net
        self.classify()
        self.sort()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            node = parse_function(self.netlist.library[master]["outputs"][pin])
            inputs = self.netlist.library[master]["inputs"]
            code = verilog_expression(node, {name: name for name in inputs})
            code = code.replace("1'b1", "ONES").replace("1'b0", "(ONES ^ ONES)")
            self.functions[key] = eval(f"lambda ONES, {', '.join(inputs)}: {code}")
        return self.functions[key]

    def kind(self, master):
        cell = self.netlist.library.get(master)
        if cell is None:
            return "macro"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        return cell["kind"]

    def classify(self):
        netlist = self.netlist
        for port in netlist.inputs:
            self.variables[("port", port)] = port
        for name, (master, pins) in netlist.cells.items():
            kind = self.kind(master)
            if kind == "seq":
                for pin in netlist.library[master]["outputs"]:
                    if pin in pins and pins[pin][0]:
                        self.variables[("reg", register_name(name), pin)] = pins[pin][0]
                if "D" in pins and pins["D"][0]:
                    self.points[("D", register_name(name))] = pins["D"][0]
            elif kind == "icg":
                if "ENA" in pins:
                    self.points[("ENA", self.gate_identity(name))] = pins["ENA"][0]
            elif kind == "macro":
                for pin, nets in pins.items():
                    for bit, net in enumerate(nets):
                        key = ("macro", name, f"{pin}[{len(nets) - 1 - bit}]")
                        if net is None:
                            continue
                        if Netlist.is_macro_output(master, pin):
                            self.variables[key] = net
                        elif pin not in ("clk",):
                            self.points[key] = net
        for port in netlist.outputs:
            self.points[("port", port)] = netlist.aliases.get(port, port)

    def gate_identity(self, name):
        """A clock gate is known by the first register, by name, that its output clocks."""
        netlist = self.netlist
        master, pins = netlist.cells[name]
        seen = set()
        stack = [pins["GCLK"][0]]
        found = []
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for cell, pin in netlist.loads.get(net, []):
                cell_master = netlist.cells[cell][0]
                kind = self.kind(cell_master)
                if kind == "seq" and pin in ("CLK", "CK"):
                    found.append(register_name(cell))
                elif kind == "comb":
                    for out in netlist.library[cell_master]["outputs"]:
                        stack.append(netlist.cells[cell][1][out][0])
        return min(found) if found else name

    def sort(self):
        netlist = self.netlist
        comb = {name for name, (master, pins) in netlist.cells.items() if self.kind(master) == "comb"}
        count = {}
        waiting = defaultdict(list)
        for name in comb:
            master, pins = netlist.cells[name]
            count[name] = 0
            for pin in netlist.library[master]["inputs"]:
                net = pins.get(pin, [None])[0]
                source = netlist.driver.get(net)
                if source and source[0] in comb:
                    count[name] += 1
                    waiting[net].append(name)
        queue = [name for name in comb if count[name] == 0]
        while queue:
            name = queue.pop()
            self.order.append(name)
            master, pins = netlist.cells[name]
            for pin in netlist.library[master]["outputs"]:
                net = pins.get(pin, [None])[0]
                for load in waiting.get(net, []):
                    count[load] -= 1
                    if count[load] == 0:
                        queue.append(load)
        unsorted = [name for name in comb if count[name] > 0]
        if unsorted:
            raise ValueError(f"{len(unsorted)} cells in a loop, e.g. {unsorted[:3]}")
        self.position = {name: index for index, name in enumerate(self.order)}

    def run(self, forced=None, patterns=None):
        """Patterns, by variable key, replace the first words of the random values."""
        netlist = self.netlist
        patterns = patterns or {}
        values = {"1'b0": np.zeros(self.words, np.uint64), "1'b1": self.ones.copy()}
        for key, net in self.variables.items():
            if key[0] == "port" and key[1] in self.constants:
                values[net] = self.ones.copy() if self.constants[key[1]] else np.zeros(self.words, np.uint64)
            else:
                values[net] = stimulus((self.seed,) + key, self.words)
                if key in patterns:
                    values[net][:len(patterns[key])] = patterns[key]
        for name, (master, pins) in netlist.cells.items():
            kind = self.kind(master)
            if kind in ("one", "zero"):
                for pin in netlist.library[master]["outputs"]:
                    if pin in pins:
                        values[pins[pin][0]] = self.ones.copy() if kind == "one" else np.zeros(self.words, np.uint64)
            elif kind in ("icg",):
                values[pins["GCLK"][0]] = np.zeros(self.words, np.uint64)
        forced = forced or {}
        for name in self.order:
            self.evaluate_cell(name, values, forced)
        for port, net in netlist.aliases.items():
            if net in values:
                values[port] = values[net]
        self.values = values
        return values

    def evaluate_cell(self, name, values, forced):
        master, pins = self.netlist.cells[name]
        zeros = self.zeros
        inputs = [values.get(pins.get(pin, [None])[0], zeros) for pin in self.netlist.library[master]["inputs"]]
        for pin in self.netlist.library[master]["outputs"]:
            net = pins.get(pin, [None])[0]
            if net:
                if net in forced:
                    value = forced[net]
                    values[net] = value(lambda: self.function(master, pin)(self.ones, *inputs), values) if callable(value) else value
                else:
                    values[net] = self.function(master, pin)(self.ones, *inputs)
