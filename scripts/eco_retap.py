#!/usr/bin/env python3
"""The patch written by hand (eco/slice_hand.v) carried over to a new layout of the slice. Every net it taps is named
by the logic of the same function in the target netlist, found by random simulation and proved by ABC. A tap found
only as its inverse flips its bit in the port's polarity mask, and a port without a mask is given one. The load pins
that each replaced register bit hands to the patch are chosen again by simulation of the edited target against the
patched synthesis, and the whole edit is proved equal to it at every point. A tap without exactly one proven match,
an unread attribute, a point left unproved or a tool failure stops it with exit status 1."""

import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

from eco_cut import Edited, Words
from eco_diff import Failure, Netlist, Prover, Simulation, endpoints, match_registers, read_directions, read_functions
from eco_hand import PORT, REFERENCE, SETTING, Database, read_ports

KEYS = ("tap", "replaces", "loads", "drives")
NUMBERED = re.compile(r"(?<![\w$.\\])_\d+_(?![\w$])")
WORD = re.compile(r"[^\s;]+")
STAMP = "// written by scripts/eco_retap.py"
INVERTER = "INVx1_ASAP7_75t_R"
MASK_ASSIGN = r"assign\s+(\w+)\s*=\s*{}\s*\^\s*(\w+)\s*;"
LOCALPARAM = re.compile(r"^[ \t]*localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*=\s*(\d+)'b([01]+)\s*;[^\n]*\n", re.M)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


