"""Changed logic between a layout's netlist and a resynthesized one, and the smallest patch that mends it."""
import random
import re
from collections import defaultdict

import numpy as np
from pysat.solvers import Cadical153

from eco_netlist import register_name

# NEXT STATE
# A register behind a clock gate loads D only while the gate is open, so it is
# compared by its next state. Both netlists hold registers as QN.


def clock_gate_of(simulator, cell):
    netlist = simulator.netlist
    net = netlist.cells[cell][1].get("CLK", [None])[0]
    for _ in range(200):
        source = netlist.driver.get(net)
        if source is None or source[0] == "PORT":
            return None
        master = netlist.cells[source[0]][0]
        kind = simulator.kind(master)
        if kind == "icg":
            return source[0]
        if kind != "comb":
            return None
        pins = netlist.cells[source[0]][1]
        inputs = [p for p in netlist.library[master]["inputs"] if pins.get(p, [None])[0]]
        if len(inputs) != 1:
            return None
        net = pins[inputs[0]][0]
    return None


class Points:
    """Each compared point as a small expression over nets: a net, or a register's next state."""

    def __init__(self, simulator):
        self.simulator = simulator
        self.points = {}
        netlist = simulator.netlist
        for key, net in simulator.points.items():
            if key[0] != "D":
                self.points[key] = ("net", net)
                continue
        for name, (master, pins) in netlist.cells.items():
            if simulator.kind(master) != "seq" or "D" not in pins:
                continue
            if not master.startswith(("DFF", "SDF")):
                continue
            key = ("D", register_name(name))
            gate = clock_gate_of(simulator, name)
            state = pins["QN"][0] if "QN" in pins else None
            if gate is None or state is None:
                self.points[key] = ("net", pins["D"][0])
            else:
                gate_pins = netlist.cells[gate][1]
                enables = [gate_pins[p][0] for p in ("ENA", "SE") if gate_pins.get(p, [None])[0]]
                self.points[key] = ("next", pins["D"][0], state, enables)

    def value(self, key, values):
        point = self.points[key]
        zeros = self.simulator.zeros
        if point[0] == "net":
            return values.get(point[1], zeros)
        data, state, enables = point[1], point[2], point[3]
        enable = zeros.copy()
        for net in enables:
            enable |= values.get(net, zeros)
        return (enable & values.get(data, zeros)) | (~enable & ~values.get(state, zeros))

    def nets(self, key):
        point = self.points[key]
        return [point[1]] if point[0] == "net" else [point[1], point[2]] + point[3]


# SAT ENCODING
# Tseitin clauses from each cell's truth table. Cut points of both netlists
# share one variable by name.

class Encoder:
    def __init__(self):
        self.solver = Cadical153()
        self.count = 0
        self.shared = {}
        self.tables = {}

    def new(self):
        self.count += 1
        return self.count

    def key_var(self, key):
        if key not in self.shared:
            self.shared[key] = self.new()
        return self.shared[key]

    def constant(self, value):
        variable = self.key_var(("const",))
        if ("const-set",) not in self.shared:
            self.shared[("const-set",)] = 1
            self.solver.add_clause([-variable])
        return -variable if value else variable

    def table(self, simulator, master, pin):
        key = (master, pin)
        if key not in self.tables:
            inputs = simulator.netlist.library[master]["inputs"]
            size = 1 << len(inputs)
            columns = []
            for index in range(len(inputs)):
                columns.append(np.array([(m >> index) & 1 for m in range(size)], dtype=np.uint8).astype(bool))
            function = simulator.function(master, pin)
            ones = np.ones(size, dtype=bool)
            result = function(ones, *columns)
            self.tables[key] = (len(inputs), [bool(bit) for bit in np.asarray(result, dtype=bool)])
        return self.tables[key]

    def gate(self, output, inputs, table):
        width, bits = table
        for combination in range(1 << width):
            clause = [(-inputs[i] if (combination >> i) & 1 else inputs[i]) for i in range(width)]
            clause.append(output if bits[combination] else -output)
            self.solver.add_clause(clause)


