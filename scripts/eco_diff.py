#!/usr/bin/env python3
"""Changed logic between the frozen and the patched synthesized slice, and the edit that brings the patched logic
into the routed database. The edit is read by flow/scripts/eco_apply.tcl; a register of the frozen netlist that the
patched one lacks, or a port added or removed, stops it with exit status 1."""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NAND5",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ"}
AUTO = re.compile(r"^_\d+_$")
WIDTH = 4096


class Failure(Exception):
    pass


def read_directions(lefs):
    directions = defaultdict(dict)
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_functions(libraries):
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = pin = None
        with opener(library, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = python_expression(match.group(1))
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "-1", expression)
    return compile(expression, function, "eval")


def family(master):
    return DRIVE.sub("", VT.sub("", master))


def db_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


class Netlist:

    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.buses = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.parse(Path(path).read_text(), directions)
        self.input_set = set(self.inputs)

    def parse(self, text, directions):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped, True))
            elif word is not None:
                self.tokens.append(("id", word, False))
            elif number is not None:
                self.tokens.append(("num", number, False))
            else:
                self.tokens.append(("sym", symbol, False))
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            kind, value, _ = self.next()
            if value == "module":
                modules += 1
                if modules > 1:
                    raise Failure(f"{self.path}: more than one module, the netlist must be flat")
                self.skip_to(";")
            elif value in ("input", "output", "wire", "inout"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.add_cell(f"assign:{target}", "assign", {"A": source, "Y": target},
                                  {"A": "INPUT", "Y": "OUTPUT"})
            elif value == "endmodule":
                continue
            elif kind == "id":
                self.instance(value, directions)
            else:
                raise Failure(f"{self.path}: unexpected '{value}'")
        del self.tokens

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1]

    def expect(self, symbol):
        value = self.next()[1]
        if value != symbol:
            raise Failure(f"{self.path}: expected '{symbol}', found '{value}'")

    def skip_to(self, symbol):
        while self.next()[1] != symbol:
            pass

    def bus_bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            width = (high, low)
        while True:
            _, name, escaped = self.next()
            if width:
                self.buses[name] = width
                bits = self.bus_bits(name, *width)
            else:
                bits = [db_name(name, escaped)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            if self.next()[1] == ";":
                break

    def expression(self):
        kind, value, escaped = self.next()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next()[1] == "}":
                    return bits
        if kind == "num":
            return constant_bits(value)
        if kind != "id":
            raise Failure(f"{self.path}: unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.next()
            high = low = int(self.next()[1])
            if self.peek() == ":":
                self.next()
                low = int(self.next()[1])
            self.expect("]")
            return self.bus_bits(value, high, low)
        if value in self.buses:
            return self.bus_bits(value, *self.buses[value])
        return [db_name(value, escaped)]

    def instance(self, master, directions):
        _, name, escaped = self.next()
        name = db_name(name, escaped)
        if master not in directions:
            raise Failure(f"{self.path}: no LEF for {master}")
        self.expect("(")
        pins = {}
        pin_directions = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            bits = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if len(bits) == 1 and pin in directions[master]:
                pins[pin] = bits[0]
                pin_directions[pin] = directions[master][pin]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
                    pin_directions[f"{pin}[{offset}]"] = directions[master].get(f"{pin}[{offset}]")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.add_cell(name, master, pins, pin_directions)

    def add_cell(self, name, master, pins, pin_directions):
        for pin, direction in pin_directions.items():
            if direction is None:
                raise Failure(f"{self.path}: {master} has no pin {pin}")
        self.cells[name] = (master, pins, pin_directions)
        for pin, bit in pins.items():
            if pin_directions[pin] == "OUTPUT":
                if bit in self.drivers:
                    raise Failure(f"{self.path}: {bit} has two drivers")
                self.drivers[bit] = (name, pin)
            else:
                self.loads[bit].append((name, pin))

    def role(self, name):
        master = self.cells[name][0]
        kind = family(master)
        if kind.startswith(("DFF", "SDF")):
            return "register"
        if master.startswith("fake"):
            return "macro"
        if kind.startswith("TIE"):
            return "tie"
        if master == "assign" or kind.startswith(("BUF", "HB")):
            return "buffer"
        return "logic"

    def registers(self):
        return [name for name in self.cells if self.role(name) == "register"]

    def macros(self):
        return [name for name in self.cells if self.role(name) == "macro"]

    def input_bits(self, name):
        master, pins, directions = self.cells[name]
        return [pins[pin] for pin in sorted(pins) if directions[pin] == "INPUT"]


def constant_bits(value):
    if "'" not in value:
        width, digits, base = 32, value, 10
    else:
        width, rest = value.split("'")
        width = int(width)
        rest = rest.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]


def leaf_key(netlist, bit, register_name):
    if bit.startswith("1'b"):
        return ("constant", bit)
    if bit in netlist.input_set:
        return ("port", bit)
    driver = netlist.drivers.get(bit)
    if driver is None:
        return ("undriven", netlist.path, bit)
    name, pin = driver
    role = netlist.role(name)
    if role == "register":
        mapped = register_name(name)
        return ("register", mapped, pin) if mapped else ("anonymous", netlist.path, name)
    if role == "macro":
        return ("macro", name, pin)
    if role == "tie":
        return ("constant", "1'b1" if family(netlist.cells[name][0]).startswith("TIEHI") else "1'b0")
    return None


def walker(netlist, leaf, combine):
    values = {}

    def value(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            known = leaf(current)
            if known is not None:
                values[current] = known
                stack.pop()
                continue
            name, _ = netlist.drivers[current]
            pending = [source for source in netlist.input_bits(name) if source not in values]
            if pending:
                if len(stack) > len(netlist.cells) + 10:
                    raise Failure(f"{netlist.path}: a combinational loop through {current}")
                stack.extend(pending)
                continue
            values[current] = combine(current)
            stack.pop()
        return values[bit]

    return value


class Shapes:
    """Hash-consing of cones: equal numbers mean equal structure over the same leaves."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))


def structure(netlist, shapes, register_name):
    def leaf(bit):
        key = leaf_key(netlist, bit, register_name)
        return None if key is None else shapes.number(key)

    def combine(bit):
        name, out_pin = netlist.drivers[bit]
        master, pins, directions = netlist.cells[name]
        if netlist.role(name) == "buffer":
            return number(netlist.input_bits(name)[0])
        kind = family(master)
        groups = defaultdict(list)
        for pin in sorted(pins):
            if directions[pin] != "INPUT":
                continue
            letters = re.match(r"[A-Za-z]+", pin).group(0)
            group = "all" if kind in SYMMETRIC else letters if re.search(r"\d$", pin) else pin
            groups[group].append(number(pins[pin]))
        signature = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
        return shapes.number((kind, out_pin, signature))

    number = walker(netlist, leaf, combine)
    return number


class Simulation:

    def __init__(self, functions, fixed=None, salt="", width=WIDTH):
        self.functions = functions
        self.fixed = fixed or {}
        self.salt = salt
        self.width = width
        self.leaves = {}
        self.mask = (1 << width) - 1

    def leaf_word(self, key):
        if key not in self.leaves:
            if key[0] == "constant":
                self.leaves[key] = self.mask if key[1] == "1'b1" else 0
            elif key in self.fixed:
                self.leaves[key] = self.mask if self.fixed[key] else 0
            else:
                seed = hashlib.sha256((self.salt + repr(key)).encode()).digest()
                self.leaves[key] = random.Random(seed).getrandbits(self.width)
        return self.leaves[key]

    def words(self, netlist, register_name):
        def leaf(bit):
            key = leaf_key(netlist, bit, register_name)
            return None if key is None else self.leaf_word(key)

        def combine(bit):
            name, out_pin = netlist.drivers[bit]
            master, pins, directions = netlist.cells[name]
            if netlist.role(name) == "buffer":
                return word(netlist.input_bits(name)[0])
            function = self.functions.get((master, out_pin))
            if function is None:
                raise Failure(f"no Liberty function for {master}/{out_pin}")
            inputs = {pin: word(pins[pin]) for pin in pins if directions[pin] == "INPUT"}
            return eval(function, {}, {"v": inputs}) & self.mask

        word = walker(netlist, leaf, combine)
        return word


def endpoints(netlist, register_name):
    points = {}
    for name in netlist.registers():
        pins = netlist.cells[name][1]
        points[("register", register_name(name) or name)] = [pins[pin] for pin in ("D", "CLK") if pin in pins]
    for bit in netlist.outputs:
        points[("port", bit)] = [bit]
    for name in netlist.macros():
        master, pins, directions = netlist.cells[name]
        for pin, bit in pins.items():
            if directions[pin] == "INPUT":
                points[("macro", f"{name}/{pin}")] = [bit]
    return points


def cone_cells(netlist, bits):
    cells = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is None or netlist.role(driver[0]) not in ("logic", "buffer"):
            continue
        cells.add(driver[0])
        stack.extend(netlist.input_bits(driver[0]))
    return cells


def fanout_points(netlist, register, register_name):
    master, pins, directions = netlist.cells[register]
    stack = [pins[pin] for pin in pins if directions[pin] == "OUTPUT"]
    seen = set()
    reached = set()
    outputs = set(netlist.outputs)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            reached.add(("port", bit))
        for name, pin in netlist.loads.get(bit, []):
            role = netlist.role(name)
            if role == "register":
                reached.add(("register", register_name(name) or "?", pin))
            elif role == "macro":
                reached.add(("macro", name, pin))
            elif role in ("logic", "buffer"):
                cell_master, cell_pins, cell_directions = netlist.cells[name]
                stack.extend(cell_pins[out] for out in cell_pins if cell_directions[out] == "OUTPUT")
    return frozenset(reached)


def auto_number(name):
    return int(name.strip("_")) if AUTO.match(name) else -1


def match_registers(frozen, patched):
    """Registers by name. Yosys numbers unnamed registers afresh in every run, so a numbered register of the
    patched netlist takes the name of a frozen register that reaches the same points, ties broken by the order of
    the numbers. Any pairing is correct, since the other register's loads follow it; a poor one only costs cells."""
    frozen_names = set(frozen.registers())
    patched_names = set(patched.registers())
    mapping = {name: name for name in patched_names & frozen_names}
    frozen_left = frozen_names - patched_names
    patched_auto = sorted((name for name in patched_names - frozen_names if AUTO.match(name)), key=auto_number)
    matched = []
    while frozen_left and patched_auto:
        inverse = set(mapping.values())
        groups = defaultdict(list)
        for name in frozen_left:
            groups[fanout_points(frozen, name, lambda other: other if other in inverse else None)].append(name)
        found = False
        for name in list(patched_auto):
            reach = fanout_points(patched, name, mapping.get)
            candidates = sorted(groups.get(reach, []), key=auto_number)
            if candidates:
                other = candidates[0]
                groups[reach].remove(other)
                mapping[name] = other
                frozen_left.discard(other)
                patched_auto.remove(name)
                matched.append((name, other, "same loads"))
                found = True
        if not found:
            break
    return mapping, frozen_left, matched


class Prover:

    def __init__(self, frozen, patched, frozen_name, patched_name, functions, work):
        self.sides = ((frozen, frozen_name), (patched, patched_name))
        self.functions = functions
        self.work = work
        self.tables = {}
        self.runs = 0

    def table(self, master, out_pin, inputs):
        key = (master, out_pin)
        if key not in self.tables:
            function = self.functions[key]
            rows = []
            for index in range(1 << len(inputs)):
                values = {pin: -((index >> position) & 1) for position, pin in enumerate(inputs)}
                if eval(function, {}, {"v": values}) & 1:
                    rows.append("".join(str((index >> position) & 1) for position in range(len(inputs))))
            self.tables[key] = rows
        return self.tables[key]

    def blif(self, netlist, register_name, bits, leaves):
        lines = []
        names = {}
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in names:
                continue
            key = leaf_key(netlist, bit, register_name)
            if key is not None:
                if key[0] == "constant":
                    names[bit] = f"k{len(names)}"
                    lines.append(f".names {names[bit]}" + ("\n1" if key[1] == "1'b1" else ""))
                else:
                    names[bit] = leaves.setdefault(key, f"l{len(leaves)}")
                continue
            name, out_pin = netlist.drivers[bit]
            master, pins, directions = netlist.cells[name]
            inputs = [pin for pin in sorted(pins) if directions[pin] == "INPUT"]
            names[bit] = f"n{len(names)}"
            stack.extend(pins[pin] for pin in inputs)
            if netlist.role(name) == "buffer":
                lines.append((bit, [pins[inputs[0]]], ["1"]))
            else:
                lines.append((bit, [pins[pin] for pin in inputs], self.table(master, out_pin, inputs)))
        text = []
        for line in lines:
            if isinstance(line, str):
                text.append(line)
                continue
            bit, sources, rows = line
            text.append(f".names {' '.join(names[source] for source in sources)} {names[bit]}")
            text.extend(f"{row} 1" for row in rows)
        for index, bit in enumerate(bits):
            text.append(f".names {names[bit]} o{index}\n1 1")
        return text

    def check(self, pairs):
        # none when proved, else abc's counterexample over the leaves, which may be empty
        leaves = {}
        bodies = [self.blif(netlist, register_name, [pair[side] for pair in pairs], leaves)
                  for side, (netlist, register_name) in enumerate(self.sides)]
        paths = []
        for side, body in enumerate(bodies):
            path = Path(self.work) / f"side{side}.blif"
            with open(path, "w") as blif:
                blif.write(f".model side{side}\n.inputs {' '.join(sorted(leaves.values()))}\n")
                blif.write(f".outputs {' '.join(f'o{index}' for index in range(len(pairs)))}\n")
                blif.write("\n".join(body) + "\n.end\n")
            paths.append(path)
        self.runs += 1
        try:
            result = subprocess.run(["yosys-abc", "-c", f"cec -T 300 {paths[0]} {paths[1]}"], capture_output=True,
                                    text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"abc could not run: {error}")
        if "Networks are equivalent" in result.stdout:
            return None
        if "NOT EQUIVALENT" not in result.stdout and "UNDECIDED" not in result.stdout.upper():
            raise Failure(f"abc gave no verdict: {result.stdout[-400:]} {result.stderr[-400:]}")
        names = {name: key for key, name in leaves.items()}
        pattern = {}
        match = re.search(r"Input pattern:([^\n]*)", result.stdout)
        if match:
            for assignment in match.group(1).split():
                name, _, value = assignment.partition("=")
                if name in names and value in ("0", "1"):
                    pattern[names[name]] = int(value)
        return pattern

    def unequal(self, pairs):
        """The pairs that are not proved equal. Each counterexample is simulated on every pair still open, which
        takes out all the pairs it tells apart; halving takes over when it tells none apart."""
        remaining = list(pairs)
        failed = []
        while remaining:
            pattern = self.check(remaining)
            if pattern is None:
                break
            split = []
            if pattern:
                simulation = Simulation(self.functions, pattern, f"counterexample {self.runs}", 64)
                frozen_word = simulation.words(*self.sides[0])
                patched_word = simulation.words(*self.sides[1])
                split = [pair for pair in remaining if frozen_word(pair[0]) != patched_word(pair[1])]
            if not split:
                if len(remaining) == 1:
                    failed.extend(remaining)
                    break
                middle = len(remaining) // 2
                failed.extend(self.unequal(remaining[:middle]) + self.unequal(remaining[middle:]))
                break
            failed.extend(split)
            chosen = set(split)
            remaining = [pair for pair in remaining if pair not in chosen]
        return failed


def cell_name(name, role):
    return name if role == "register" and not AUTO.match(name) else f"eco_{name}"


def read_dump(path):
    nets = {}
    pins = {}
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "net":
            nets[fields[1]] = fields[2] == "1"
        elif fields[0] == "pin":
            pins[(fields[1], fields[2])] = fields[3]
        elif fields[0] == "port":
            ports[fields[1]] = fields[3]
    if not nets or not pins or not ports:
        raise Failure(f"{path}: no nets, pins or ports")
    return nets, pins, ports


class Patch:
    """New cells and nets for the changed points. A patched net whose logic a frozen net of the database already
    has is taken from there: exactly when the structure is equal, and after a proof when only the words are."""

    def __init__(self, frozen, patched, mapping, frozen_structure, patched_structure, frozen_words, patched_words,
                 dump):
        self.frozen = frozen
        self.patched = patched
        self.mapping = mapping
        self.patched_structure = patched_structure
        self.patched_words = patched_words
        self.nets, self.db_pins, self.db_ports = dump
        self.by_structure = defaultdict(list)
        self.by_word = defaultdict(list)
        for bit in list(frozen.drivers) + frozen.inputs:
            if self.database_net(bit):
                self.by_structure[frozen_structure(bit)].append(bit)
                self.by_word[frozen_words(bit)].append(bit)
        self.rejected = set()

    def database_net(self, bit):
        if bit in self.frozen.input_set:
            return self.db_ports.get(bit)
        driver = self.frozen.drivers.get(bit)
        if driver is None:
            return None
        if self.frozen.role(driver[0]) in ("register", "macro"):
            return self.db_pins.get(driver)
        return bit if self.nets.get(bit) else None

    def build(self, changed, new_registers):
        self.cells = {}
        self.new_nets = {}
        self.reused = {}
        self.guessed = []
        self.rows = []
        for name in new_registers:
            master, pins, directions = self.patched.cells[name]
            for pin in pins:
                if directions[pin] == "OUTPUT":
                    self.net(pins[pin])
        for (kind, name), status, before, bits in changed:
            if kind == "register" and status == "new":
                continue
            source = self.net(bits[0])
            if kind == "register":
                self.rows.append(f"endpoint\tregister\t{name}\tD\t{source}")
            elif kind == "port":
                self.rows.append(f"endpoint\tport\t{name}\t-\t{source}")
            else:
                instance, pin = name.rsplit("/", 1)
                self.rows.append(f"endpoint\tmacro\t{instance}\t{pin}\t{source}")
        for name in new_registers:
            master, role, connections = self.cells[cell_name(name, "register")]
            for index, (pin, reference) in enumerate(connections):
                if reference.startswith("later\t"):
                    connections[index] = (pin, self.net(reference.split("\t", 1)[1]))

    def net(self, bit):
        if bit in self.new_nets:
            return f"new\t{self.new_nets[bit]}"
        if bit in self.reused:
            return f"old\t{self.reused[bit]}"
        if bit.startswith("1'b"):
            if bit == "1'bx":
                raise Failure("the patched netlist has an undefined constant")
            tie = f"eco_tie_{len(self.cells)}"
            net = f"eco_net_{len(self.new_nets)}"
            self.new_nets[f"{bit}:{tie}"] = net
            high = bit == "1'b1"
            self.cells[tie] = ("TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L", "logic",
                               [("H" if high else "L", f"new\t{net}")])
            return f"new\t{net}"
        for candidate in self.by_structure.get(self.patched_structure(bit), []):
            self.reused[bit] = self.database_net(candidate)
            return f"old\t{self.reused[bit]}"
        for candidate in self.by_word.get(self.patched_words(bit), []):
            if (candidate, bit) not in self.rejected:
                self.reused[bit] = self.database_net(candidate)
                self.guessed.append((candidate, bit))
                return f"old\t{self.reused[bit]}"
        driver = self.patched.drivers.get(bit)
        if driver is None:
            raise Failure(f"patched net {bit} has no driver and no match in the database")
        name, out_pin = driver
        role = self.patched.role(name)
        if role in ("register", "macro") and self.mapping.get(name, "") in self.frozen.cells:
            raise Failure(f"{self.mapping.get(name, name)}/{out_pin} has no net in the database")
        if role == "macro":
            raise Failure(f"macro {name} is not in the frozen netlist")
        master, pins, directions = self.patched.cells[name]
        if role == "buffer" and master == "assign":
            master = "BUFx2_ASAP7_75t_R"
        connections = []
        self.cells[cell_name(name, role)] = (master, role, connections)
        for pin in sorted(pins):
            if directions[pin] == "OUTPUT":
                self.new_nets[pins[pin]] = f"eco_net_{len(self.new_nets)}"
                connections.append((pin, f"new\t{self.new_nets[pins[pin]]}"))
        for pin in sorted(pins):
            if directions[pin] == "OUTPUT":
                continue
            if role == "register" and pin == "CLK":
                connections.append((pin, "clock\t-"))
            elif role == "register" and pin == "D":
                connections.append((pin, f"later\t{pins[pin]}"))
            else:
                connections.append((pin, self.net(pins[pin])))
        return f"new\t{self.new_nets[bit]}"

    def write(self, path):
        with open(path, "w") as patch:
            patch.write("# generated by scripts/eco_diff.py\n")
            for name, (master, role, connections) in self.cells.items():
                patch.write(f"cell\t{name}\t{master}\t{role}\n")
                for pin, reference in connections:
                    patch.write(f"pin\t{name}\t{pin}\t{reference}\n")
            for row in self.rows:
                patch.write(row + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    frozen = Netlist(arguments.frozen, directions)
    patched = Netlist(arguments.patched, directions)

    # ports stay as they are
    for kind, before, after in (("input", frozen.inputs, patched.inputs), ("output", frozen.outputs, patched.outputs)):
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        if added or removed:
            raise Failure(f"{kind} ports added {added[:5]}, removed {removed[:5]}: a port change needs a new floorplan")

    # registers by name, numbered ones by their loads
    mapping, missing, matched = match_registers(frozen, patched)
    with open(out / "registers.tsv", "w") as table:
        table.write("patched\tfrozen\treason\n")
        for name, other, reason in matched:
            table.write(f"{name}\t{other}\t{reason}\n")
    if missing:
        raise Failure(f"{len(missing)} registers of the frozen netlist are missing from the patched one: "
                      f"{', '.join(sorted(missing)[:10])}")
    new_registers = sorted(name for name in patched.registers() if name not in mapping)
    for name in new_registers:
        mapping[name] = name
    frozen_names = set(frozen.registers())

    def frozen_name(name):
        return name

    def patched_name(name):
        return mapping[name]

    # equal structure first, then random words, then a proof of the rest
    shapes = Shapes()
    frozen_structure = structure(frozen, shapes, frozen_name)
    patched_structure = structure(patched, shapes, patched_name)
    simulation = Simulation(functions)
    frozen_words = simulation.words(frozen, frozen_name)
    patched_words = simulation.words(patched, patched_name)
    frozen_points = endpoints(frozen, frozen_name)
    patched_points = endpoints(patched, patched_name)
    if set(frozen_points) - set(patched_points):
        raise Failure("macro pins differ between the netlists")

    changed = []
    to_prove = []
    structural = 0
    for point, bits in sorted(patched_points.items()):
        if point not in frozen_points:
            changed.append((point, "new", [], bits))
            continue
        before = frozen_points[point]
        if [frozen_structure(bit) for bit in before] == [patched_structure(bit) for bit in bits]:
            structural += 1
        elif [frozen_words(bit) for bit in before] != [patched_words(bit) for bit in bits]:
            changed.append((point, "changed", before, bits))
        else:
            to_prove.append((point, before, bits))
    with tempfile.TemporaryDirectory(dir=out) as work:
        prover = Prover(frozen, patched, frozen_name, patched_name, functions, work)
        pairs = [(before[index], bits[index]) for point, before, bits in to_prove for index in range(len(bits))]
        failed = set(prover.unequal(pairs))
        for point, before, bits in to_prove:
            if any((before[index], bits[index]) in failed for index in range(len(bits))):
                changed.append((point, "changed", before, bits))
        changed.sort()
        for point, status, before, bits in changed:
            if point[0] == "register" and status == "changed" and len(bits) > 1 \
                    and frozen_words(before[1]) != patched_words(bits[1]):
                raise Failure(f"register {point[1]} changes its clock")

        # the edit, again without every guess that a proof turned down
        patch = Patch(frozen, patched, mapping, frozen_structure, patched_structure, frozen_words, patched_words,
                      read_dump(arguments.dump))
        # every round turns down at least one guess, so this ends; a large change takes some fifty rounds
        for attempt in range(1000):
            patch.build(changed, new_registers)
            wrong = prover.unequal(patch.guessed)
            if not wrong:
                break
            patch.rejected.update(wrong)
        else:
            raise Failure("reused nets still unproved after 1000 rounds")
        runs = prover.runs

    with open(out / "changes.tsv", "w") as table:
        table.write("kind\tname\tstatus\tfrozen_cone_cells\tpatched_cone_cells\n")
        for (kind, name), status, before, bits in changed:
            table.write(f"{kind}\t{name}\t{status}\t{len(cone_cells(frozen, before[:1]))}\t"
                        f"{len(cone_cells(patched, bits[:1]))}\n")
    patch.write(out / "patch.tsv")

    counts = defaultdict(int)
    for master, role, connections in patch.cells.values():
        counts[family(master)] += 1
    count = defaultdict(int)
    for (kind, _), status, _, _ in changed:
        count[(kind, status)] += 1
    print(f"eco_diff: {len(frozen_names)} registers, {len(matched)} matched by their loads, "
          f"{count[('register', 'changed')]} changed, {len(new_registers)} new")
    print(f"eco_diff: {structural} points equal in structure, {len(to_prove)} by proof "
          f"({len(failed)} disproved), {runs} abc runs")
    print(f"eco_diff: {count[('port', 'changed')]} output ports and {count[('macro', 'changed')]} macro pins changed")
    print(f"eco_diff: {len(patch.cells)} new cells ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
          f"{len(patch.reused)} database nets reused ({len(patch.guessed)} by proof)")
    for (kind, name), status, before, bits in changed[:20]:
        print(f"eco_diff: {status} {kind} {name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco_diff: {failure}", file=sys.stderr)
        sys.exit(1)