class Source:
    """The patch's text with every word of its port attributes and where it stands."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        if self.text.startswith(STAMP):
            self.text = self.text.split("\n", 1)[1]
        self.words = []
        self.ports = []
        self.values = {}
        spans = []
        starts = set()
        for port in PORT.finditer(self.text):
            attribute = port.group(1)
            line = line_of(self.text, port.start())
            if SETTING.sub("", attribute).replace(",", "").strip():
                raise Failure(f"line {line}: attribute of {port.group(5)} not read: ({attribute.strip()})")
            offset = port.start(1)
            settings = {}
            for setting in SETTING.finditer(attribute):
                key = setting.group(1)
                if key not in KEYS or key in settings:
                    raise Failure(f"line {line}: setting {key} of {port.group(5)} not read")
                settings[key] = setting.group(2)
                start = offset + setting.start(2)
                self.values[(port.group(5), key)] = (start, offset + setting.end(2))
                for word in WORD.finditer(setting.group(2)):
                    self.words.append((start + word.start(), start + word.end(), port.group(5), key))
            self.ports.append((port.group(5), settings))
            spans.append(port.span(1))
            starts.add(port.start())
        for match in re.finditer(r"\(\*", self.text):
            if match.start() not in starts:
                raise Failure(f"line {line_of(self.text, match.start())}: attribute not read")
        for match in NUMBERED.finditer(self.text):
            if not any(start <= match.start() < end for start, end in spans):
                raise Failure(f"line {line_of(self.text, match.start())}: {match.group(0)} outside a port attribute")

    def render(self, renamed, values=None):
        values = values or {}
        edits = [(self.values[key][0], self.values[key][1], value) for key, value in values.items()]
        for start, end, port, key in self.words:
            word = self.text[start:end]
            if (port, key) not in values and word in renamed:
                edits.append((start, end, renamed[word]))
        text = self.text
        for start, end, new in sorted(edits, reverse=True):
            text = text[:start] + new + text[end:]
        return text


def flip_masks(text, flips, widths):
    """The port's polarity mask with the given bits (most significant first) flipped. A port without a mask is
    renamed to <port>_taps and given one, ahead of the logic, in the same form as the masks there."""
    for port, positions in sorted(flips.items()):
        width = widths[port]
        assign = re.search(MASK_ASSIGN.format(re.escape(port)), text)
        if assign:
            name = assign.group(2)
            mask = next((match for match in LOCALPARAM.finditer(text) if match.group(2) == name), None)
            if mask is None or len(mask.group(4)) != width:
                raise Failure(f"{port}: no {width}-bit localparam {name} to flip")
            digits = list(mask.group(4))
            for position in positions:
                digits[position] = "1" if digits[position] == "0" else "0"
            start = mask.start(4)
            text = text[:start] + "".join(digits) + text[mask.end(4):]
            continue

        masked = [match for match in re.finditer(MASK_ASSIGN.format(r"(\w+)"), text)]
        params = list(LOCALPARAM.finditer(text))
        if not masked or not params:
            raise Failure(f"{port}: found only as its inverse, and the patch has no polarity mask to follow")
        last = masked[-1]
        declaration = re.search(rf"^([ \t]*)logic\s+(?:\[\d+:\d+\]\s+)?{re.escape(last.group(1))}\s*;[^\n]*\n",
                                text, re.M)
        declared = next((match for match in PORT.finditer(text) if match.group(5) == port), None)
        if declaration is None or declared is None:
            raise Failure(f"{port}: no declaration of {last.group(1)} or of the port to follow")
        name = f"{port.upper()}_INVERTED"
        digits = ["0"] * width
        for position in positions:
            digits[position] = "1"
        kind = f"[{width - 1}:0]" if width > 1 else ""
        indent = declaration.group(1)
        line_end = text.index("\n", last.end()) + 1
        insertions = [
            (params[-1].end(), f"{indent}localparam logic {kind} {name} = {width}'b{''.join(digits)};\n"),
            (declaration.end(), f"{indent}logic {kind.ljust(6)} {port};\n"),
            (line_end, f"{indent}assign {port} = {port}_taps ^ {name};\n"),
            (declared.end(5), "_taps"),
        ]
        for position, insert in sorted(insertions, reverse=True):
            text = text[:position] + insert + text[position:]
    return text


class Matcher:
    """Nets and cells of the reference netlist found again in the target by function, cut at registers, macro pins
    and ports."""

    def __init__(self, reference, target, functions, work):
        self.reference = Database(reference)
        self.target = Database(target)

        # numbered registers paired by the points they reach, without the scan path that only the layout has
        self.view = Edited(target)
        for name in self.view.registers():
            pins = self.view.cells[name][1]
            if "SI" in pins:
                self.view.move_loads(pins["SI"], "eco_retap_scan_open", [(name, "SI")])
        self.view.outputs = [bit for bit in target.outputs if not bit.startswith("scan_out")]
        mapping, _, self.paired = match_registers(reference, self.view)

        def reference_name(name):
            return name

        names = (reference_name, mapping.get)
        simulation = Simulation(functions)
        self.mask = simulation.mask
        self.reference_word = simulation.words(reference, names[0])
        self.target_word = simulation.words(self.view, names[1])
        self.prover = Prover(reference, self.view, *names, functions, work)
        self.index = None
        self.inverters = {}

    def root(self, bit):
        netlist = self.target.netlist
        while bit in netlist.drivers:
            name, _ = netlist.drivers[bit]
            if netlist.role(name) != "buffer":
                break
            source = netlist.input_bits(name)[0]
            if source not in netlist.drivers:
                break
            bit = source
        return bit

    def net_candidates(self, bit, inverse):
        if self.index is None:
            self.index = defaultdict(list)
            for net in self.target.netlist.drivers:
                self.index[self.target_word(net)].append(net)
        word = self.reference_word(bit)
        if inverse:
            word = ~word & self.mask
        return sorted({self.root(net) for net in self.index.get(word, [])})

    def inverted(self, bit):
        # inversion is proved as equality to an inverter added on the target's net
        if bit not in self.inverters:
            net = f"eco_retap_inverse_{len(self.inverters)}"
            self.view.add_cell(f"eco_retap_inverter_{len(self.inverters)}", INVERTER, {"A": bit, "Y": net},
                               {"A": "INPUT", "Y": "OUTPUT"})
            self.inverters[bit] = net
        return self.inverters[bit]

    def outputs(self, netlist, name):
        _, pins, directions = netlist.cells[name]
        return {pin: pins[pin] for pin in pins if directions[pin] == "OUTPUT"}

    def same_cell(self, reference_cell, target_cell):
        ours = self.outputs(self.reference.netlist, reference_cell)
        theirs = self.outputs(self.target.netlist, target_cell)
        return ours.keys() == theirs.keys() and all(self.reference_word(ours[pin]) == self.target_word(theirs[pin])
                                                    for pin in ours)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unmatched(proved, candidates, key):
    if proved:
        return f"{len(proved)} proven matches ({' '.join(proved[:6])})"
    if candidates:
        return f"{len(candidates)} candidates from simulation, none proved"
    return f"no net of its function or of its inverse ({key})"


def retap(source, matcher):
    """New names for every tap and replaced net, the mask bits to flip, and the target's load pins of the same
    function as a reference load, as a start for the search."""
    renamed = {}
    problems = []
    flips = defaultdict(list)
    seeds = {}
    reference, target = matcher.reference, matcher.target

    def resolve(database, text, side, port):
        try:
            return database.references(text)
        except Failure as failure:
            raise Failure(f"{port}: {failure} ({side})")

    # nets and the bit of the port that each one feeds, most significant first
    net_candidates = {}
    positions = defaultdict(list)
    for port, settings in source.ports:
        for key in ("tap", "replaces"):
            position = 0
            for word in settings.get(key, "").split():
                found = resolve(reference, word, "reference", port)
                inverted, base, _, pin = REFERENCE.match(word).groups()
                if pin is None:
                    positions[base].append((port, key, position))
                    if base not in net_candidates:
                        equal = matcher.net_candidates(base, False)
                        inverse = matcher.net_candidates(base, True)
                        net_candidates[base] = (key, port, equal, inverse)
                position += len(found)

    pairs = []
    for base, (_, _, equal, inverse) in net_candidates.items():
        pairs.extend((base, net) for net in equal)
        pairs.extend((base, matcher.inverted(net)) for net in inverse)
    failed = set(matcher.prover.unequal(pairs))

    # a replaced net may change polarity under its ~, a tap through its port's mask
    for base, (key, port, equal, inverse) in net_candidates.items():
        proved_equal = [net for net in equal if (base, net) not in failed]
        proved_inverse = [net for net in inverse if (base, matcher.inverted(net)) not in failed]
        if len(proved_equal) == 1:
            net, flipped = proved_equal[0], False
        elif not proved_equal and len(proved_inverse) == 1:
            net, flipped = proved_inverse[0], True
        else:
            problems.append(f"{key} {base} of {port}: " + unmatched(proved_equal or proved_inverse, equal + inverse,
                                                                    key))
            continue
        keys = {other_key for _, other_key, _ in positions[base]}
        if flipped and len(keys) > 1:
            problems.append(f"{base} of {port}: found only as its inverse, and both tapped and replaced")
            continue
        for other_port, other_key, position in positions[base]:
            if flipped and other_key == "tap":
                flips[other_port].append(position)
        renamed[base] = net
        renamed[f"~{base}"] = ("" if flipped else "~") + net
        if flipped and keys == {"replaces"}:
            renamed[base] = f"~{net}"
            renamed[f"~{base}"] = net

    # seeds: loads of the same pin on a cell of the same function, with the same parity
    for port, settings in source.ports:
        if "loads" not in settings:
            continue
        if "replaces" not in settings:
            raise Failure(f"{port}: loads without replaces")
        words = settings["replaces"].split()
        before = resolve(reference, settings["replaces"], "reference", port)
        groups = [group.split() for group in settings["loads"].split(";")]
        if len(groups) != len(before):
            raise Failure(f"{port}: {len(groups)} load groups for {len(before)} replaced pins")
        try:
            after = target.references(" ".join(renamed.get(word, word) for word in words))
        except Failure as failure:
            problems.append(f"replaces of {port}: {failure} (target)")
            continue
        for index, ((was_inverted, _, _, old_net), (inverted, _, _, net), group) in enumerate(
                zip(before, after, groups)):
            old_leaves = {(cell, pin): parity for cell, pin, parity in reference.leaves(old_net)}
            new_leaves = {(cell, pin): parity for cell, pin, parity in target.leaves(net)}
            for word in group:
                cell, _, cell_pin = word.rpartition("/")
                cell = escaped(cell)
                if (cell, cell_pin) not in old_leaves:
                    raise Failure(f"{port}: {word} is not a load of {old_net} in the reference")
                parity = old_leaves[(cell, cell_pin)] ^ (inverted != was_inverted)
                if reference.netlist.role(cell) != "logic":
                    if new_leaves.get((cell, cell_pin)) == parity:
                        seeds[(cell, cell_pin)] = (port, index)
                    continue
                found = [(other, other_pin) for (other, other_pin), other_parity in new_leaves.items()
                         if other_pin == cell_pin and other_parity == parity
                         and target.netlist.role(other) == "logic" and matcher.same_cell(cell, other)]
                if len(found) == 1:
                    seeds[found[0]] = (port, index)

    # every tap and driven pin as the target has them
    for port, settings in source.ports:
        for key in ("tap", "replaces", "drives"):
            for word in settings.get(key, "").split():
                if key != "drives" and REFERENCE.match(word).group(4) is None and word not in renamed:
                    continue
                try:
                    target.references(renamed.get(word, word))
                except Failure as failure:
                    problems.append(f"{key} {word} of {port}: {failure} (target)")

    return renamed, problems, dict(flips), seeds, len(net_candidates), len(pairs)


def map_patch(text, liberty, directions, work):
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        raise Failure("the patch has no module")
    source = Path(work) / "patch.v"
    mapped = Path(work) / "patch_mapped.v"
    source.write_text(text)
    libraries = " ".join(f"-liberty {path}" for path in liberty)
    script = "".join(f"read_liberty -lib {path}; " for path in liberty)
    script += (f"read_verilog -sv {source}; synth -flatten -top {module.group(1)}; abc {libraries}; opt_clean; "
               f"write_verilog -noattr {mapped}")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"yosys could not map the patch: {error}")
    if result.returncode != 0 or not mapped.exists():
        raise Failure(f"yosys could not map the patch: {(result.stdout + result.stderr)[-600:]}")
    return Netlist(str(mapped), directions)


class Patterns(Simulation):

    def __init__(self, parts):
        super().__init__(parts[0].functions, width=sum(part.width for part in parts))
        self.parts = parts

    def leaf_word(self, key):
        if key not in self.leaves:
            word = 0
            for part in reversed(self.parts):
                word = (word << part.width) | part.leaf_word(key)
            self.leaves[key] = word
        return self.leaves[key]


class Search:
    """The target with the mapped patch in place, simulated against the patched synthesis. A load pin of a replaced
    register bit is moved to the patch's output where that leaves fewer patterns wrong at the endpoints."""

    def __init__(self, text, mapped, target, patched, functions, work):
        self.target = target
        self.patched = patched
        database = Database(target)
        (Path(work) / "patch.v").write_text(text)
        ports = read_ports(Path(work) / "patch.v")

        # registers of the patched synthesis by name, numbered ones by the points they reach
        view = Edited(target)
        for name in view.registers():
            pins = view.cells[name][1]
            if "SI" in pins:
                view.move_loads(pins["SI"], "eco_retap_scan_open", [(name, "SI")])
        view.outputs = [bit for bit in target.outputs if not bit.startswith("scan_out")]
        mapping, _, _ = match_registers(view, patched)
        new = [name for name in patched.registers() if name not in mapping]
        if new:
            raise Failure(f"registers of the patched synthesis without a counterpart in the target: {new[:10]}")
        self.mapping = mapping

        # the patch's cells on the target's nets
        self.edited = Edited(target)
        taps = {}
        for direction, name, bits, settings in ports:
            if direction == "input":
                found = database.references(settings.get("tap", ""))
                if len(found) != len(bits) or any(inverted for inverted, _, _, _ in found):
                    raise Failure(f"input {name}: {len(found)} taps for {len(bits)} bits")
                taps.update((bit, net) for bit, (_, _, _, net) in zip(bits, found))

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return taps[bit] if bit in mapped.input_set else f"eco_retap_patch_{bit}"

        self.patch_cells = []
        for name, (master, pins, directions) in mapped.cells.items():
            cell = f"eco_retap_patch_{name}"
            self.edited.add_cell(cell, master, {pin: net(bit) for pin, bit in pins.items()}, dict(directions))
            self.patch_cells.append(cell)

        # driven register pins, then the load pins open to the search
        self.candidates = []
        self.watch = set()
        for direction, name, bits, settings in ports:
            if direction != "output":
                continue
            if "drives" in settings:
                found = database.references(settings["drives"])
                for bit, (_, instance, pin, old) in zip(bits, found):
                    self.edited.move_loads(old, net(bit), [(instance, pin)])
                    self.watch.add(("register", instance))
            elif "replaces" in settings:
                found = database.references(settings["replaces"])
                for index, (bit, (inverted, _, _, old)) in enumerate(zip(bits, found)):
                    for cell, pin, parity in database.leaves(old):
                        role = target.role(cell)
                        if parity == inverted and (role == "logic" or (role == "register" and pin == "D")):
                            raw = target.cells[cell][1][pin]
                            self.candidates.append(((cell, pin), raw, net(bit), name, index))
            else:
                raise Failure(f"output {name} names neither a register pin it drives nor loads it replaces")

        self.functions = functions
        self.parts = []
        self.patched_points = endpoints(patched, mapping.get)
        self.points = {point for point in self.reached() if point in self.patched_points}
        self.add(Simulation(functions))
        self.index()

    def reached(self):
        stack = [bit for cell in self.patch_cells + [candidate[0][0] for candidate in self.candidates]
                 for pin, bit in self.edited.cells[cell][1].items() if self.edited.cells[cell][2][pin] == "OUTPUT"]
        points = set(self.watch)
        outputs = set(self.edited.outputs)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                points.add(("port", bit))
            for name, pin in self.edited.loads.get(bit, []):
                role = self.edited.role(name)
                if role == "register" and pin == "D":
                    points.add(("register", name))
                elif role == "macro":
                    points.add(("macro", f"{name}/{pin}"))
                elif role in ("logic", "buffer"):
                    _, pins, directions = self.edited.cells[name]
                    stack.extend(pins[out] for out in pins if directions[out] == "OUTPUT")
        for cell, pin in (candidate[0] for candidate in self.candidates):
            if self.edited.role(cell) == "register":
                points.add(("register", cell))
        return points

    def point_net(self, point):
        kind, name = point
        if kind == "port":
            return name
        if kind == "register":
            return self.edited.cells[name][1]["D"]
        instance, pin = name.rsplit("/", 1)
        return self.edited.cells[instance][1][pin]

    def add(self, simulation):
        # every pattern set in one word, so that a move is simulated once
        self.parts.append(simulation)
        combined = Patterns(self.parts)
        self.sides = [(Words(self.edited, combined, lambda name: name), combined.words(self.patched,
                                                                                       self.mapping.get))]
        self.scores = {point: self.score(point) for point in self.points}

    def score(self, point):
        net = self.point_net(point)
        other = self.patched_points[point][0]
        return sum(bin(words(net) ^ patched_word(other)).count("1") for words, patched_word in self.sides)

    def index(self):
        self.by_net = defaultdict(list)
        for point in self.points:
            self.by_net[self.point_net(point)].append(point)

    def wrong(self):
        return sum(self.scores.values())

    def move(self, cell, pin, net):
        old = self.edited.cells[cell][1][pin]
        self.edited.move_loads(old, net, [(cell, pin)])
        if self.edited.role(cell) == "register":
            self.index()
            changed = [net]
        else:
            _, pins, directions = self.edited.cells[cell]
            outputs = [pins[out] for out in pins if directions[out] == "OUTPUT"]
            changed = {bit for words, _ in self.sides for bit in words.update(outputs)}
        delta = 0
        for point in {point for bit in changed for point in self.by_net.get(bit, [])}:
            score = self.score(point)
            delta += score - self.scores[point]
            self.scores[point] = score
        return delta

    def taken(self, candidate):
        (cell, pin), raw, patch, _, _ = candidate
        return self.edited.cells[cell][1][pin] == patch

    def toggle(self, candidate):
        (cell, pin), raw, patch, _, _ = candidate
        return self.move(cell, pin, raw if self.taken(candidate) else patch)

    def run(self, seeds):
        for candidate in self.candidates:
            if seeds.get(candidate[0]) == (candidate[3], candidate[4]):
                self.toggle(candidate)
        start = self.wrong()
        rounds = 0

        # single moves until none helps, then pairs of moves on the same cell or the same endpoints
        while self.wrong():
            rounds += 1
            better = False
            for candidate in self.candidates:
                if self.toggle(candidate) < 0:
                    better = True
                else:
                    self.toggle(candidate)
            if better:
                continue
            for first in range(len(self.candidates)):
                for second in range(first + 1, len(self.candidates)):
                    delta = self.toggle(self.candidates[first]) + self.toggle(self.candidates[second])
                    if delta < 0:
                        better = True
                        break
                    self.toggle(self.candidates[second])
                    self.toggle(self.candidates[first])
                if better:
                    break
            if not better:
                break
        return start, rounds

    def groups(self):
        result = defaultdict(lambda: defaultdict(list))
        for candidate in self.candidates:
            if self.taken(candidate):
                (cell, pin), _, _, port, index = candidate
                result[port][index].append(f"{plain(cell)}/{pin}")
        return result

    def counterexamples(self, work, limit=16):
        """Patterns from ABC that tell the watched points apart where the random words do not, added to the
        search. Hits and quantity sums come out equal in hardly any random pattern, so their loads need these."""
        prover = Prover(self.edited, self.patched, lambda name: name, self.mapping.get, self.functions, work)
        edited_points = endpoints(self.edited, lambda name: name)
        remaining = [(edited_points[point][0], self.patched_points[point][0]) for point in sorted(self.points)]
        found = 0
        while remaining and found < limit:
            pattern = prover.check(remaining)
            if not pattern:
                break
            simulation = Simulation(self.functions, pattern, f"counterexample {len(self.parts)}", 64)
            edited_word = simulation.words(self.edited, lambda name: name)
            patched_word = simulation.words(self.patched, self.mapping.get)
            split = [pair for pair in remaining if edited_word(pair[0]) != patched_word(pair[1])]
            if not split:
                break
            self.add(simulation)
            found += 1
            remaining = [pair for pair in remaining if pair not in set(split)]
        return found, prover.runs

    def prove(self, work, batch=2000):
        edited_points = endpoints(self.edited, lambda name: name)
        pairs = []
        names = {}
        for point, bits in sorted(self.patched_points.items()):
            if point[0] == "port" and point[1].startswith("scan_out"):
                continue
            if point not in edited_points:
                raise Failure(f"{point} of the patched synthesis is not in the target")
            pair = (edited_points[point][0], bits[0])
            pairs.append(pair)
            names[pair] = point
        prover = Prover(self.edited, self.patched, lambda name: name, self.mapping.get, self.functions, work)
        failed = []
        for start in range(0, len(pairs), batch):
            failed.extend(prover.unequal(pairs[start:start + batch]))
        return len(pairs), [names[pair] for pair in failed], prover.runs