class Cone:
    """One netlist's logic as SAT variables, built on demand from the nets asked for."""

    def __init__(self, encoder, simulator, constants, override=None):
        self.encoder = encoder
        self.simulator = simulator
        self.constants = constants
        self.override = override if override is not None else {}
        self.memo = {}
        self.key_of = {net: key for key, net in simulator.variables.items()}

    def net(self, net):
        if net in self.override:
            return self.override[net]
        if net in self.memo:
            return self.memo[net]
        encoder = self.encoder
        if net is None or net == "1'b0":
            return encoder.constant(0)
        if net == "1'b1":
            return encoder.constant(1)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo or current in self.override:
                stack.pop()
                continue
            variable = self.leaf(current)
            if variable is not None:
                self.memo[current] = variable
                stack.pop()
                continue
            cell, pin = self.simulator.netlist.driver[current]
            master, pins = self.simulator.netlist.cells[cell]
            inputs = [pins.get(p, [None])[0] for p in self.simulator.netlist.library[master]["inputs"]]
            missing = [n for n in inputs if n and not n.startswith("1'b") and n not in self.memo and n not in self.override]
            if missing:
                stack.extend(missing)
                continue
            output = encoder.new()
            encoder.gate(output, [self.value_of(n) for n in inputs], encoder.table(self.simulator, master, pin))
            self.memo[current] = output
            stack.pop()
        return self.memo.get(net, self.override.get(net))

    def value_of(self, net):
        if net in self.override:
            return self.override[net]
        if net is None or net == "1'b0":
            return self.encoder.constant(0)
        if net == "1'b1":
            return self.encoder.constant(1)
        return self.memo[net]

    def leaf(self, net):
        encoder = self.encoder
        key = self.key_of.get(net)
        if key is not None:
            if key[0] == "port" and key[1] in self.constants:
                return encoder.constant(self.constants[key[1]])
            return encoder.key_var(key)
        source = self.simulator.netlist.driver.get(net)
        if source is None:
            return encoder.constant(0)
        master = self.simulator.netlist.cells[source[0]][0]
        kind = self.simulator.kind(master)
        if kind == "one":
            return encoder.constant(1)
        if kind in ("zero", "icg"):
            return encoder.constant(0)
        if kind != "comb":
            return encoder.key_var(("cut", source[0], source[1]))
        return None

    def point(self, points, key):
        point = points.points[key]
        if point[0] == "net":
            return self.net(point[1])
        data = self.net(point[1])
        state = self.net(point[2])
        enables = [self.net(n) for n in point[3]]
        encoder = self.encoder
        enable = encoder.new()
        encoder.solver.add_clause([-enable] + enables)
        for variable in enables:
            encoder.solver.add_clause([enable, -variable])
        output = encoder.new()
        # output = enable ? data : !state
        encoder.solver.add_clause([-enable, -data, output])
        encoder.solver.add_clause([-enable, data, -output])
        encoder.solver.add_clause([enable, state, output])
        encoder.solver.add_clause([enable, -state, -output])
        return output


def combine(encoder, operation, left, right):
    solver = encoder.solver
    if operation in ("andn", "orn"):
        right = -right
    output = encoder.new()
    if operation.startswith("and"):
        solver.add_clause([-output, left])
        solver.add_clause([-output, right])
        solver.add_clause([output, -left, -right])
    else:
        solver.add_clause([output, -left])
        solver.add_clause([output, -right])
        solver.add_clause([-output, left, right])
    return output


def resubstituted(encoder, cone, net, operation, other):
    """The mended net: its own driver's function, taken with another net by one gate."""
    simulator = cone.simulator
    cell, pin = simulator.netlist.driver[net]
    master, pins = simulator.netlist.cells[cell]
    inputs = [pins.get(p, [None])[0] for p in simulator.netlist.library[master]["inputs"]]
    variables = [cone.net(n) if n and not n.startswith("1'b") else encoder.constant(n == "1'b1") for n in inputs]
    original = encoder.new()
    encoder.gate(original, variables, encoder.table(simulator, master, pin))
    solver = encoder.solver
    if operation in ("andn", "orn"):
        other = -other
    output = encoder.new()
    if operation.startswith("and"):
        solver.add_clause([-output, original])
        solver.add_clause([-output, other])
        solver.add_clause([output, -original, -other])
    elif operation.startswith("or"):
        solver.add_clause([output, -original])
        solver.add_clause([output, -other])
        solver.add_clause([-output, original, other])
    else:
        for a in (0, 1):
            for b in (0, 1):
                solver.add_clause([original if a == 0 else -original, other if b == 0 else -other,
                                   output if a ^ b else -output])
    return output


def differ(encoder, left, right):
    variable = encoder.new()
    solver = encoder.solver
    solver.add_clause([-variable, left, right])
    solver.add_clause([-variable, -left, -right])
    return variable


# CHANGED POINTS

