#!/usr/bin/env python3
"""Changed logic between the release's synthesized netlist and the patched one.

Logic is compared down to ports, register outputs (registers by name, without
the suffix that tells their kind), macro and clock gate outputs and ties. A
net of the patched netlist equals a release net when both have the same
structural key (function and pin of the driving cell and the keys of its
inputs; sizes, threshold voltages and buffers left out), or, where synthesis
ordered the same logic differently, when both give the same values over random
simulation and a SAT solver (yices-sat) proves them equal.

An end point (register input, clock gate or macro input, output port) that
is not equal is changed. Its new logic is the patched netlist's cone back to
the first nets that equal a release net, and those nets are taken from the
release netlist by their driving instance, which the database keeps. Writes
the edit as a Tcl file for eco/eco1.tcl and a summary.
"""
import argparse
import multiprocessing
import gzip
import os
import random
import subprocess
import tempfile
import time
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "rd_out", "rdata_out", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
TERM = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+)(\s*\[(\d+)(?::(\d+))?\])?\s*")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.assigns = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            if head[0] in ("wire", "input", "output", "inout"):
                self.declare(head[0], head[1])
            elif head[0] == "assign":
                lhs, rhs = head[1].split("=", 1)
                for target, source in zip(self.bits(lhs), self.bits(rhs)):
                    self.assigns[target] = source
            else:
                self.instance(statement)
        if self.assigns:
            raise SystemExit(f"netlist_diff: {path} has assign statements, which this reader does not follow")

    @staticmethod
    def statements(body):
        start = 0
        escaped = False
        for index, char in enumerate(body):
            if char == "\\":
                escaped = True
            elif escaped and char.isspace():
                escaped = False
            elif char == ";" and not escaped:
                yield body[start:index].strip()
                start = index + 1

    def declare(self, kind, rest):
        match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\S+)\s*$", rest)
        if not match:
            raise SystemExit(f"netlist_diff: unread declaration '{kind} {rest}'")
        msb, lsb, name = match.groups()
        name = name.lstrip("\\")
        bits = [name] if msb is None else [f"{name}[{i}]" for i in self.span(int(msb), int(lsb))]
        self.widths[name] = (None if msb is None else (int(msb), int(lsb)))
        if kind == "input":
            self.inputs += bits
        elif kind == "output":
            self.outputs += bits

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            parts = []
            position = 0
            while position < len(inner):
                match = TERM.match(inner, position)
                if not match:
                    raise SystemExit(f"netlist_diff: unread term in '{expression[:80]}'")
                parts += self.term(match)
                position = match.end()
                if position < len(inner) and inner[position] == ",":
                    position += 1
            return parts
        match = TERM.fullmatch(expression)
        if not match:
            raise SystemExit(f"netlist_diff: unread expression '{expression[:80]}'")
        return self.term(match)

    def term(self, match):
        name, select, high, low = match.groups()
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", name)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            if "x" in digits.lower() or "z" in digits.lower():
                return ["const:x"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"const:{(value >> i) & 1}" for i in reversed(range(width))]
        name = name.lstrip("\\")
        if select and low is not None:
            return [f"{name}[{i}]" for i in self.span(int(high), int(low))]
        if select:
            return [f"{name}[{high}]"]
        width = self.widths.get(name)
        if width is None:
            return [name]
        return [f"{name}[{i}]" for i in self.span(*width)]

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"netlist_diff: unread statement '{statement[:80]}'")
        kind, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, flags=re.S):
            if not expression.strip():
                continue
            bits = self.bits(expression)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - offset}]"] = bit
        self.cells[name] = (kind, connections)
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base in OUTPUT_PINS:
                if net in self.driver:
                    raise SystemExit(f"netlist_diff: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def pair_unnamed_registers(release, patched):
    """Registers without a name (a few that synthesis makes up) are paired in
    the order of their numbers and given one name in both netlists. Returns
    the release instance of each such name."""
    def unnamed(netlist):
        return sorted((n for n, (k, _) in netlist.cells.items() if k.startswith(("DFF", "SDF")) and n.startswith("_")),
                      key=lambda n: int(n.strip("_")))

    def rename(netlist, old, new):
        if new in netlist.cells:
            raise SystemExit(f"netlist_diff: {new} is taken")
        cell = netlist.cells.pop(old)
        netlist.cells[new] = cell
        for pin, net in cell[1].items():
            if netlist.driver.get(net) == (old, pin):
                netlist.driver[net] = (new, pin)
            elif (old, pin) in netlist.loads[net]:
                netlist.loads[net][netlist.loads[net].index((old, pin))] = (new, pin)

    old, new = unnamed(release), unnamed(patched)
    if len(old) != len(new):
        raise SystemExit(f"netlist_diff: {len(old)} unnamed registers in the release netlist, {len(new)} in the patched one")
    original = {}
    for index, (release_name, patched_name) in enumerate(zip(old, new)):
        name = f"eco_unnamed_register_{index}"
        rename(release, release_name, name)
        rename(patched, patched_name, name)
        original[name] = release_name
    return original


def function(kind):
    """Cell type without its size and threshold voltage, which synthesis picks
    by timing and which do not change the logic."""
    match = re.match(r"^([A-Z0-9]+?)x(p?\d+[a-z]?)_ASAP7_75t_(L|SL|R)$", kind)
    if not match:
        raise SystemExit(f"netlist_diff: unread cell type {kind}")
    return match.group(1)


class Library:
    """Output functions of the kit's combinational cells, from Liberty."""

    GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")

    def __init__(self):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        self.functions = {}
        for name in sorted(os.listdir(platform)):
            if re.match(r"asap7sc7p5t_(%s)_(LVT|SLVT)_SS_nldm_\d+\.lib\.gz$" % "|".join(self.GROUPS), name):
                self.read(os.path.join(platform, name))
        if not self.functions:
            raise SystemExit(f"netlist_diff: no Liberty found in {platform}")

    def read(self, path):
        cell = pin = None
        direction = None
        with gzip.open(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == "output":
                    self.functions[(cell, pin)] = parse_function(match.group(1))

    def function(self, kind, pin):
        if kind.startswith("TIELO"):
            return ("const", 0)
        if kind.startswith("TIEHI"):
            return ("const", 1)
        tree = self.functions.get((kind, pin))
        if tree is None:
            raise SystemExit(f"netlist_diff: no function for {kind} {pin}")
        return tree


def parse_function(text):
    """Liberty function of !, * (or &), + (or |) and parentheses, as a tree."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|()]", text)
    position = 0

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", tuple(terms))

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and tokens[position] not in "+|)":
            if tokens[position] in "*&":
                position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", tuple(factors))

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if tokens[position] != ")":
                raise SystemExit(f"netlist_diff: unread function '{text}'")
            position += 1
            return inner
        if token in "01":
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"netlist_diff: unread function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    result = evaluate(tree[1][0], values, mask)
    for item in tree[1][1:]:
        value = evaluate(item, values, mask)
        result = result & value if kind == "and" else result | value
    return result


class Simulation:
    """Values of every net over random words at the leaves, shared by name."""

    WIDTH = 4096

    def __init__(self, netlist, keys, library, seed=1):
        self.netlist = netlist
        self.keys = keys
        self.library = library
        self.mask = (1 << self.WIDTH) - 1
        self.seed = seed
        self.value = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "const:1" else 0
        generator = random.Random(f"{self.seed}:{leaf}")
        return generator.getrandbits(self.WIDTH)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.keys.leaf(current)
            if leaf is not None:
                self.value[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            kind, connections = self.netlist.cells[name]
            missing = [n for p, n in connections.items() if p.split("[")[0] not in OUTPUT_PINS and n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.value[n] for p, n in connections.items() if p.split("[")[0] not in OUTPUT_PINS}
            self.value[current] = evaluate(self.library.function(kind, pin), values, self.mask)
            stack.pop()
        return self.value[net]


class Support:
    """Leaves that a net depends on, as a bit set over leaf numbers shared by
    both netlists."""

    def __init__(self, netlist, keys, numbers):
        self.netlist = netlist
        self.keys = keys
        self.numbers = numbers
        self.value = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.keys.leaf(current)
            if leaf is not None:
                self.value[current] = 0 if leaf[0] == "const" else 1 << self.numbers.setdefault(leaf, len(self.numbers))
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            inputs = [n for p, n in self.netlist.cells[name][1].items() if p.split("[")[0] not in OUTPUT_PINS]
            missing = [n for n in inputs if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            total = 0
            for n in inputs:
                total |= self.value[n]
            self.value[current] = total
            stack.pop()
        return self.value[net]


class Prover:
    """Equality of a patched and a release net by SAT, with nets already
    known equal as shared variables."""

    def __init__(self, release, patched, release_keys, patched_keys, library, known):
        self.netlists = {"r": (release, release_keys), "p": (patched, patched_keys)}
        self.library = library
        self.known = known
        self.calls = 0
        self.timeouts = 0
        self.timeout = 1.0

    def prove(self, patched_net, release_net):
        self.calls += 1
        limit = int(20000 * max(1.0, self.timeout))
        variables = {}
        clauses = []

        def new():
            variables["#"] = variables.get("#", 0) + 1
            return variables["#"]

        def shared(tag, net):
            if tag == "p" and net in self.known:
                tag, net = "r", self.known[net]
            netlist, keys = self.netlists[tag]
            leaf = keys.leaf(net)
            if leaf is not None:
                return ("leaf", leaf)
            return (tag, net)

        def tseitin(tree, pins):
            kind = tree[0]
            if kind == "pin":
                return pins[tree[1]]
            if kind == "const":
                v = new()
                clauses.append([v] if tree[1] else [-v])
                return v
            if kind == "not":
                return -tseitin(tree[1], pins)
            items = [tseitin(t, pins) for t in tree[1]]
            v = new()
            if kind == "and":
                for item in items:
                    clauses.append([-v, item])
                clauses.append([v] + [-item for item in items])
            else:
                for item in items:
                    clauses.append([v, -item])
                clauses.append([-v] + items)
            return v

        def net_variable(tag, net):
            top = shared(tag, net)
            stack = [top]
            while stack:
                key = stack[-1]
                if key in variables:
                    stack.pop()
                    continue
                if key[0] == "leaf":
                    v = new()
                    if key[1][0] == "const":
                        clauses.append([v] if key[1][1] == "const:1" else [-v])
                    variables[key] = v
                    stack.pop()
                    continue
                side, current = key
                netlist, _ = self.netlists[side]
                name, pin = netlist.driver[current]
                kind, connections = netlist.cells[name]
                inputs = {p: shared(side, n) for p, n in connections.items() if p.split("[")[0] not in OUTPUT_PINS}
                missing = [k for k in inputs.values() if k not in variables]
                if missing:
                    if len(variables) > limit:
                        return None
                    stack.extend(missing)
                    continue
                variables[key] = tseitin(self.library.function(kind, pin), {p: variables[k] for p, k in inputs.items()})
                stack.pop()
            return variables[top]

        a = net_variable("p", patched_net)
        b = net_variable("r", release_net) if a is not None else None
        if a is None or b is None:
            self.timeouts += 1
            return None
        # miter: a xor b
        m = new()
        clauses += [[-m, a, b], [-m, -a, -b], [m, -a, b], [m, a, -b], [m]]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {variables['#']} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            path = handle.name
        try:
            result = subprocess.run(["yices-sat", path], capture_output=True, text=True, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            self.timeouts += 1
            return None
        finally:
            os.unlink(path)
        answer = result.stdout.strip().splitlines()[-1:] if result.stdout else []
        if answer == ["unsat"]:
            return True
        if answer == ["sat"]:
            return False
        raise SystemExit(f"netlist_diff: yices-sat gave no answer ({result.returncode}): {result.stderr[:200]}")


def register_name(name):
    return SUFFIX.sub("", name)


class Keys:
    """Structural keys of nets, interned as small integers."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.key = {}
        self.inputs = set(netlist.inputs)

    def leaf(self, net):
        if net.startswith("const:"):
            return ("const", net)
        if net in self.inputs:
            return ("input", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        kind = self.netlist.cells[name][0]
        if SEQUENTIAL.match(kind):
            return ("register", register_name(name), pin) if not kind.startswith("ICG") else ("gate", name, pin)
        if MACRO.match(kind):
            return ("macro", name, pin)
        return None

    def of(self, net):
        if net in self.key:
            return self.key[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.key:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.key[current] = self.intern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            kind, connections = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in connections.items() if p.split("[")[0] not in OUTPUT_PINS)
            missing = [n for _, n in inputs if n not in self.key]
            if missing:
                stack.extend(missing)
                continue
            family = function(kind)
            if family == "BUF":
                self.key[current] = self.key[inputs[0][1]]
            else:
                self.key[current] = self.intern((family, pin, tuple((p, self.key[n]) for p, n in inputs)))
            stack.pop()
        return self.key[net]

    def intern(self, item):
        if item not in self.table:
            self.table[item] = len(self.table)
        return self.table[item]


def end_points(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    points = []
    for name, (kind, connections) in netlist.cells.items():
        if SEQUENTIAL.match(kind) or MACRO.match(kind):
            owner = register_name(name) if kind.startswith(("DFF", "SDF")) else name
            for pin, net in sorted(connections.items()):
                if pin.split("[")[0] not in OUTPUT_PINS:
                    points.append((("cell", owner, pin), net))
    for port in netlist.outputs:
        points.append((("port", port), port))
    return dict(points)


CHECK_CHUNK = None


def run_chunk(index):
    check, chunks = CHECK_CHUNK
    return check(chunks[index])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("edit", help="Tcl file of the edit")
    parser.add_argument("--summary", help="JSON summary")
    parser.add_argument("--sat-seconds", type=float, default=1.0, help="time limit of one SAT call")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes for the proofs")
    parser.add_argument("--no-end-point-proofs", action="store_true",
                        help="take every end point whose values agree as undecided, without a SAT call")
    parser.add_argument("--undecided", choices=("changed", "unchanged"), default="changed",
                        help="how an end point is taken whose proof runs out of time after its values agreed "
                             "over random simulation; 'unchanged' leaves the proof to sign-off's equivalence check")
    args = parser.parse_args()

    release = Netlist(args.release)
    patched = Netlist(args.patched)
    unnamed = pair_unnamed_registers(release, patched)
    table = {}
    release_keys = Keys(release, table)
    patched_keys = Keys(patched, table)

    release_points = end_points(release)
    patched_points = end_points(patched)
    # Registers that only the patched netlist has are added as new cells.
    release_registers = {register_name(n) for n, (k, _) in release.cells.items() if k.startswith(("DFF", "SDF"))}
    added_registers = {register_name(n) for n, (k, _) in patched.cells.items()
                       if k.startswith(("DFF", "SDF")) and register_name(n) not in release_registers}
    added = sorted(p for p in set(patched_points) - set(release_points) if p[0] != "cell" or p[1] not in added_registers)
    removed = sorted(set(release_points) - set(patched_points))
    if added or removed:
        for point in added[:20]:
            print(f"netlist_diff: end point only in the patched netlist: {point}")
        for point in removed[:20]:
            print(f"netlist_diff: end point only in the release netlist: {point}")
        raise SystemExit("netlist_diff: registers, macros or ports differ, which the edit does not handle")

    # nets of the release netlist by key and by simulated value, named first
    library = Library()
    release_simulation = Simulation(release, release_keys, library)
    patched_simulation = Simulation(patched, patched_keys, library)
    numbers = {}
    release_support = Support(release, release_keys, numbers)
    patched_support = Support(patched, patched_keys, numbers)
    release_net = {}
    release_by_value = collections.defaultdict(list)
    release_by_support = collections.defaultdict(list)
    for net in sorted(list(release.driver) + release.inputs, key=lambda n: (n.startswith("_"), n)):
        release_net.setdefault(release_keys.of(net), net)
        release_by_value[release_simulation.of(net)].append(net)
        release_by_support[(release_support.of(net), release_simulation.of(net))].append(net)

    # patched nets known equal to release nets
    known = {}
    for net in list(patched.driver) + patched.inputs:
        key = patched_keys.of(net)
        if key in release_net:
            known[net] = release_net[key]
    prover = Prover(release, patched, release_keys, patched_keys, library, known)
    prover.timeout = args.sat_seconds
    refuted = set()

    def equal(net):
        if net in known:
            return known[net]
        if net in refuted:
            return None
        # Nets that random values never excite (a wide compare, say) are
        # matched by the leaves they depend on as well.
        value = patched_simulation.of(net)
        candidates = release_by_support.get((patched_support.of(net), value), [])[:6]
        if value not in (0, patched_simulation.mask):
            candidates += [c for c in release_by_value.get(value, [])[:4] if c not in candidates]
        for candidate in candidates:
            if prover.prove(net, candidate) is True:
                known[net] = candidate
                return candidate
        refuted.add(net)
        return None

    # inner nets first, so that each proof stops at nets already matched
    def sweep(net):
        stack = [(net, False)]
        seen = set()
        while stack:
            current, expanded = stack.pop()
            if current in known or current in refuted or patched_keys.leaf(current) is not None:
                continue
            if expanded:
                equal(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            name, _ = patched.driver[current]
            for pin, pin_net in patched.cells[name][1].items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    stack.append((pin_net, False))

    # End points whose structure differs but whose simulated values agree are
    # proved in worker processes, bits of one register group together.
    changed = []
    doubtful = []
    for point, net in sorted(patched_points.items()):
        if point not in release_points:
            continue
        release_point = release_points[point]
        if patched_keys.of(net) == release_keys.of(release_point):
            continue
        if patched_simulation.of(net) != release_simulation.of(release_point):
            changed.append(point)
            continue
        doubtful.append(point)
    groups = collections.defaultdict(list)
    for point in doubtful:
        groups[(re.sub(r"\[\d+\]$", "", point[1]), point[-1])].append(point)
    chunks = [[] for _ in range(max(1, args.jobs * 4))]
    for group in sorted(groups.values(), key=len, reverse=True):
        min(chunks, key=len).extend(group)

    def check_chunk(chunk):
        before = set(known)
        calls, timeouts = prover.calls, prover.timeouts
        results = []
        for point in chunk:
            net = patched_points[point]
            release_point = release_points[point]
            sweep(net)
            results.append((point, True if known.get(net) == release_point else prover.prove(net, release_point)))
        found = {net: known[net] for net in set(known) - before}
        return results, found, prover.calls - calls, prover.timeouts - timeouts

    # Undecided points are tried again with a longer time limit.
    global CHECK_CHUNK
    started = time.time()
    proved = calls = timeouts = 0
    undecided = []
    limits = (args.sat_seconds,) if args.undecided == "unchanged" else (args.sat_seconds, args.sat_seconds * 30)
    if args.no_end_point_proofs:
        limits = ()
        undecided = sorted(doubtful)
    for attempt, limit in enumerate(limits):
        prover.timeout = limit
        CHECK_CHUNK = (check_chunk, chunks)
        undecided = []
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            for done, (results, found, chunk_calls, chunk_timeouts) in enumerate(
                    pool.imap_unordered(run_chunk, range(len(chunks)))):
                proved += sum(1 for _, same in results if same is True)
                changed += [point for point, same in results if same is False]
                undecided += [point for point, same in results if same is None]
                known.update(found)
                calls += chunk_calls
                timeouts += chunk_timeouts
                sys.stderr.write(f"netlist_diff: pass {attempt + 1}, chunk {done + 1} of {len(chunks)}, {len(changed)} changed, "
                                 f"{len(undecided)} undecided, {time.time() - started:.0f} s\n")
        undecided.sort()
        chunks = [undecided[index::args.jobs] for index in range(args.jobs)]
        if not undecided:
            break
    if args.undecided == "changed":
        changed += undecided
    changed.sort()
    prover.calls += calls
    prover.timeouts += timeouts

    # new logic: the patched cones back to nets the release netlist has
    new_cells = {}
    new_nets = {}
    reused = {}

    def source(net):
        match = equal(net)
        if match is not None:
            reused[net] = match
            return ("old", match)
        if net.startswith("const:") or net in patched_keys.inputs:
            raise SystemExit(f"netlist_diff: {net} has no counterpart in the release netlist")
        if net not in new_nets:
            new_nets[net] = f"eco1_net_{len(new_nets)}"
            name, _ = patched.driver[net]
            kind, connections = patched.cells[name]
            added_register = kind.startswith(("DFF", "SDF")) and register_name(name) in added_registers
            if (SEQUENTIAL.match(kind) or MACRO.match(kind)) and not added_register:
                raise SystemExit(f"netlist_diff: new logic reaches {kind} {name}, which the edit does not add")
            stack.append(name)
        return ("new", new_nets[net])

    stack = []
    edits = []
    for point in changed:
        net = patched_points[point]
        edits.append((point, source(net)))
        while stack:
            name = stack.pop()
            if name in new_cells:
                continue
            kind, connections = patched.cells[name]
            pins = {}
            for pin, pin_net in sorted(connections.items()):
                if pin.split("[")[0] in OUTPUT_PINS:
                    pins[pin] = ("new", new_nets.setdefault(pin_net, f"eco1_net_{len(new_nets)}"))
                elif pin == "CLK" and kind.startswith(("DFF", "SDF")):
                    # a new register hangs on a leaf driver that the edit chooses
                    pins[pin] = ("clock", equal(pin_net) or pin_net)
                else:
                    pins[pin] = source(pin_net)
            new_cells[name] = (kind, pins)

    # release nets as the database knows them: the driving instance and pin
    def reference(item):
        kind, net = item
        if kind == "new":
            return f"new {net}"
        if kind == "clock":
            return f"clock {{{net}}}"
        # the flow removes synthesis buffers, so a buffered net is taken at
        # the buffer's source
        while net not in release.inputs and function(release.cells[release.driver[net][0]][0]) == "BUF":
            net = release.cells[release.driver[net][0]][1]["A"]
        if net in release.inputs:
            return f"port {{{net}}}"
        name, pin = release.driver[net]
        return f"pin {{{unnamed.get(name, name)}}} {pin} {{{net}}}"

    release_instance = {register_name(name): unnamed.get(name, name) for name, (kind, _) in release.cells.items()
                        if kind.startswith(("DFF", "SDF"))}
    with open(args.edit, "w") as handle:
        handle.write("# generated by eco/netlist_diff.py; do not edit\n")
        handle.write(f"set eco_release_netlist {{{args.release}}}\n")
        handle.write(f"set eco_patched_netlist {{{args.patched}}}\n")
        handle.write("set eco_cells {\n")
        for index, (name, (kind, pins)) in enumerate(sorted(new_cells.items())):
            pin_text = " ".join(f"{pin} {{{reference(item)}}}" for pin, item in pins.items())
            # an added register keeps its name, by which the equivalence check matches it
            instance = name if register_name(name) in added_registers else f"eco1_cell_{index}"
            handle.write(f"  {{{{{instance}}} {kind} {{{pin_text}}} {{{name}}}}}\n")
        handle.write("}\nset eco_points {\n")
        for point, item in edits:
            if point[0] == "port":
                handle.write(f"  {{port {{{point[1]}}} {{{reference(item)}}}}}\n")
            else:
                instance = release_instance.get(point[1], point[1])
                handle.write(f"  {{cell {{{instance}}} {point[2]} {{{reference(item)}}}}}\n")
        handle.write("}\n")

    counts = collections.Counter(kind for kind, _ in new_cells.values())
    summary = {
        "end_points_changed": len(changed),
        "registers_added": sorted(added_registers),
        "cells_new": len(new_cells),
        "nets_new": len(new_nets),
        "nets_reused": len(set(reused.values())),
        "end_points_proved_by_sat": proved,
        "sat_calls": prover.calls,
        "sat_time_outs": prover.timeouts,
        "end_points_undecided": len(undecided),
        "undecided_taken_as": args.undecided,
        "undecided": [" ".join(p[1:]) if p[0] == "cell" else f"port {p[1]}" for p in undecided],
        "changed": [" ".join(p[1:]) if p[0] == "cell" else f"port {p[1]}" for p in changed],
        "cell_types": dict(sorted(counts.items())),
    }
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=2)
    print(f"netlist_diff: {proved} end points proved equal by SAT, {prover.calls} SAT calls, "
          f"{len(undecided)} end points undecided after {prover.timeout:.0f} s and taken as {args.undecided}")
    print(f"netlist_diff: {len(changed)} end points changed, {len(new_cells)} new cells, "
          f"{len(new_nets)} new nets, {summary['nets_reused']} release nets reused")
    for point in summary["changed"][:40]:
        print(f"netlist_diff: changed {point}")


if __name__ == "__main__":
    main()
