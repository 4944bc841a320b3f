"""Reading of flat gate-level netlists and of the kit's cell models, for the gate-level checks."""
import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
KIT_VT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")


class NetlistError(Exception):
    pass


def plain(name):
    """Name without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """Name as a Verilog identifier."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path, top=None):
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
        self.path = path
        self.modules = {}
        text = COMMENT.sub(" ", open(path).read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        while self.position < len(self.tokens):
            if self.next() == "module":
                self.read_module()
        if not self.modules:
            raise NetlistError(f"{path} holds no module")
        if top is None:
            if len(self.modules) != 1:
                raise NetlistError(f"{path} holds {len(self.modules)} modules and no top was named")
            top = next(iter(self.modules))
        if top not in self.modules:
            raise NetlistError(f"{path} has no module {top}")
        self.top = top
        module = self.modules[top]
        self.ports = module["ports"]
        self.instances = module["instances"]
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def until(self, stop):
        start = self.position
        while self.tokens[self.position] != stop:
            self.position += 1
        self.position += 1
        return self.tokens[start:self.position - 1]

    def read_module(self):
        name = plain(self.next())
        self.until(";")
        ports = {}
        instances = []
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                words = self.until(";")
                width = 1
                if words and words[0] == "[":
                    close = words.index("]")
                    bounds = "".join(words[1:close]).split(":")
                    width = abs(int(bounds[0]) - int(bounds[1])) + 1
                    words = words[close + 1:]
                for word in words:
                    if word not in (",", "wire", "reg", "logic"):
                        ports[plain(word)] = (token, width)
            elif token in ("wire", "assign", "supply0", "supply1", "tri"):
                self.until(";")
            else:
                instances.append(self.read_instance(token))
        self.modules[name] = {"ports": ports, "instances": instances}

    def read_instance(self, master):
        words = self.until(";")
        if words and words[0] == "#":
            depth = 0
            for index, word in enumerate(words):
                depth += word == "("
                depth -= word == ")"
                if depth == 0 and index > 1:
                    words = words[index + 1:]
                    break
        if len(words) < 3 or words[1] != "(":
            raise NetlistError(f"{self.path}: cannot read the instance of {master} near {' '.join(words[:8])}")
        name = plain(words[0])
        pins = {}
        index = 2
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                expression = []
                index += 2
                while True:
                    word = words[index]
                    depth += word == "("
                    depth -= word == ")"
                    expression.append(word)
                    index += 1
                    if depth == 0:
                        break
                pins[pin] = " ".join(expression[1:-1])
            else:
                index += 1
        return (plain(master), name, pins)

    def sequential(self):
        return [(master, name) for master, name, pins in self.instances if SEQUENTIAL.match(master)]


def kit_models(flow_home=None):
    """Files of the kit's standard-cell models and the ports of each of their cells."""
    flow_home = flow_home or os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models in {folder}")
    cells = {}
    for path in files:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            order = [port.strip() for port in header.split(",") if port.strip()]
            direction = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", body):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            cells[name] = [(port, direction.get(port, "input")) for port in order]
    return files, cells


def write_variant_models(masters, models, path):
    """Writes a model for each L and SL cell that stands on the kit's RVT model of the same function.

    The kit has models for its RVT cells only, and the threshold does not change
    a cell's function. Returns the cells that have no model at all.
    """
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for master in sorted(set(masters)):
            if master in models:
                continue
            match = KIT_VT.match(master)
            base = match.group(1) + "R" if match else None
            if base not in models:
                missing.append(master)
                continue
            ports = models[base]
            names = ", ".join(port for port, _ in ports)
            out.write(f"\nmodule {master} ({names});\n")
            for port, direction in ports:
                out.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            out.write(f"  {base} u_cell ({connections});\nendmodule\n")
    return missing
