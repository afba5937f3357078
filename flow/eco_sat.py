"""Exact endpoint comparison for the ECO: a SAT miter of two cones over leaves shared by name.

Each gate becomes clauses from its Liberty function (an irredundant cover of the function and of
its complement, computed from the truth table). Register outputs, ports and macro outputs are
leaves, keyed as the simulation keys them, so that a leaf of the same name in both netlists is
one variable. An endpoint is proved equal when the miter is unsatisfiable; otherwise the model
gives a counterexample, a value for every leaf in the two cones. A miter that the solver gives
up on is undecided, and the caller must treat it as a difference without a counterexample.
"""

import hashlib
import random

import pycosat

from eco_netlist import CONSTANTS


def truth_table(function, names):
    """The function's truth table as an integer over the 2**k rows, pin i being bit i of the row."""
    rows = 1 << len(names)
    mask = (1 << rows) - 1
    known = {}
    for index, name in enumerate(names):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        known[name] = pattern
    return function(known, mask) & mask, rows


def swapped(table, rows, first, second):
    """The truth table with two of its pins exchanged."""
    result = 0
    for row in range(rows):
        if table >> row & 1:
            a = row >> first & 1
            b = row >> second & 1
            other = row & ~(1 << first) & ~(1 << second) | b << first | a << second
            result |= 1 << other
    return result


def isop(lower, upper, count):
    """Minato-Morreale irredundant sum of products: cubes covering lower and inside upper.

    Truth tables over the first count variables; a cube is a dict of variable to polarity.
    """
    if lower == 0:
        return []
    rows = 1 << count
    full = (1 << rows) - 1
    if upper & full == full:
        return [{}]
    variable = count - 1
    half = 1 << variable
    low_mask = 0
    for row in range(rows):
        if not row >> variable & 1:
            low_mask |= 1 << row

    def cofactor(table, value):
        part = table & low_mask if value == 0 else (table >> half) & low_mask
        return part

    lower0, lower1 = cofactor(lower, 0), cofactor(lower, 1)
    upper0, upper1 = cofactor(upper, 0), cofactor(upper, 1)
    # Variables of the cofactors keep their index; the top one is simply absent there.
    cubes0 = isop(lower0 & ~upper1 & low_mask, upper0, variable)
    cover0 = cover(cubes0, variable)
    cubes1 = isop(lower1 & ~upper0 & low_mask, upper1, variable)
    cover1 = cover(cubes1, variable)
    rest_lower = (lower0 & ~cover0 | lower1 & ~cover1) & low_mask
    cubes_both = isop(rest_lower, upper0 & upper1 & low_mask, variable)
    result = [{**cube, variable: 0} for cube in cubes0]
    result += [{**cube, variable: 1} for cube in cubes1]
    result += cubes_both
    return result


def cover(cubes, count):
    rows = 1 << count
    table = 0
    for cube in cubes:
        for row in range(rows):
            if all((row >> variable & 1) == value for variable, value in cube.items()):
                table |= 1 << row
    return table


class Encoder:
    """One variable space for both netlists: gates are hashed by function and input literals, and
    a gate whose simulation signature matches an earlier net is merged with it once a local
    miter proves them equal (as in SAT sweeping). Clauses are kept by output variable."""

    def __init__(self, held=None, window=12, sweep_limit=20000):
        self.count = 1  # variable 1 is the constant true
        self.leaves = {}
        self.templates = {}
        self.held = dict(held or {})
        self.clauses = {}
        self.fanin = {}
        self.strash = {}
        self.signatures = {}
        self.window = window
        self.sweep_limit = sweep_limit
        self.merged = 0
        self.refuted = 0

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
            self.fanin[self.leaves[key]] = ()
        return self.leaves[key]

    def template(self, simulation, master, pin):
        item = (master, pin)
        if item not in self.templates:
            function, names = simulation.function(master, pin)
            table, rows = truth_table(function, names)
            full = (1 << rows) - 1
            on = isop(table, table, len(names))
            off = isop(full & ~table, full & ~table, len(names))
            if cover(on, len(names)) != table or cover(off, len(names)) != full & ~table:
                raise ValueError(f"cover of {master}/{pin} does not match its function")
            # Pins that the function treats alike (the inputs of a NAND, say) form groups whose
            # literals are sorted before hashing, since the layout's repair swaps like pins.
            groups = []
            for index in range(len(names)):
                for group in groups:
                    if swapped(table, rows, group[0], index) == table:
                        group.append(index)
                        break
                else:
                    groups.append([index])
            kind = None
            if len(names) == 1:
                kind = "buffer" if table == 2 else "inverter" if table == 1 else None
            self.templates[item] = (names, on, off, (table, rows), kind, [group for group in groups if len(group) > 1])
        return self.templates[item]

    def gate(self, template, literals):
        names, on, off, function, kind, groups = template
        if kind == "buffer":
            return literals[0], None
        if kind == "inverter":
            return -literals[0], None
        ordered = list(literals)
        for group in groups:
            for index, literal in zip(group, sorted(literals[index] for index in group)):
                ordered[index] = literal
        key = (function, tuple(ordered))
        if key in self.strash:
            return self.strash[key], None
        output = self.variable()
        clauses = []
        for cubes, sign in ((on, output), (off, -output)):
            for cube in cubes:
                clause = []
                satisfied = False
                for variable, value in cube.items():
                    literal = -literals[variable] if value else literals[variable]
                    if literal == 1:
                        satisfied = True
                        break
                    if literal != -1:
                        clause.append(literal)
                if not satisfied:
                    clauses.append(clause + [sign])
        self.clauses[output] = clauses
        self.fanin[output] = tuple({abs(literal) for literal in literals if abs(literal) != 1})
        self.strash[key] = output
        return output, key

    def gather(self, literals, depth=None):
        """Clauses of the cones of the given literals, down to depth gates if given."""
        clauses = [[1]]
        seen = set()
        level = [abs(literal) for literal in literals]
        steps = 0
        while level and (depth is None or steps <= depth):
            following = []
            for variable in level:
                if variable in seen:
                    continue
                seen.add(variable)
                clauses.extend(self.clauses.get(variable, ()))
                following.extend(self.fanin.get(variable, ()))
            level = following
            steps += 1
        return clauses

    def equal(self, a, b, depth, limit):
        """"equal", "differ" with a model, or "undecided" for two literals."""
        if a == b:
            return "equal", None
        if a == -b:
            return "differ", None
        clauses = self.gather([a, b], depth)
        clauses.append([a, b])
        clauses.append([-a, -b])
        result = pycosat.solve(clauses, prop_limit=limit)
        if result == "UNSAT":
            return "equal", None
        if result == "UNKNOWN":
            return "undecided", None
        return "differ", result

    def sweep(self, literal, signature, mask):
        """The literal of an earlier net proved equal to this one, else the literal itself."""
        polarity = 1
        if signature & 1:
            signature ^= mask
            polarity = -1
        candidates = self.signatures.setdefault(signature, [])
        for candidate in candidates[-4:]:
            verdict, _ = self.equal(polarity * literal, candidate, self.window, self.sweep_limit)
            if verdict != "equal":
                # A difference inside the window may come from its free cut points.
                verdict, _ = self.equal(polarity * literal, candidate, None, 10 * self.sweep_limit)
            if verdict == "equal":
                self.merged += 1
                return polarity * candidate
            self.refuted += 1
        candidates.append(polarity * literal)
        return literal