def changed_points(base, new, base_points, new_points, constants, log, budget=20000):
    """Points whose function differs, by simulation and then by SAT for those that simulate alike."""
    base_values = base.run()
    new_values = new.run()
    common = sorted(set(base_points.points) & set(new_points.points), key=repr)
    changed = []
    alike = []
    for key in common:
        if np.array_equal(base_points.value(key, base_values), new_points.value(key, new_values)):
            alike.append(key)
        else:
            changed.append(key)
    log(f"points: {len(common)} in both, {len(changed)} differ in simulation")
    encoder = Encoder()
    base_cone = Cone(encoder, base, constants)
    new_cone = Cone(encoder, new, constants)
    undecided = []
    for key in alike:
        if key[0] == "port" and key[1].startswith("scan_out"):
            continue
        left = base_cone.point(base_points, key)
        right = new_cone.point(new_points, key)
        miter = differ(encoder, left, right)
        encoder.solver.conf_budget(budget)
        result = encoder.solver.solve_limited(assumptions=[miter])
        if result is True:
            changed.append(key)
        elif result is None:
            undecided.append(key)
    log(f"points: {len(changed)} differ after SAT, {len(undecided)} undecided")
    return [key for key in changed if not (key[0] == "port" and key[1].startswith("scan_out"))], undecided


# PATTERNS
# Random values rarely reach a changed point (a read of one counter needs a
# 24-bit command match), so the solver supplies values that do.

def model_values(encoder, model):
    values = {}
    for key, variable in encoder.shared.items():
        if key[0] in ("port", "reg", "macro"):
            values[key] = 1 if variable in model else 0
        elif key[0] == "cut":
            values[key[1:]] = 1 if variable in model else 0
    return values


def difference_patterns(encoder, base_cone, new_cone, base_points, new_points, keys, per_point, seed):
    chooser = random.Random(seed)
    models = []
    for key in keys:
        miter = differ(encoder, base_cone.point(base_points, key), new_cone.point(new_points, key))
        shared = [k for k in encoder.shared if k[0] in ("port", "reg", "macro", "cut")]
        for _ in range(per_point):
            assumptions = [miter]
            for variable_key in chooser.sample(shared, min(8, len(shared))):
                variable = encoder.shared[variable_key]
                assumptions.append(variable if chooser.random() < 0.5 else -variable)
            if not encoder.solver.solve(assumptions=assumptions):
                if not encoder.solver.solve(assumptions=[miter]):
                    break
            models.append(model_values(encoder, set(v for v in encoder.solver.get_model() if v > 0)))
    return models


def pack(models, words, seed):
    """Each model is one bit of the first words; values that a model leaves open are random."""
    source = random.Random(seed)
    keys = set()
    for model in models:
        keys.update(model)
    patterns = {}
    count = min(len(models), words * 64)
    for key in keys:
        bits = np.array([model.get(key, source.getrandbits(1)) for model in models[:count]], dtype=np.uint8)
        bits = np.concatenate([bits, np.zeros((-count) % 64, dtype=np.uint8)])
        patterns[key] = np.packbits(bits, bitorder="little").view(np.uint64)
    return patterns


# RECTIFICATION
# A base net x mends a set of points if, for every input, one of its two
# values gives every point in its fanout the new netlist's value. Where only
# one does, that value is required of x's replacement.

def fanout_cells(simulator, net, limit):
    netlist = simulator.netlist
    seen_cells = set()
    stack = [net]
    points = set()
    while stack:
        current = stack.pop()
        for cell, pin in netlist.loads.get(current, []):
            master = netlist.cells[cell][0]
            if simulator.kind(master) != "comb":
                continue
            if cell in seen_cells:
                continue
            seen_cells.add(cell)
            if len(seen_cells) > limit:
                return None
            for out in netlist.library[master]["outputs"]:
                output = netlist.cells[cell][1].get(out, [None])[0]
                if output:
                    stack.append(output)
    return sorted(seen_cells, key=lambda name: simulator.position[name])


def fanin_nets(simulator, nets, depth):
    netlist = simulator.netlist
    found = {}
    frontier = list(nets)
    for level in range(depth):
        following = []
        for net in frontier:
            if net in found or net is None or net.startswith("1'b"):
                continue
            found[net] = level
            source = netlist.driver.get(net)
            if not source or source[0] == "PORT":
                continue
            master, pins = netlist.cells[source[0]]
            if simulator.kind(master) != "comb":
                continue
            for pin in netlist.library[master]["inputs"]:
                following.append(pins.get(pin, [None])[0])
        frontier = following
    return found


