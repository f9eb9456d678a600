#!/usr/bin/env python3
"""The change's patch written by hand (eco/slice_hand.v) in the frozen routed slice: its taps and load pins found in
the netlist written from the database, its mapped cells written as the patch that flow/scripts/eco_apply.tcl reads,
and the edited netlist proved equal to the patched synthesis by ABC. A tap or load pin that the database lacks, a
point left unproved, an undecided proof or a time-out stops it with exit status 1."""

import argparse
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

from eco_cut import Edited
from eco_diff import (Failure, Netlist, Prover, Simulation, endpoints, family, match_registers, read_directions,
                      read_dump, read_functions)

PORT = re.compile(r"\(\*(.*?)\*\)\s*(input|output)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", re.S)
SETTING = re.compile(r"(\w+)\s*=\s*\"([^\"]*)\"")
REFERENCE = re.compile(r"^(~?)([^\[/]+)(?:\[([\d:,]+)\])?(?:/(\w+))?$")


def read_ports(path):
    ports = []
    for match in PORT.finditer(Path(path).read_text()):
        settings = dict(SETTING.findall(match.group(1)))
        high, low, name = match.group(3), match.group(4), match.group(5)
        bits = [f"{name}[{index}]" for index in range(int(high), int(low) - 1, -1)] if high else [name]
        ports.append((match.group(2), name, bits, settings))
    return ports


def indices(text):
    result = []
    for part in text.split(","):
        if ":" in part:
            first, last = (int(value) for value in part.split(":"))
            step = -1 if first >= last else 1
            result.extend(range(first, last + step, step))
        else:
            result.append(int(part))
    return result


