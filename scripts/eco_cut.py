#!/usr/bin/env python3
"""The edit for a functional ECO, cut at the changed unit's named signals. Both the frozen and the patched RTL are
synthesized once more with every named wire of the changed unit kept as a net. Walking the patched unit's signals
from its inputs to its outputs, a signal whose new logic no net of the edited netlist has yet takes new cells, and
each frozen net that still carries its old logic (or its inverse) hands its loads to them, load by load where the
whole would spoil an endpoint that was right. Then frozen nets in the cones of endpoints still wrong are tried one
by one: simulated at 0 and at 1, they show for every pattern which value keeps the right endpoints right and puts
others right, and a net of the edited or the patched netlist with those values takes their loads. Endpoints still
wrong take their whole new cone, as scripts/eco_diff.py does. The edit is proved equal to the patched netlist at
every endpoint it reaches by ABC; a reused net that a proof turns down is left out of the next pass. An edit still
unproved after the given passes, a register of the frozen netlist missing from the patched one, or a port change
stops with exit status 1."""

import argparse
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import eco_diff as diff
from eco_diff import Failure


trace = False


class Edited:
    """The frozen netlist as the edit changes it: the loads of a net can move to another, and new cells come in.
    It has what the prover and the simulator read of a netlist."""

    def __init__(self, frozen):
        self.path = "edited"
        self.inputs = frozen.inputs
        self.input_set = frozen.input_set
        self.outputs = frozen.outputs
        self.cells = {name: (master, dict(pins), directions) for name, (master, pins, directions)
                      in frozen.cells.items()}
        self.drivers = dict(frozen.drivers)
        self.loads = defaultdict(list, {bit: list(loads) for bit, loads in frozen.loads.items()})
        self.frozen = frozen

    role = diff.Netlist.role
    input_bits = diff.Netlist.input_bits
    registers = diff.Netlist.registers
    macros = diff.Netlist.macros

    def add_cell(self, name, master, pins, directions):
        self.cells[name] = (master, pins, directions)
        for pin, bit in pins.items():
            if directions[pin] == "OUTPUT":
                self.drivers[bit] = (name, pin)
            else:
                self.loads[bit].append((name, pin))

    def move_loads(self, old, new, loads):
        for name, pin in loads:
            self.cells[name][1][pin] = new
            self.loads[old].remove((name, pin))
            self.loads[new].append((name, pin))


class Words:
    """Simulation words of the edited netlist, kept up to date over each change's fanout."""

    def __init__(self, netlist, simulation, register_name):
        self.netlist = netlist
        self.simulation = simulation
        self.register_name = register_name
        self.values = {}
        self.reset()

    def reset(self):
        self.values = {}
        self.word = self.simulation.words(self.netlist, self.register_name)

    def __call__(self, bit):
        if bit not in self.values:
            self.values[bit] = self.word(bit)
        return self.values[bit]

    def evaluate(self, name):
        master, pins, directions = self.netlist.cells[name]
        outputs = {}
        for pin in pins:
            if directions[pin] != "OUTPUT":
                continue
            if self.netlist.role(name) == "buffer":
                outputs[pins[pin]] = self(self.netlist.input_bits(name)[0])
                continue
            function = self.simulation.functions[(master, pin)]
            inputs = {other: self(pins[other]) for other in pins if directions[other] == "INPUT"}
            outputs[pins[pin]] = eval(function, {}, {"v": inputs}) & self.simulation.mask
        return outputs

    def trial(self, bit, value):
        """Words over the fanout of bit were it forced to value, without changing anything."""
        overlay = {bit: value}
        for current in self.fanout_order([bit]):
            driver = self.netlist.drivers.get(current)
            if current == bit or driver is None or self.netlist.role(driver[0]) not in ("logic", "buffer"):
                continue
            name = driver[0]
            master, pins, directions = self.netlist.cells[name]
            if self.netlist.role(name) == "buffer":
                source = self.netlist.input_bits(name)[0]
                overlay[current] = overlay.get(source, self(source))
                continue
            pin = driver[1]
            function = self.simulation.functions[(master, pin)]
            inputs = {other: overlay.get(pins[other], self(pins[other])) for other in pins
                      if directions[other] == "INPUT"}
            overlay[current] = eval(function, {}, {"v": inputs}) & self.simulation.mask
        return overlay

    def fanout_order(self, bits):
        order = []
        seen = set()
        stack = [(bit, False) for bit in bits]
        while stack:
            bit, done = stack.pop()
            if done:
                order.append(bit)
                continue
            if bit in seen:
                continue
            seen.add(bit)
            stack.append((bit, True))
            for name, pin in self.netlist.loads.get(bit, []):
                if self.netlist.role(name) not in ("logic", "buffer"):
                    continue
                master, pins, directions = self.netlist.cells[name]
                for out in pins:
                    if directions[out] == "OUTPUT":
                        stack.append((pins[out], False))
        return list(reversed(order))

    def update(self, bits):
        """New words over the combinational fanout of bits, in order; returns every bit whose word changed."""
        changed = []
        for bit in self.fanout_order(bits):
            driver = self.netlist.drivers.get(bit)
            if driver is None or self.netlist.role(driver[0]) not in ("logic", "buffer"):
                continue
            value = self.evaluate(driver[0])[bit]
            if self.values.get(bit) != value:
                self.values[bit] = value
                changed.append(bit)
        return changed