def points_reached(points, nets_reached):
    reached = []
    for key, point in points.points.items():
        if point[0] == "net" and point[1] in nets_reached:
            reached.append(key)
        elif point[0] == "next" and (point[1] in nets_reached or any(n in nets_reached for n in point[3])):
            reached.append(key)
    return reached


class Rectifier:
    def __init__(self, base, new, base_points, new_points, constants, log, patterns):
        self.base = base
        self.new = new
        self.base_points = base_points
        self.new_points = new_points
        self.constants = constants
        self.log = log
        self.patterns = patterns
        self.forced = {}
        self.available = set()
        self.skip_next = False
        self.refresh()

    def refresh(self):
        self.new_values = self.new.run(patterns=self.patterns)
        self.base_values = self.base.run(forced=self.forced, patterns=self.patterns)

    # RESUBSTITUTION
    # A mended net may also keep its own driver and take one more gate with a
    # net of the new netlist: x AND s, x AND NOT s, x OR s, x OR NOT s, x XOR s.
    OPERATIONS = {
        "and": lambda x, s: x & s, "andn": lambda x, s: x & ~s, "or": lambda x, s: x | s,
        "orn": lambda x, s: x | ~s, "xor": lambda x, s: x ^ s,
    }

    def force(self, net, root):
        if root.startswith("RESUB2:"):
            _, outer, inner, first, second = root.split(":", 4)
            outer, inner = self.OPERATIONS[outer], self.OPERATIONS[inner]

            def pick(term, values):
                kind, name = term.split("/", 1)
                return self.new_values[name] if kind == "n" else values[name]
            self.forced[net] = lambda original, values, first=first, second=second, outer=outer, inner=inner: \
                outer(original(), inner(pick(first, values), pick(second, values)))
        elif root.startswith("RESUB:"):
            _, operation, other = root.split(":", 2)
            function = self.OPERATIONS[operation]
            self.forced[net] = lambda original, values, other=other, function=function: function(original(), self.new_values[other])
        else:
            self.forced[net] = lambda original, values, root=root: self.new_values[root]

    def resubstitutions2(self, net, need, index, limit, pool):
        """x op (a op b), a and b nets of the patch, the new netlist or the base near x."""
        must_one, must_zero = need
        current = self.base_values[net]
        near = [n for n in fanin_nets(self.base, [net], 6) if n != net and not n.startswith("1'b")]
        terms = [("n", a, self.new_values[a]) for a in pool[:400] if a in self.new_values]
        terms += [("b", b, self.base_values[b]) for b in near[:200] if b in self.base_values]
        found = []
        for outer in ("or", "andn", "and", "orn"):
            outer_function = self.OPERATIONS[outer]
            # the term must be 1 where x alone fails one way and 0 where it fails the other
            result_if_one = outer_function(current, self.base.ones)
            result_if_zero = outer_function(current, self.base.zeros)
            need_one = (~result_if_zero & must_one) | (result_if_zero & must_zero)
            need_zero = (~result_if_one & must_one) | (result_if_one & must_zero)
            if np.any(need_one & need_zero):
                continue
            for i, (kind_a, a, value_a) in enumerate(terms):
                for kind_b, b, value_b in terms[i + 1:]:
                    for inner in ("and", "andn"):
                        term = self.OPERATIONS[inner](value_a, value_b)
                        if np.any(~term & need_one) or np.any(term & need_zero):
                            continue
                        cost = 2
                        cones = []
                        for kind, name in ((kind_a, a), (kind_b, b)):
                            if kind == "n":
                                cone = self.patch_cone(name, index, limit)
                                if cone is None:
                                    cost = None
                                    break
                                cost += len(cone[0])
                                cones.append(cone)
                        if cost is None:
                            continue
                        gates = [g for cone in cones for g in cone[0]]
                        leaves = {}
                        for cone in cones:
                            leaves.update(cone[1])
                        found.append((cost, f"RESUB2:{outer}:{inner}:{kind_a}/{a}:{kind_b}/{b}", (gates, leaves)))
                        if len(found) > 30:
                            return sorted(found, key=lambda item: (item[0], item[1]))
        return sorted(found, key=lambda item: (item[0], item[1]))

    def resubstitutions(self, net, need, index, limit, pool):
        must_one, must_zero = need
        current = self.base_values[net]
        found = []
        for other in pool:
            value = self.new_values.get(other)
            if value is None:
                continue
            for operation, function in self.OPERATIONS.items():
                result = function(current, value)
                if np.any(~result & must_one) or np.any(result & must_zero):
                    continue
                cone = self.patch_cone(other, index, limit)
                if cone is not None:
                    found.append((len(cone[0]) + 1, f"RESUB:{operation}:{other}", cone))
                break
        found.sort(key=lambda item: (item[0], item[1]))
        return found

    def resubstitution_pool(self, keys, depth):
        nets = set(self.available)
        start = []
        for key in keys:
            if key in self.new_points.points:
                start.extend(self.new_points.nets(key))
        nets.update(fanin_nets(self.new, start, depth))
        return sorted(net for net in nets if net and not net.startswith("1'b"))

    def fanout_points(self, net, cells):
        reached = {net}
        netlist = self.base.netlist
        for cell in cells:
            master, pins = netlist.cells[cell]
            for out in netlist.library[master]["outputs"]:
                if pins.get(out, [None])[0]:
                    reached.add(pins[out][0])
        return points_reached(self.base_points, reached), reached

    def requirement(self, net, cells, keys, skip_next=False):
        """On and off sets required of a replacement for net, or None where no value serves."""
        words = self.base.words
        ones = self.base.ones
        result = []
        for value in (np.zeros(words, np.uint64), ones.copy()):
            values = dict(self.base_values)
            values[net] = value
            for cell in cells:
                self.base.evaluate_cell(cell, values, self.forced)
            result.append(values)
        must_one = np.zeros(words, np.uint64)
        must_zero = np.zeros(words, np.uint64)
        for key in keys:
            if skip_next and self.base_points.points.get(key, ("net",))[0] == "next":
                continue
            if key not in self.new_points.points:
                return None
            target = self.new_points.value(key, self.new_values)
            wrong_zero = self.base_points.value(key, result[0]) ^ target
            wrong_one = self.base_points.value(key, result[1]) ^ target
            if np.any(wrong_zero & wrong_one):
                return None
            must_one |= wrong_zero
            must_zero |= wrong_one
        return must_one, must_zero

    def candidates(self, changed, depth, limit, skip_next=False):
        base = self.base
        start = [net for key in changed for net in self.base_points.nets(key)]
        nets = fanin_nets(base, start, depth)
        found = []
        for net, level in nets.items():
            source = base.netlist.driver.get(net)
            if not source or source[0] == "PORT" or base.kind(base.netlist.cells[source[0]][0]) != "comb":
                continue
            cells = fanout_cells(base, net, limit)
            if cells is None:
                continue
            keys, reached = self.fanout_points(net, cells)
            covered = [key for key in keys if key in changed]
            if not covered:
                continue
            need = self.requirement(net, cells, keys, skip_next)
            if need is None:
                continue
            found.append((len(covered), -len(cells), net, cells, keys, reached, need))
        found.sort(key=lambda item: (-item[0], -item[1], item[2]))
        self.log(f"candidates: {len(nets)} nets within {depth} levels, {len(found)} can mend, best mends {found[0][0] if found else 0}")
        return found

    # REPLACEMENT
    # The replacement is a net of the new netlist that meets the requirement,
    # built from nets that the base already has wherever their values agree.

    def base_index(self, excluded):
        index = defaultdict(list)
        netlist = self.base.netlist
        for net, value in self.base_values.items():
            if net in excluded or net.startswith("1'b"):
                continue
            source = netlist.driver.get(net)
            if source and source[0] != "PORT" and source[0].startswith("spare_"):
                continue
            index[value.tobytes()].append(net)
        return index

    def patch_cone(self, root, index, limit):
        netlist = self.new.netlist
        zeros = self.base.zeros.tobytes()
        ones = self.base.ones.tobytes()
        gates = []
        leaves = {}
        seen = set()
        stack = [root]
        key_of = {net: key for key, net in self.new.variables.items()}
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.available:
                leaves[net] = ("patch", net)
                continue
            value = self.new_values.get(net, self.new.zeros)
            signature = value.tobytes()
            if net.startswith("1'b") or signature in (zeros, ones):
                leaves[net] = ("const", signature == ones)
                continue
            if signature in index:
                leaves[net] = ("net", index[signature], False)
                continue
            inverse = (~value).tobytes()
            if inverse in index and net != root:
                leaves[net] = ("net", index[inverse], True)
                continue
            key = key_of.get(net)
            source = netlist.driver.get(net)
            if key is not None or not source or source[0] == "PORT" or self.new.kind(netlist.cells[source[0]][0]) != "comb":
                base_net = self.base.variables.get(key) if key else None
                if base_net is None:
                    return None
                leaves[net] = ("net", [base_net], False)
                continue
            gates.append(source[0])
            if len(gates) > limit:
                return None
            master, pins = netlist.cells[source[0]]
            for pin in netlist.library[master]["inputs"]:
                stack.append(pins.get(pin, [None])[0] or "1'b0")
        return gates, leaves

    def replacements(self, need, index, limit, current):
        """Nets that meet the requirement, the nearest to the replaced net's own values first."""
        must_one, must_zero = need
        found = []
        matching = []
        for net, value in self.new_values.items():
            if net.startswith("1'b"):
                continue
            if np.any(~value & must_one) or np.any(value & must_zero):
                continue
            distance = int(sum(bin(int(word)).count("1") for word in (value ^ current)))
            matching.append((distance, net))
        matching.sort()
        for distance, net in matching[:60]:
            value = self.new_values[net]
            cone = self.patch_cone(net, index, limit)
            if cone is not None:
                found.append((len(cone[0]) + sum(1 for leaf in cone[1].values() if leaf[0] == "net" and leaf[2]), net, cone))
        found.sort(key=lambda item: (item[0], item[1]))
        return found

    # PROOF
    def counterexample(self, fixes, keys):
        """A pattern on which the mended base differs from the new netlist at one of keys, or None."""
        encoder = Encoder()
        new_cone = Cone(encoder, self.new, self.constants)
        override = {}
        base_cone = Cone(encoder, self.base, self.constants, override)
        patch_nets = {}
        for net, root, gates, leaves in fixes:
            leaf_override = {}
            for leaf, description in leaves.items():
                if description[0] == "const":
                    leaf_override[leaf] = encoder.constant(1 if description[1] else 0)
                elif description[0] == "patch":
                    leaf_override[leaf] = patch_nets[leaf] if leaf in patch_nets else new_cone.net(leaf)
                else:
                    chosen = description[1][0]
                    variable = base_cone.net(chosen)
                    leaf_override[leaf] = -variable if description[2] else variable
            patch = Cone(encoder, self.new, self.constants, leaf_override)
            if root.startswith("RESUB2:"):
                _, outer, inner, first, second = root.split(":", 4)
                variables = []
                for term_name in (first, second):
                    kind, name = term_name.split("/", 1)
                    variables.append(patch.net(name) if kind == "n" else base_cone.net(name))
                term = combine(encoder, inner, variables[0], variables[1])
                override[net] = resubstituted(encoder, base_cone, net, outer, term)
            elif root.startswith("RESUB:"):
                _, operation, other = root.split(":", 2)
                override[net] = resubstituted(encoder, base_cone, net, operation, patch.net(other))
            else:
                override[net] = patch.net(root)
            for gate in gates:
                master, pins = self.new.netlist.cells[gate]
                for pin in self.new.netlist.library[master]["outputs"]:
                    output = pins.get(pin, [None])[0]
                    if output:
                        patch_nets[output] = patch.net(output)
        for key in keys:
            if self.skip_next and self.base_points.points[key][0] == "next":
                continue
            miter = differ(encoder, base_cone.point(self.base_points, key), new_cone.point(self.new_points, key))
            if encoder.solver.solve(assumptions=[miter]):
                self.failed_key = key
                self.failed_state = (encoder, base_cone, new_cone, set(v for v in encoder.solver.get_model() if v > 0))
                return model_values(encoder, set(v for v in encoder.solver.get_model() if v > 0))
        return None