class Database:
    """The frozen routed slice's netlist as written from its database, with register pins found by their RTL names."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = {}
        for name in netlist.registers():
            self.registers[name.split("$")[0]] = name

    def references(self, text):
        """Each reference as (inverted, instance or None, pin, net), one per bit, most significant first."""
        result = []
        for word in text.split():
            match = REFERENCE.match(word)
            if not match:
                raise Failure(f"cannot read the reference {word}")
            inverted, base, selection, pin = match.groups()
            if pin is None:
                if selection or word not in self.netlist.drivers:
                    raise Failure(f"no driven net {word} in the database")
                result.append((inverted == "~", None, None, word))
                continue
            for index in indices(selection) if selection else [None]:
                key = base if index is None else f"{base}\\[{index}\\]"
                instance = self.registers.get(key, key if key in self.netlist.cells else None)
                if instance is None:
                    raise Failure(f"no instance {key} in the database")
                pins = self.netlist.cells[instance][1]
                if pin not in pins:
                    raise Failure(f"{instance} has no pin {pin}")
                result.append((inverted == "~", instance, pin, pins[pin]))
        return result

    def leaves(self, net, parity=False):
        """Load pins of a net through buffers and inverters, with the parity of inverters on the way."""
        for name, pin in self.netlist.loads.get(net, []):
            master, pins, directions = self.netlist.cells[name]
            kind = family(master)
            if self.netlist.role(name) == "buffer" or kind.startswith("INV"):
                output = next(pins[other] for other in pins if directions[other] == "OUTPUT")
                yield from self.leaves(output, parity ^ kind.startswith("INV"))
            else:
                yield name, pin, parity


def build_patch(source, mapped, database, dump_path):
    ports = read_ports(source)
    names = {name for _, name, _, _ in ports}
    for bit in mapped.inputs + mapped.outputs:
        if bit.split("[")[0] not in names:
            raise Failure(f"port {bit} of the mapped patch has no tap or target in {source}")

    # taps
    taps = {}
    for direction, name, bits, settings in ports:
        if direction != "input":
            continue
        if "tap" not in settings:
            raise Failure(f"input {name} names no tap")
        found = database.references(settings["tap"])
        if len(found) != len(bits) or any(inverted for inverted, _, _, _ in found):
            raise Failure(f"input {name}: {len(found)} taps for {len(bits)} bits")
        for bit, (_, _, _, net) in zip(bits, found):
            taps[bit] = net

    # targets: register pins driven, or load pins taken over from a register pin's net
    targets = defaultdict(list)
    replaced = set()
    taken = set()
    for direction, name, bits, settings in ports:
        if direction != "output":
            continue
        if "drives" in settings:
            found = database.references(settings["drives"])
            if len(found) != len(bits) or any(instance is None for _, instance, _, _ in found):
                raise Failure(f"output {name} drives {len(found)} register pins for {len(bits)} bits")
            for bit, (_, instance, pin, _) in zip(bits, found):
                targets[bit].append(("register", instance, pin))
        elif "replaces" in settings and "loads" in settings:
            found = database.references(settings["replaces"])
            groups = [group.split() for group in settings["loads"].split(";")]
            if len(found) != len(bits) or len(groups) != len(bits):
                raise Failure(f"output {name}: replaced pins or load groups do not match its {len(bits)} bits")
            for bit, (inverted, instance, pin, net), group in zip(bits, found, groups):
                leaves = {(load, load_pin): parity for load, load_pin, parity in database.leaves(net)}
                replaced.update(leaves)
                for word in group:
                    load, _, load_pin = word.rpartition("/")
                    load = load.replace("[", "\\[").replace("]", "\\]")
                    if (load, load_pin) not in leaves:
                        raise Failure(f"{word} is not a load of {instance}/{pin}")
                    if leaves.pop((load, load_pin)) != inverted:
                        raise Failure(f"{word} sees {instance}/{pin} with the other polarity")
                    targets[bit].append(("load", load, load_pin))
                    taken.add((load, load_pin))
        else:
            raise Failure(f"output {name} names neither a register pin it drives nor loads it replaces")
    kept = sorted(replaced - taken)

    # cells that some target needs, through the mapped netlist's assigns
    def root(bit):
        while bit in mapped.drivers and mapped.drivers[bit][0].startswith("assign:"):
            bit = mapped.cells[mapped.drivers[bit][0]][1]["A"]
        return bit

    needed = []
    seen = set()
    stack = [root(bit) for bit in targets]
    while stack:
        bit = stack.pop()
        if bit in seen or bit in mapped.input_set:
            continue
        seen.add(bit)
        if bit not in mapped.drivers:
            raise Failure(f"net {bit} of the mapped patch has no driver (a constant needs a tie cell)")
        name = mapped.drivers[bit][0]
        if name not in needed:
            needed.append(name)
        stack.extend(root(source) for source in mapped.input_bits(name))

    new_nets = {}

    def reference(bit):
        bit = root(bit)
        if bit in mapped.input_set:
            return f"old\t{taps[bit]}"
        return f"new\t{new_nets.setdefault(bit, f'eco_hand_net_{len(new_nets)}')}"

    rows = []
    cells = {}
    for index, name in enumerate(sorted(needed, key=lambda cell: int(re.sub(r"\D", "", cell) or 0))):
        master, pins, directions = mapped.cells[name]
        cell = f"eco_hand_{index}"
        cells[cell] = master
        rows.append(f"cell\t{cell}\t{master}\tlogic")
        for pin in sorted(pins):
            rows.append(f"pin\t{cell}\t{pin}\t{reference(pins[pin])}")
    for bit, bit_targets in targets.items():
        for kind, instance, pin in bit_targets:
            rows.append(f"endpoint\t{kind}\t{instance}\t{pin}\t{reference(bit)}")

    # every reused net and register pin as the database has them
    nets, pins, _ = read_dump(dump_path)
    for (instance, pin), net in pins.items():
        if instance in database.netlist.cells and database.netlist.cells[instance][1].get(pin, net) != net:
            raise Failure(f"the netlist has {instance}/{pin} on another net than the database")
    for row in rows:
        fields = row.split("\t")
        if "old" in fields and not nets.get(fields[fields.index("old") + 1]):
            raise Failure(f"no driven net {fields[fields.index('old') + 1]} in the database")
    return rows, cells, kept


def apply_patch(netlist, rows, directions):
    """The edit that flow/scripts/eco_apply.tcl makes, on a copy of the database's netlist."""
    edited = Edited(netlist)
    pending = defaultdict(dict)
    masters = {}
    for row in rows:
        fields = row.split("\t")
        if fields[0] == "cell":
            masters[fields[1]] = fields[2]
        elif fields[0] == "pin":
            pending[fields[1]][fields[2]] = fields[4]
    for name, master in masters.items():
        pins = pending[name]
        if set(pins) != {pin for pin in directions[master] if pin not in ("VDD", "VSS")}:
            raise Failure(f"{name}: pins {sorted(pins)} do not match {master}")
        edited.add_cell(name, master, pins, {pin: directions[master][pin] for pin in pins})
    for row in rows:
        fields = row.split("\t")
        if fields[0] != "endpoint":
            continue
        _, kind, instance, pin, _, net = fields
        if instance not in edited.cells or pin not in edited.cells[instance][1]:
            raise Failure(f"no pin {instance}/{pin} to rewire")
        edited.move_loads(edited.cells[instance][1][pin], net, [(instance, pin)])
    return edited