def levels(netlist, bits):
    """Depth of each bit over the combinational logic, so that signals are visited from inputs to outputs."""
    depth = {}

    def leaf(bit):
        driver = netlist.drivers.get(bit)
        if driver is None or netlist.role(driver[0]) not in ("logic", "buffer"):
            return 0
        return None

    def combine(bit):
        name, _ = netlist.drivers[bit]
        return 1 + max((value(source) for source in netlist.input_bits(name)), default=0)

    value = diff.walker(netlist, leaf, combine)
    for bit in bits:
        depth[bit] = value(bit)
    return depth


class Builder:
    """New cells for patched nets that the edited netlist lacks, reusing its nets by simulation word. A reused net
    must be one the database has; a guess that the final proof turns down is not taken again."""

    def __init__(self, edited, words, patched, mapping, patched_words, database_net):
        self.edited = edited
        self.words = words
        self.patched = patched
        self.mapping = mapping
        self.patched_words = patched_words
        self.database_net = database_net
        self.cells = {}
        self.new_nets = {}
        self.rejected = set()
        self.index = defaultdict(list)
        self.retired = set()
        self.used = set()
        self.made_nets = set()

    def indexed(self, bits):
        for bit in bits:
            self.index[self.words(bit)].append(bit)

    def reusable(self, bit, record=True):
        for candidate in self.index.get(self.patched_words(bit), []):
            if candidate in self.retired or (candidate, bit) in self.rejected:
                continue
            if self.words(candidate) != self.patched_words(bit):
                continue
            if candidate in self.made_nets or self.database_net(candidate):
                if record:
                    self.used.add((candidate, bit))
                return candidate
        return None

    def net(self, bit, made):
        """The edited netlist's net for patched net bit, building cells where none fits; made lists new cells."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.new_nets or self.reusable(current) is not None:
                stack.pop()
                continue
            if current.startswith("1'b"):
                if current == "1'bx":
                    raise Failure("the patched netlist has an undefined constant")
                high = current == "1'b1"
                name = f"eco_tie_{len(self.cells)}"
                net = f"eco_net_{len(self.new_nets)}"
                pins = {"H" if high else "L": net}
                self.new_nets[current] = net
                self.place(name, "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L", "logic", pins,
                           {pin: "OUTPUT" for pin in pins}, [(net, current)], made)
                stack.pop()
                continue
            driver = self.patched.drivers.get(current)
            if driver is None:
                raise Failure(f"patched net {current} has no driver and no match in the database")
            name, out_pin = driver
            role = self.patched.role(name)
            if role not in ("logic", "buffer"):
                raise Failure(f"{self.mapping.get(name, name)}/{out_pin} has no net in the database")
            master, pins, directions = self.patched.cells[name]
            pending = [pins[pin] for pin in sorted(pins) if directions[pin] == "INPUT"
                       and pins[pin] not in self.new_nets and self.reusable(pins[pin]) is None]
            if pending:
                if len(stack) > len(self.patched.cells) + 10:
                    raise Failure(f"a combinational loop through {current}")
                stack.extend(pending)
                continue
            if master == "assign":
                master = "BUFx2_ASAP7_75t_R"
                pins = {"A": pins["A"], "Y": pins["Y"]}
                directions = {"A": "INPUT", "Y": "OUTPUT"}
            new_pins = {}
            outputs = []
            for pin in sorted(pins):
                if directions[pin] == "OUTPUT":
                    self.new_nets[pins[pin]] = f"eco_net_{len(self.new_nets)}"
                    new_pins[pin] = self.new_nets[pins[pin]]
                    outputs.append((new_pins[pin], pins[pin]))
                else:
                    new_pins[pin] = self.resolve(pins[pin])
            self.place(f"eco_{name}", master, role, new_pins, directions, outputs, made)
            stack.pop()
        return self.resolve(bit)

    def cost(self, bit, limit=400):
        """Cells that net() would build for bit, up to limit."""
        count = 0
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.new_nets or self.reusable(current, record=False) is not None:
                continue
            seen.add(current)
            driver = self.patched.drivers.get(current)
            if driver is None or self.patched.role(driver[0]) not in ("logic", "buffer"):
                return limit
            count += 1
            if count >= limit:
                return limit
            stack.extend(self.patched.input_bits(driver[0]))
        return count

    def inverter(self, net, made):
        name = f"eco_inv_{len(self.cells)}"
        out = f"eco_net_{len(self.new_nets)}"
        self.new_nets[f"inverse:{net}"] = out
        pins = {"A": net, "Y": out}
        directions = {"A": "INPUT", "Y": "OUTPUT"}
        self.cells[name] = ("INVx1_ASAP7_75t_R", "logic", pins)
        self.edited.add_cell(name, "INVx1_ASAP7_75t_R", dict(pins), directions)
        self.made_nets.add(out)
        self.words.values[out] = self.words(net) ^ self.words.simulation.mask
        self.index[self.words.values[out]].append(out)
        made.append(name)
        return out

    def forget(self, made):
        """Takes out cells built for a hand-over that nothing took, where nothing else reads them."""
        for name in reversed(made):
            master, pins, directions = self.edited.cells[name]
            if any(self.edited.loads.get(pins[pin]) for pin in pins if directions[pin] == "OUTPUT"):
                continue
            for pin, bit in pins.items():
                if directions[pin] == "OUTPUT":
                    del self.edited.drivers[bit]
                    self.made_nets.discard(bit)
                    for key in [key for key, value in self.new_nets.items() if value == bit]:
                        del self.new_nets[key]
                else:
                    self.edited.loads[bit].remove((name, pin))
            del self.edited.cells[name]
            del self.cells[name]

    def resolve(self, bit):
        if bit in self.new_nets:
            return self.new_nets[bit]
        return self.reusable(bit)

    def place(self, name, master, role, pins, directions, outputs, made):
        """outputs: each output pin's new net and the patched net whose word it carries."""
        if name in self.edited.cells:
            raise Failure(f"cell {name} is already in the frozen netlist")
        self.cells[name] = (master, role, pins)
        self.edited.add_cell(name, master, dict(pins), directions)
        for net, patched_bit in outputs:
            self.made_nets.add(net)
            self.words.values[net] = self.patched_words(patched_bit)
            self.index[self.words.values[net]].append(net)
        made.append(name)