def rectify(base, new, base_points, new_points, constants, changed, log, depth=8, limit=600, patch_limit=80, seed=1):
    encoder = Encoder()
    base_cone = Cone(encoder, base, constants)
    new_cone = Cone(encoder, new, constants)
    models = difference_patterns(encoder, base_cone, new_cone, base_points, new_points, changed, 2, seed)
    patterns = pack(models, base.words // 2, seed)
    log(f"patterns: {len(models)} from the solver, {base.words * 64} in all")
    rectifier = Rectifier(base, new, base_points, new_points, constants, log, patterns)
    fixes = []
    # A register that the base clocks through a gate and the new netlist does
    # not is loaded every cycle after the ECO: its gate's enable pin is tied
    # high, and its D is mended below with the others.
    cell_of = {register_name(cell): cell for cell, (master, pins) in base.netlist.cells.items()
               if base.kind(master) == "seq"}
    opened = {}
    for key in changed:
        point = base_points.points.get(key)
        if key[0] == "D" and point and point[0] == "next" and new_points.points[key][0] == "net":
            gate = clock_gate_of(base, cell_of[key[1]])
            opened.setdefault(gate, []).append(key)
    for gate, keys in sorted(opened.items()):
        gate_pins = base.netlist.cells[gate][1]
        clocked = 0
        for key in base_points.points:
            point = base_points.points[key]
            if point[0] == "next" and key[0] == "D" and point[3] and point[3][0] == gate_pins["ENA"][0] \
                    and clock_gate_of(base, cell_of[key[1]]) == gate:
                base_points.points[key] = ("next", point[1], point[2], ["1'b1"])
                clocked += 1
        log(f"clock gate {gate}: enable tied high, its {clocked} registers load every cycle")
    rectifier.opened_gates = sorted(opened)
    rectifier.refresh()
    # Clock gate enables first, with the registers behind them left open, then
    # every point with the enables mended.
    enables = [key for key in changed if key[0] == "ENA"]
    left = enables or list(changed)
    rectifier.skip_next = bool(enables)
    rounds = 0
    while rounds < 200:
        if not left:
            if not rectifier.skip_next:
                break
            rectifier.skip_next = False
            mended = {key for fix in fixes for key in fix[4]}
            left = [key for key in changed if key[0] != "ENA"]
            left = [key for key in left if not np.array_equal(
                base_points.value(key, rectifier.base_values), new_points.value(key, rectifier.new_values))
                or rectifier.counterexample(fixes_only(fixes), [key]) is not None]
            log(f"enables mended, {len(left)} points left")
            continue
        rounds += 1
        found = rectifier.candidates(set(left), depth, limit, rectifier.skip_next)
        if not found:
            found = rectifier.candidates(set(left), depth + 6, limit * 5, rectifier.skip_next)
        if not found:
            raise SystemExit(f"FAIL: no single net mends {left[:4]}")
        chosen = None
        for covered, _, net, cells, keys, reached, need in found[:40]:
            need = rectifier.requirement(net, cells, keys, rectifier.skip_next)
            if need is None:
                continue
            index = rectifier.base_index(reached - {net})
            options = rectifier.replacements(need, index, patch_limit, rectifier.base_values[net])
            pool = rectifier.resubstitution_pool(keys, 6)
            options = sorted(options + rectifier.resubstitutions(net, need, index, patch_limit, pool),
                             key=lambda item: (item[0], item[1]))
            if not options or options[0][0] > 3:
                options = sorted(options + rectifier.resubstitutions2(net, need, index, patch_limit, pool),
                                 key=lambda item: (item[0], item[1]))
            tried = 0
            while options and tried < 6 and chosen is None:
                cost, root, (gates, leaves) = options.pop(0)
                tried += 1
                trial = fixes_only(fixes) + [(net, root, gates, leaves)]
                failure = rectifier.counterexample(trial, keys)
                if failure is None:
                    chosen = (net, root, gates, leaves, keys, covered, cost)
                    break
                log(f"  {net} by {root}: counterexample at {rectifier.failed_key}, pattern added")
                models.insert(0, failure)
                rectifier.patterns = pack(models, base.words // 2, seed)
                rectifier.refresh()
                need = rectifier.requirement(net, cells, keys, rectifier.skip_next)
                if need is None:
                    break
                index = rectifier.base_index(reached - {net})
                options = rectifier.replacements(need, index, patch_limit, rectifier.base_values[net])
                options = sorted(options + rectifier.resubstitutions(net, need, index, patch_limit, pool),
                                 key=lambda item: (item[0], item[1]))
            if chosen:
                break
        if chosen is None:
            continue
        net, root, gates, leaves, keys, covered, cost = chosen
        fixes.append((net, root, gates, leaves, keys))
        rectifier.force(net, root)
        for gate in gates:
            master, pins = new.netlist.cells[gate]
            for pin in new.netlist.library[master]["outputs"]:
                if pins.get(pin, [None])[0]:
                    rectifier.available.add(pins[pin][0])
        rectifier.refresh()
        left = [key for key in left if key not in keys]
        log(f"fix {len(fixes)}: base net {net} takes new net {root}: {len(gates)} gates, "
            f"{len(leaves)} inputs, mends {covered} points, {len(left)} left")
    if left:
        raise SystemExit(f"FAIL: {len(left)} changed points left unmended")
    return fixes_only(fixes), rectifier


def gate_register(simulator, name):
    for cell in simulator.netlist.cells:
        if register_name(cell) == name and simulator.kind(simulator.netlist.cells[cell][0]) == "seq":
            return cell
    raise KeyError(name)


def fixes_only(fixes):
    return [fix[:4] for fix in fixes]


# PAIRS
# A counter whose clear enters through two nets (its sum and its saturation
# term) has no single mending net, and each of its bits then takes a gate of
# its own. Such a group of fixes, all with the same further net s, is tried
# again as two nets of the base, each taken with s through one gate.

def rebuild(base, new, base_points, new_points, constants, changed, fixes, log, seed=1):
    encoder = Encoder()
    models = difference_patterns(encoder, Cone(encoder, base, constants), Cone(encoder, new, constants),
                                 base_points, new_points, changed, 2, seed)
    rectifier = Rectifier(base, new, base_points, new_points, constants, log, pack(models, base.words // 2, seed))
    rectifier.models = models
    for net, root, gates, leaves in fixes:
        rectifier.force(net, root)
    rectifier.refresh()
    return rectifier


def compact(rectifier, fixes, log, depth=4, limit=200):
    base = rectifier.base
    groups = {}
    for index, (net, root, gates, leaves) in enumerate(fixes):
        if root.startswith("RESUB:") and not gates:
            groups.setdefault(root.split(":", 2)[2], []).append(index)
    kept = list(fixes)
    for other, members in sorted(groups.items()):
        if len(members) < 4:
            continue
        nets = {fixes[i][0] for i in members}
        keys = set()
        for net in nets:
            cells = fanout_cells(base, net, limit)
            keys.update(rectifier.fanout_points(net, cells)[0])
        start = [n for key in keys for n in rectifier.base_points.nets(key)]
        near = [n for n, level in fanin_nets(base, start, depth).items()
                if n not in nets and base.netlist.driver.get(n, ("PORT",))[0] != "PORT"
                and base.netlist.driver[n][0] in base.netlist.cells
                and base.kind(base.netlist.cells[base.netlist.driver[n][0]][0]) == "comb"]
        stems = {re.sub(r"\[\d+\]$", "", key[1]) for key in keys}
        allowed = {key for key in rectifier.base_points.points
                   if key[0] == "D" and re.sub(r"\[\d+\]$", "", key[1]) in stems}
        reach = {}
        for net in near:
            cells = fanout_cells(base, net, limit)
            if cells is None:
                continue
            net_keys = rectifier.fanout_points(net, cells)[0]
            if net_keys and set(net_keys) <= allowed:
                reach[net] = cells
        rest = [fix for fix in kept if fix[0] not in nets]
        value = rectifier.new_values[other]
        found = None
        names = sorted(reach)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                covered = set(rectifier.fanout_points(first, reach[first])[0]) | \
                    set(rectifier.fanout_points(second, reach[second])[0])
                if not covered >= keys:
                    continue
                for op_first in Rectifier.OPERATIONS:
                    for op_second in Rectifier.OPERATIONS:
                        if pair_matches(rectifier, first, op_first, second, op_second, other, reach, covered, nets):
                            leaves = dict(fixes[members[0]][3])
                            trial = rest + [(first, f"RESUB:{op_first}:{other}", [], leaves),
                                            (second, f"RESUB:{op_second}:{other}", [], leaves)]
                            if rectifier.counterexample(trial, sorted(covered)) is None:
                                found = trial[-2:]
                                break
                    if found:
                        break
                if found:
                    break
            if found:
                break
        if found:
            log(f"pair: {len(members)} one-bit fixes with {other} become {found[0][0]} and {found[1][0]}")
            kept = rest + found
        else:
            log(f"pair: none found for the {len(members)} fixes with {other}")
    return kept


def pair_matches(rectifier, first, op_first, second, op_second, other, reach, keys, replaced):
    base = rectifier.base
    forced = {net: value for net, value in rectifier.forced.items() if net not in replaced}
    s_value = rectifier.new_values[other]
    for net, operation in ((first, op_first), (second, op_second)):
        function = Rectifier.OPERATIONS[operation]
        forced[net] = lambda original, values, function=function: function(original(), s_value)
    cells = set(reach[first]) | set(reach[second])
    for net in list((first, second)) + sorted(replaced):
        cells.add(base.netlist.driver[net][0])
    values = dict(rectifier.base_values)
    for cell in sorted(cells, key=lambda name: base.position[name]):
        base.evaluate_cell(cell, values, forced)
    for key in keys:
        if not np.array_equal(rectifier.base_points.value(key, values),
                              rectifier.new_points.value(key, rectifier.new_values)):
            return False
    return True