class Cones:
    """One netlist's nets as literals of the shared encoder."""

    def __init__(self, encoder, simulation, sweep=True):
        self.encoder = encoder
        self.simulation = simulation
        self.design = simulation.design
        self.variables = {}
        self.sweeping = sweep

    def net(self, net):
        """The literal of a net, encoding its cone on first use."""
        encoder = self.encoder
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.variables:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.variables[current] = 1 if CONSTANTS[current] else -1
                stack.pop()
                continue
            key = self.simulation.leaf_key(current)
            if key is not None:
                if key in encoder.held:
                    self.variables[current] = 1 if encoder.held[key] else -1
                else:
                    self.variables[current] = encoder.leaf(key)
                stack.pop()
                continue
            inst, pin = self.design.driver[current]
            master, pins = self.design.instances[inst]
            template = encoder.template(self.simulation, master, pin)
            inputs = [pins[name] for name in template[0]]
            waiting = [item for item in inputs if item not in self.variables]
            if waiting:
                stack.extend(waiting)
                continue
            literal, fresh = encoder.gate(template, [self.variables[item] for item in inputs])
            if fresh is not None and self.sweeping:
                value = self.simulation.net(current)[0]
                if 0 < value < self.simulation.mask:
                    literal = encoder.sweep(literal, value, self.simulation.mask)
                    # A later gate of the same inputs takes the merged literal too.
                    encoder.strash[fresh] = literal
            self.variables[current] = literal
            stack.pop()
        return self.variables[net]


def compare(left, left_net, right, right_net, limit=200000, samples=0, seed=1):
    """Whether two nets are equal for every value of the leaves.

    Returns ("equal", None), ("differ", [{leaf key: 0 or 1}, ...]) or ("undecided", None). Where
    they differ, up to samples more counterexamples are drawn, each with a random half of the
    cone's leaves fixed at random values, so that the vectors do not all share one corner.
    """
    encoder = left.encoder
    a = left.net(left_net)
    b = right.net(right_net)
    if a == b:
        return "equal", None
    if a == -b:
        return "differ", [{}]
    clauses = encoder.gather([a, b])
    clauses.append([a, b])
    clauses.append([-a, -b])
    result = pycosat.solve(clauses, prop_limit=limit)
    if result == "UNSAT":
        return "equal", None
    if result == "UNKNOWN":
        return "undecided", None
    names = {variable: key for key, variable in encoder.leaves.items()}

    def vector(model):
        return {names[abs(literal)]: int(literal > 0) for literal in model if abs(literal) in names}

    found = [vector(result)]
    leaves = sorted({abs(literal) for clause in clauses for literal in clause if abs(literal) in names})
    generator = random.Random(hashlib.sha256(str(seed).encode()).digest())
    for _ in range(samples):
        fixed = [[variable if generator.random() < 0.5 else -variable]
                 for variable in leaves if generator.random() < 0.5]
        model = pycosat.solve(clauses + fixed, prop_limit=limit)
        if isinstance(model, list):
            found.append(vector(model))
    return "differ", found