def prove(arguments, directions, functions):
    database = Netlist(arguments.database, directions)
    frozen = Netlist(arguments.frozen, directions)
    patched = Netlist(arguments.patched, directions)
    rows = [line for line in Path(arguments.patch).read_text().splitlines() if line and not line.startswith("#")]
    edited = apply_patch(database, rows, directions)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # registers by name, the ones that synthesis numbers by their loads in the frozen synthesis
    mapping, missing, _ = match_registers(frozen, patched)
    if missing:
        raise Failure(f"registers of the frozen synthesis missing from the patched one: {sorted(missing)[:10]}")
    for name in patched.registers():
        if name not in mapping:
            raise Failure(f"register {name} of the patched synthesis is new")
    lacking = sorted(set(frozen.registers()) - set(database.registers()))
    if lacking:
        raise Failure(f"registers of the frozen synthesis missing from the database: {lacking[:10]}")

    def same(name):
        return name

    def patched_name(name):
        return mapping.get(name)

    failures = []
    with tempfile.TemporaryDirectory(dir=out) as work:
        # the scan path, clocks and scan enables as the database has them
        scan_pairs = []
        for name in database.registers():
            for pin in ("SI", "SE", "CLK"):
                if pin in database.cells[name][1]:
                    scan_pairs.append((database.cells[name][1][pin], edited.cells[name][1][pin]))
        scan_pairs.extend((bit, bit) for bit in database.outputs if bit.startswith("scan_out"))
        scan_prover = Prover(database, edited, same, same, functions, work)
        scan_failed = scan_prover.unequal(scan_pairs)
        failures.extend(f"scan {pair[1]}" for pair in scan_failed)
        print(f"eco_hand: {len(scan_pairs)} scan, scan enable and clock pins as in the database, "
              f"{len(scan_failed)} changed")

        # every point of the patched synthesis against the edited database, with every register free
        edited_points = endpoints(edited, same)
        patched_points = endpoints(patched, patched_name)
        pairs = []
        names = {}
        for point, bits in sorted(patched_points.items()):
            if point[0] == "port" and point[1].startswith("scan_out"):
                continue
            if point not in edited_points:
                raise Failure(f"{point} of the patched synthesis is not in the database")
            pair = (edited_points[point][0], bits[0])
            pairs.append(pair)
            names[pair] = point
        extra = [point for point in edited_points if point not in patched_points and point[0] == "register"
                 and not point[1].startswith("spare_")]
        if extra:
            raise Failure(f"database registers without a counterpart: {extra[:10]}")

        simulation = Simulation(functions)
        edited_word = simulation.words(edited, same)
        patched_word = simulation.words(patched, patched_name)
        differing = [pair for pair in pairs if edited_word(pair[0]) != patched_word(pair[1])]
        prover = Prover(edited, patched, same, patched_name, functions, work)
        for start in range(0, len(pairs), arguments.batch):
            failed = prover.unequal(pairs[start:start + arguments.batch])
            failures.extend(f"{names[pair][0]} {names[pair][1]}" for pair in failed)
        kinds = defaultdict(int)
        for point in names.values():
            kinds[point[0]] += 1
        print(f"eco_hand: {len(pairs)} points ({kinds['register']} registers, {kinds['macro']} macro pins, "
              f"{kinds['port']} ports), {len(differing)} differ in simulation, "
              f"{len(failures)} unproved after {prover.runs + scan_prover.runs} abc runs")
    with open(out / "unproved.txt", "w") as report:
        report.write("".join(f"{failure}\n" for failure in failures))
    for failure in failures[:20]:
        print(f"eco_hand: unproved {failure}")
    if failures:
        raise Failure(f"{len(failures)} points unproved, listed in {out / 'unproved.txt'}")
    print("eco_hand: the edited database equals the patched synthesis at every point")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--source", required=True)
    patch.add_argument("--mapped", required=True)
    patch.add_argument("--database", required=True)
    patch.add_argument("--dump", required=True)
    patch.add_argument("--out", required=True)
    proof = commands.add_parser("prove")
    proof.add_argument("--database", required=True)
    proof.add_argument("--frozen", required=True)
    proof.add_argument("--patched", required=True)
    proof.add_argument("--patch", required=True)
    proof.add_argument("--out", required=True)
    proof.add_argument("--batch", type=int, default=2000)
    for command in (patch, proof):
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    directions = read_directions(arguments.lef)

    if arguments.command == "prove":
        return prove(arguments, directions, read_functions(arguments.liberty))

    database = Database(Netlist(arguments.database, directions))
    mapped = Netlist(arguments.mapped, directions)
    rows, cells, kept = build_patch(arguments.source, mapped, database, arguments.dump)
    with open(arguments.out, "w") as patch_file:
        patch_file.write(f"# generated by scripts/eco_hand.py from {arguments.source}\n")
        patch_file.write("".join(f"{row}\n" for row in rows))
    counts = defaultdict(int)
    for master in cells.values():
        counts[family(master)] += 1
    loads = sum(1 for row in rows if row.startswith("endpoint\tload"))
    registers = sum(1 for row in rows if row.startswith("endpoint\tregister"))
    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"eco_hand: {len(cells)} new cells ({kinds})")
    print(f"eco_hand: {loads} load pins and {registers} register pins rewired, {len(kept)} loads of the replaced "
          f"nets kept")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco_hand: {failure}", file=sys.stderr)
        sys.exit(1)