def load_values(source, groups, widths):
    values = {}
    for port, settings in source.ports:
        if "loads" in settings:
            by_index = groups.get(port, {})
            values[(port, "loads")] = "; ".join(" ".join(sorted(by_index.get(index, []), key=load_order))
                                                for index in range(widths[port]))
    return values


def load_order(word):
    number = re.match(r"_(\d+)_/", word)
    return (0, int(number.group(1)), word) if number else (1, 0, word)


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--map-liberty", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=12)
    arguments = parser.parse_args()

    source = Source(arguments.source)
    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    reference = Netlist(arguments.reference, directions)
    target = Netlist(arguments.target, directions)
    patched = Netlist(arguments.patched, directions)
    widths = {}
    for port in PORT.finditer(source.text):
        widths[port.group(5)] = int(port.group(3)) - int(port.group(4)) + 1 if port.group(3) else 1

    with tempfile.TemporaryDirectory() as work:
        matcher = Matcher(reference, target, functions, work)
        renamed, problems, flips, seeds, nets, candidates = retap(source, matcher)
        for word, new in sorted(renamed.items()):
            if new != word and not word.startswith("~"):
                print(f"eco_retap: {word} -> {new}")
        for port, positions in sorted(flips.items()):
            print(f"eco_retap: {port} bits {' '.join(str(widths[port] - 1 - p) for p in sorted(positions))} "
                  f"tapped inverted")
        print(f"eco_retap: {len(matcher.paired)} numbered registers paired by their loads")
        print(f"eco_retap: {nets} nets looked up, {sum(1 for word in renamed if not word.startswith('~'))} found; "
              f"{candidates} candidates checked in {matcher.prover.runs} abc runs")
        for problem in problems:
            print(f"eco_retap: {problem}", file=sys.stderr)
        if problems:
            raise Failure(f"{len(problems)} references without exactly one proven match in {arguments.target}")

        # load pins by simulation against the patched synthesis, then the proof
        text = flip_masks(source.render(renamed), flips, widths)
        mapped = map_patch(text, arguments.map_liberty, directions, work)
        search = Search(text, mapped, target, patched, functions, work)
        print(f"eco_retap: {len(search.candidates)} load pins of the replaced bits, {len(seeds)} seeded by function; "
              f"{len(search.points)} endpoints watched")
        for attempt in range(arguments.rounds):
            start, rounds = search.run(seeds if attempt == 0 else {})
            wrong = search.wrong()
            taken = sum(1 for candidate in search.candidates if search.taken(candidate))
            print(f"eco_retap: {len(search.parts)} pattern sets, {start} wrong patterns before the search, {wrong} "
                  f"after {rounds} rounds, {taken} load pins taken")
            if wrong:
                raise Failure(f"{wrong} endpoint patterns still differ from {arguments.patched}")
            found, runs = search.counterexamples(work)
            print(f"eco_retap: {found} counterexamples at the watched endpoints from {runs} abc runs")
            if not found:
                break
        else:
            raise Failure(f"counterexamples still found after {arguments.rounds} searches")
        points, failed, runs = search.prove(work)
        print(f"eco_retap: {points} points proved against the patched synthesis, {len(failed)} unproved after "
              f"{runs} abc runs")
        for point in failed[:20]:
            print(f"eco_retap: unproved {point[0]} {point[1]}", file=sys.stderr)
        if failed:
            raise Failure(f"{len(failed)} points unproved")

    groups = search.groups()
    text = flip_masks(source.render(renamed, load_values(source, groups, widths)), flips, widths)
    Path(arguments.out).write_text(f"{STAMP} from {arguments.source}\n{text}")
    for port in sorted(groups):
        print(f"eco_retap: {port} loads {load_values(source, groups, widths)[(port, 'loads')]}")
    print(f"eco_retap: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco_retap: {failure}", file=sys.stderr)
        sys.exit(1)