def point_bit_of(netlist, point):
    kind, name = point
    if kind == "register":
        return netlist.cells[name][1]["D"]
    if kind == "macro":
        instance, pin = name.rsplit("/", 1)
        return netlist.cells[instance][1][pin]
    return name


def kept_order(patched, prefix):
    bits = [bit for bit in patched.drivers if bit.startswith(prefix)]
    depth = levels(patched, bits)
    return sorted(bits, key=lambda bit: (depth[bit], bit))


def endpoint_table(netlist, register_name):
    return diff.endpoints(netlist, register_name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--frozen", required=True, help="the frozen synthesized netlist, as the database has it")
    parser.add_argument("--frozen-kept", required=True, help="the frozen RTL synthesized with the unit's wires kept")
    parser.add_argument("--patched", required=True, help="the patched RTL synthesized with the unit's wires kept")
    parser.add_argument("--unit", required=True, help="instance name of the changed unit, such as transition_check")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--passes", type=int, default=40, help="passes of proof and rejection before giving up")
    parser.add_argument("--trace", action="store_true", help="print each hand-over and rectification")
    arguments = parser.parse_args()
    global trace
    trace = arguments.trace
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    directions = diff.read_directions(arguments.lef)
    functions = diff.read_functions(arguments.liberty)
    frozen = diff.Netlist(arguments.frozen, directions)
    kept = diff.Netlist(arguments.frozen_kept, directions)
    patched = diff.Netlist(arguments.patched, directions)
    for other in (kept, patched):
        for kind, before, after in (("input", frozen.inputs, other.inputs),
                                    ("output", frozen.outputs, other.outputs)):
            if set(before) != set(after):
                raise Failure(f"{other.path}: {kind} ports differ from the frozen netlist's")

    # registers by name, numbered ones by their loads; every frozen register must be there
    names = {}
    for label, other in (("kept", kept), ("patched", patched)):
        mapping, missing, _ = diff.match_registers(frozen, other)
        if missing:
            raise Failure(f"{len(missing)} registers of the frozen netlist are missing from the {label} one: "
                          f"{', '.join(sorted(missing)[:10])}")
        new = sorted(name for name in other.registers() if name not in mapping)
        if new:
            raise Failure(f"the {label} netlist has registers the frozen one lacks: {', '.join(new[:10])}")
        names[label] = mapping
    frozen_name = lambda name: name  # noqa: E731

    simulation = diff.Simulation(functions)
    frozen_words = simulation.words(frozen, frozen_name)
    kept_words = simulation.words(kept, names["kept"].get)
    patched_words = simulation.words(patched, names["patched"].get)
    nets, db_pins, db_ports = diff.read_dump(arguments.dump)

    def database_net(bit):
        if bit in frozen.input_set:
            return db_ports.get(bit)
        driver = frozen.drivers.get(bit)
        if driver is None:
            return None
        if frozen.role(driver[0]) in ("register", "macro"):
            return db_pins.get(driver)
        return bit if nets.get(bit) else None

    frozen_points = endpoint_table(frozen, frozen_name)
    patched_points = endpoint_table(patched, names["patched"].get)
    if set(frozen_points) != set(patched_points):
        raise Failure("registers, macro pins or ports differ between the netlists")
    for point, bits in patched_points.items():
        if len(bits) > 1 and frozen_words(frozen_points[point][1]) != patched_words(bits[1]):
            raise Failure(f"{point[1]} changes its clock")

    def attempt(rejected, refused):
        """One pass of the edit, with the reuse guesses and hand-overs that proofs turned down left out."""
        edited = Edited(frozen)
        words = Words(edited, simulation, frozen_name)
        for bit in list(frozen.drivers) + frozen.inputs:
            words(bit)

        def point_bit(point):
            return point_bit_of(edited, point)

        def points_of(bits):
            points = set()
            for bit in bits:
                if bit in edited.outputs:
                    points.add(("port", bit))
                for name, pin in edited.loads.get(bit, []):
                    role = edited.role(name)
                    if role == "register" and pin == "D":
                        points.add(("register", name))
                    elif role == "macro":
                        points.add(("macro", f"{name}/{pin}"))
            return points & set(patched_points)

        def is_wrong(point):
            return words(point_bit(point)) != patched_words(patched_points[point][0])

        start_wrong = {point for point in patched_points if is_wrong(point)}
        builder = Builder(edited, words, patched, names["patched"], patched_words, database_net)
        builder.rejected = rejected
        builder.indexed([bit for bit in list(frozen.drivers) + frozen.inputs if database_net(bit)])
        by_old_word = defaultdict(list)
        outputs = set(frozen.outputs)
        for bit in frozen.drivers:
            if database_net(bit) and frozen.role(frozen.drivers[bit][0]) == "logic" and bit not in outputs:
                by_old_word[frozen_words(bit)].append(bit)

        # the unit's signals from inputs to outputs
        prefix = f"{arguments.unit}."
        signals = kept_order(patched, prefix)
        if not signals:
            raise Failure(f"the patched netlist keeps no wire of {arguments.unit}")
        redirects = []
        current_wrong = set(start_wrong)
        reached = set(start_wrong)
        taken_back = 0
        def loops(old, source):
            """Whether source reads old, so that handing old's loads to it would close a loop."""
            downstream = set(words.fanout_order([old]))
            stack = [source]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in downstream:
                    return True
                if bit in seen:
                    continue
                seen.add(bit)
                driver = edited.drivers.get(bit)
                if driver is not None and edited.role(driver[0]) in ("logic", "buffer"):
                    stack.extend(edited.input_bits(driver[0]))
            return False

        def move(old, source, loads):
            """Hands loads over; returns the endpoints now wrong, those reached, and those spoiled."""
            edited.move_loads(old, source, loads)
            changed = set(words.update([source, old])) | {source, old}
            touched = points_of(changed)
            now_wrong = set(current_wrong)
            for point in touched:
                if is_wrong(point):
                    now_wrong.add(point)
                else:
                    now_wrong.discard(point)
            return now_wrong, touched, now_wrong - current_wrong

        def undo(old, source, loads):
            edited.move_loads(source, old, loads)
            words.update([source, old])

        for bit in signals:
            if bit not in kept.drivers:
                continue
            new_word = patched_words(bit)
            old_word = kept_words(bit)
            if new_word == old_word or builder.reusable(bit) is not None:
                continue
            inverse = old_word ^ simulation.mask
            candidates = [(net, invert) for invert, word in ((False, old_word), (True, inverse))
                          for net in by_old_word.get(word, []) if words(net) == word and net not in builder.retired
                          and edited.loads.get(net) and (net, bit) not in refused]
            if not candidates:
                if trace:
                    print(f"eco_cut trace: no net for {bit}", flush=True)
                continue
            made = []
            net = builder.net(bit, made)
            inverted = None
            used = False
            for old, invert in candidates:
                if invert and inverted is None:
                    inverted = builder.inverter(net, made)
                source = inverted if invert else net
                if loops(old, source):
                    continue
                loads = [load for load in edited.loads[old] if load[0] not in builder.cells]
                now_wrong, touched, spoiled = move(old, source, loads)
                if not spoiled:
                    moved = loads
                else:
                    undo(old, source, loads)
                    moved = []
                    for load in loads:
                        now_wrong, touched, spoiled = move(old, source, [load])
                        if spoiled:
                            undo(old, source, [load])
                            taken_back += 1
                            continue
                        current_wrong = now_wrong
                        reached |= touched
                        moved.append(load)
                if not moved:
                    continue
                used = True
                current_wrong = now_wrong if moved is loads else current_wrong
                reached |= touched
                whole = len(moved) == len(loads)
                redirects.append((old, source, bit, moved if not whole else None))
                if whole:
                    builder.retired.add(old)
                if trace:
                    print(f"eco_cut trace: hand-over {bit} -> {old}{' inverted' if invert else ''}: {len(moved)} of "
                          f"{len(loads)} loads, {len(current_wrong)} wrong", flush=True)
            if not used:
                builder.forget(made)

        # frozen nets whose loads want another function: for each, the value that puts right every endpoint it
        # reaches, where one value does; a net of the edited or the patched netlist with that value wherever it
        # matters takes its loads
        mask = simulation.mask
        patched_bits = [bit for bit in patched.drivers if patched.role(patched.drivers[bit][0]) in ("logic", "buffer")]

        def fanin_scores():
            score = defaultdict(int)
            for point in current_wrong:
                stack = [point_bit(point)]
                seen = set()
                while stack:
                    bit = stack.pop()
                    if bit in seen:
                        continue
                    seen.add(bit)
                    driver = edited.drivers.get(bit)
                    if driver is None or edited.role(driver[0]) not in ("logic", "buffer"):
                        continue
                    if bit in frozen.drivers and database_net(bit) and bit not in builder.retired:
                        score[bit] += 1
                    stack.extend(edited.input_bits(driver[0]))
            return sorted(score, key=lambda bit: (-score[bit], bit))

        def wrong_patterns(point):
            return ((words(point_bit(point)) ^ patched_words(patched_points[point][0])) & mask).bit_count()

        def cone_nets(points):
            """Nets of the patched netlist in the cones of the endpoints."""
            nets = set()
            stack = [patched_points[point][0] for point in points]
            while stack:
                bit = stack.pop()
                if bit in nets:
                    continue
                driver = patched.drivers.get(bit)
                if driver is None or patched.role(driver[0]) not in ("logic", "buffer"):
                    continue
                nets.add(bit)
                stack.extend(patched.input_bits(driver[0]))
            return sorted(nets)

        rectified = 0
        limit = 3000
        for _ in range(50):
            if not current_wrong:
                break
            progress = False
            for old in fanin_scores()[:limit]:
                if old in builder.retired or not edited.loads.get(old):
                    continue
                over0 = words.trial(old, 0)
                over1 = words.trial(old, mask)
                reach = points_of(set(over0) | set(over1))
                # what the right endpoints demand, then each wrong one that fits
                must0 = must1 = 0
                wrong_ones = []
                for point in reach:
                    bit = point_bit(point)
                    target = patched_words(patched_points[point][0])
                    need1 = (over0.get(bit, words(bit)) ^ target) & mask
                    need0 = (over1.get(bit, words(bit)) ^ target) & mask
                    if point in current_wrong:
                        wrong_ones.append((point, need0, need1))
                    else:
                        must0 |= need0
                        must1 |= need1
                fixed = []
                for point, need0, need1 in sorted(wrong_ones):
                    if need0 & need1 or need1 & must0 or need0 & must1:
                        continue
                    must0 |= need0
                    must1 |= need1
                    fixed.append(point)
                source = None
                if fixed:
                    care = must0 | must1
                    for bit in edited.drivers:
                        if (words(bit) ^ must1) & care == 0 and (bit in builder.made_nets or database_net(bit)) \
                                and bit not in builder.retired and bit not in over0 and bit not in over1:
                            source = bit
                            break
                    found = [] if source is not None else \
                        [bit for bit in patched_bits if (patched_words(bit) ^ must1) & care == 0][:64]
                else:
                    # no endpoint put right at once: a value that leaves no endpoint wrong where it was right and
                    # puts some patterns right, so that a later net can finish the endpoint
                    allowed0 = allowed1 = mask
                    better0 = better1 = 0
                    for point in reach:
                        bit = point_bit(point)
                        target = patched_words(patched_points[point][0])
                        now = (words(bit) ^ target) & mask
                        wrong0 = (over0.get(bit, words(bit)) ^ target) & mask
                        wrong1 = (over1.get(bit, words(bit)) ^ target) & mask
                        allowed0 &= ~(wrong0 & ~now)
                        allowed1 &= ~(wrong1 & ~now)
                        better0 |= now & ~wrong0
                        better1 |= now & ~wrong1
                    must1 = ~allowed0 & mask
                    must0 = ~allowed1 & mask
                    prefer1 = better1 & allowed1
                    prefer0 = better0 & allowed0

                    def gain(word):
                        if word & must0 or ~word & must1:
                            return -1
                        return ((word & prefer1) | (~word & mask & prefer0)).bit_count()

                    current = gain(words(old))
                    pool = cone_nets(reach)
                    best = max(((gain(patched_words(bit)), bit) for bit in pool), default=(-1, None))
                    if best[0] <= current or best[0] <= 0:
                        continue
                    found = [best[1]]
                if source is None:
                    if not found:
                        if trace:
                            print(f"eco_cut trace: {old}: no source for {len(fixed)} endpoints", flush=True)
                        continue
                    costs = sorted((builder.cost(bit), bit) for bit in found)
                    if trace:
                        print(f"eco_cut trace: {old} ({frozen.cells[frozen.drivers[old][0]][0]}) costs {costs[:4]}", flush=True)
                    made = []
                    source = builder.net(costs[0][1], made)
                    if loops(old, source):
                        builder.forget(made)
                        continue
                else:
                    made = []
                loads = [load for load in edited.loads[old] if load[0] not in builder.cells]
                before = sum(wrong_patterns(point) for point in reach)
                now_wrong, touched, spoiled = move(old, source, loads)
                after = sum(wrong_patterns(point) for point in reach)
                if spoiled or after >= before:
                    undo(old, source, loads)
                    builder.forget(made)
                    continue
                current_wrong = now_wrong
                reached |= touched
                redirects.append((old, source, "rectified", None))
                builder.retired.add(old)
                rectified += 1
                progress = True
                if trace:
                    print(f"eco_cut trace: rectified {old} from {source}: {len(current_wrong)} wrong", flush=True)
            if not progress:
                break

        if trace:
            print(f"eco_cut trace: {len(current_wrong)} endpoints still wrong", flush=True)
        # endpoints still wrong take their whole new cone
        fixes = []
        for point in sorted(current_wrong):
            made = []
            source = builder.net(patched_points[point][0], made)
            kind, name = point
            if kind == "register":
                edited.move_loads(point_bit(point), source, [(name, "D")])
            elif kind == "macro":
                instance, pin = name.rsplit("/", 1)
                edited.move_loads(point_bit(point), source, [(instance, pin)])
            fixes.append((point, source))
        fixed = dict(fixes)

        return edited, builder, redirects, fixes, reached, start_wrong, taken_back

    # a proof that turns down a guessed reuse or hand-over takes it out of the next pass; each pass turns down at
    # least one, so this ends
    rejected = set()
    refused = set()
    with tempfile.TemporaryDirectory(dir=out) as work:
        for attempt_number in range(1, arguments.passes + 1):
            edited, builder, redirects, fixes, reached, start_wrong, taken_back = attempt(rejected, refused)
            fixed = dict(fixes)
            prover = diff.Prover(edited, patched, frozen_name, names["patched"].get, functions, work)
            pairs = [(fixed.get(point, point_bit_of(edited, point)), patched_points[point][0])
                     for point in sorted(reached)]
            failed = []
            for chunk in range(0, len(pairs), 64):
                failed.extend(prover.unequal(pairs[chunk:chunk + 64]))
            runs = prover.runs
            print(f"eco_cut: pass {attempt_number}: {len(builder.cells)} new cells, {len(redirects)} hand-overs, "
                  f"{len(fixes)} whole cones, {len(failed)} of {len(pairs)} endpoints unproved", flush=True)
            if not failed:
                break
            guesses = sorted(pair for pair in builder.used if pair[0] in edited.drivers or pair[0] in edited.input_set)
            wrong_guesses = []
            for chunk in range(0, len(guesses), 256):
                wrong_guesses.extend(prover.unequal(guesses[chunk:chunk + 256]))
            rejected.update(wrong_guesses)
            runs += prover.runs
            if not wrong_guesses:
                checker = diff.Prover(frozen, kept, frozen_name, names["kept"].get, functions, work)
                wrong_hand_overs = checker.unequal([(old, bit) for old, _, bit, _ in redirects])
                refused.update(wrong_hand_overs)
                if not wrong_hand_overs:
                    raise Failure(f"{len(failed)} endpoints of the edit are not proved equal to the patched "
                                  f"netlist, such as {failed[0]}, and no guess was turned down")
        else:
            raise Failure(f"the edit was still unproved after {attempt_number} passes")

    with open(out / "patch.tsv", "w") as patch:
        patch.write("# generated by scripts/eco_cut.py\n")
        new_nets = set(builder.new_nets.values())

        def reference(net):
            return f"new\t{net}" if net in new_nets else f"old\t{database_net(net)}"

        for name, (master, role, pins) in builder.cells.items():
            patch.write(f"cell\t{name}\t{master}\t{role}\n")
            for pin, net in sorted(pins.items()):
                patch.write(f"pin\t{name}\t{pin}\t{reference(net)}\n")
        for old, net, bit, loads in redirects:
            if loads is None:
                patch.write(f"redirect\t{database_net(old)}\t{reference(net)}\t{bit}\n")
            else:
                for name, pin in loads:
                    patch.write(f"move\t{name}\t{pin}\t{reference(net)}\t{bit}\n")
        for point, source in fixes:
            kind, name = point
            if kind == "register":
                patch.write(f"endpoint\tregister\t{name}\tD\t{reference(source)}\n")
            elif kind == "port":
                patch.write(f"endpoint\tport\t{name}\t-\t{reference(source)}\n")
            else:
                instance, pin = name.rsplit("/", 1)
                patch.write(f"endpoint\tmacro\t{instance}\t{pin}\t{reference(source)}\n")
    with open(out / "redirects.tsv", "w") as table:
        table.write("signal\tfrozen_net\tloads\n")
        for old, net, bit, loads in redirects:
            table.write(f"{bit}\t{old}\t{'all' if loads is None else len(loads)}\n")

    counts = defaultdict(int)
    for master, role, pins in builder.cells.values():
        counts[diff.family(master)] += 1
    print(f"eco_cut: {len(start_wrong)} endpoints changed, {len(signals)} signals of {arguments.unit} kept")
    print(f"eco_cut: {len(redirects)} frozen nets hand their loads to new logic, {taken_back} hand-overs taken back")
    print(f"eco_cut: {len(fixes)} endpoints take their whole new cone")
    print(f"eco_cut: {len(builder.cells)} new cells "
          f"({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))})")
    print(f"eco_cut: {len(reached)} endpoints proved equal to the patched netlist, {runs} abc runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco_cut: {failure}", file=sys.stderr)
        sys.exit(1)
