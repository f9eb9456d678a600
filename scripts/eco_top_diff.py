#!/usr/bin/env python3
"""The top's hand-written edit: a patch source resolved against the frozen top's routed netlist into the edit that
flow/scripts/eco_apply.tcl reads, and the proof that a top netlist with the edit equals the patched synthesis."""

import argparse
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_diff  # noqa: E402
from eco_diff import Failure  # noqa: E402

HARD_MACROS = {"dcr_slice"}
cell_role = eco_diff.Netlist.role


# the slices are hard macros here, like the RAMs
def top_role(netlist, name):
    if netlist.cells[name][0] in HARD_MACROS:
        return "macro"
    return cell_role(netlist, name)


eco_diff.Netlist.role = top_role
every_fanout = eco_diff.fanout_points


# registers renumbered by synthesis are matched by the points they reach in function, so the scan chains that the
# database adds are left out
def functional_fanout(netlist, register, register_name):
    return frozenset(point for point in every_fanout(netlist, register, register_name)
                     if not (point[0] == "register" and point[2] in ("SI", "SE"))
                     and not (point[0] == "port" and point[1].startswith("scan_out")))


eco_diff.fanout_points = functional_fanout


def plain(name):
    return name.replace("\\", "")


def expand(word):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\](.*)", word)
    if not match:
        return [word]
    head, first, last, tail = match.groups()
    step = 1 if int(last) >= int(first) else -1
    return [f"{head}[{index}]{tail}" for index in range(int(first), int(last) + step, step)]


class Source:

    def __init__(self, path):
        self.moves = []
        self.cells = []
        self.points = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "move" and len(words) == 4:
                cone, sources, targets = words[1], expand(words[2]), expand(words[3])
                if len(sources) != len(targets):
                    raise Failure(f"{where}: {len(sources)} registers moved onto {len(targets)}")
                self.moves.append((where, cone, list(zip(sources, targets))))
            elif words[0] == "cell" and len(words) >= 3:
                if not all("=" in word for word in words[3:]):
                    raise Failure(f"{where}: pins are given as PIN=REGISTER/PIN or PIN=CELL/Y")
                pins = dict(word.split("=", 1) for word in words[3:])
                self.cells.append((where, words[1], words[2], pins))
            elif words[0] == "point" and len(words) == 4:
                self.points.append((where, words[1], words[2], words[3]))
            else:
                raise Failure(f"{where}: cannot read '{line.strip()}'")
        if not self.points and not self.moves:
            raise Failure(f"{path}: the patch source changes nothing")


class Resolver:
    """Names of the patch source on the frozen netlist: a register by its RTL name (or its full instance name), and
    its output at the net where the old logic of the registers it feeds read it, else at the register itself."""

    def __init__(self, netlist, dump):
        self.netlist = netlist
        self.db_nets, self.db_pins, self.db_ports = dump
        self.by_base = defaultdict(list)
        for name in netlist.registers():
            self.by_base[plain(name).split("$")[0]].append(name)

    def register(self, name, where):
        if "$" in name:
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            if escaped in self.netlist.cells:
                return escaped
            raise Failure(f"{where}: no register {name}")
        found = self.by_base.get(name, [])
        if len(found) != 1:
            raise Failure(f"{where}: {len(found)} registers named {name}")
        return found[0]

    def output(self, register):
        master, pins, directions = self.netlist.cells[register]
        outputs = [pin for pin in pins if directions[pin] == "OUTPUT"]
        if len(outputs) != 1:
            raise Failure(f"{register} has {len(outputs)} outputs")
        return outputs[0], pins[outputs[0]]

    def tree(self, bit):
        # the net and every net behind buffers on it, nearest first
        nets = [bit]
        for net in nets:
            for cell, pin in self.netlist.loads.get(net, []):
                if self.netlist.role(cell) == "buffer":
                    master, pins, directions = self.netlist.cells[cell]
                    nets.extend(pins[out] for out in pins if directions[out] == "OUTPUT")
        return nets

    def tap(self, register, fed):
        read = {bit for cell in self.cone(fed) if self.netlist.role(cell) != "buffer"
                for bit in self.netlist.input_bits(cell)}
        pin, root = self.output(register)
        for net in self.tree(root):
            if net in read:
                return net
        return root

    def cone(self, registers):
        return eco_diff.cone_cells(self.netlist, [self.netlist.cells[name][1]["D"] for name in registers])

    def db_net(self, bit):
        if bit in self.netlist.input_set:
            net = self.db_ports.get(bit)
        else:
            driver = self.netlist.drivers.get(bit)
            if driver and self.netlist.role(driver[0]) in ("register", "macro"):
                net = self.db_pins.get(driver)
            else:
                net = bit if self.db_nets.get(bit) else None
        if net is None:
            raise Failure(f"net {bit} of the netlist is not in the database")
        return net


def cone_registers(netlist, pattern, where):
    regex = re.compile(re.escape(pattern).replace(r"\*", r"\d+") + r"(\$.*)?")
    found = sorted(name for name in netlist.registers() if regex.fullmatch(plain(name)))
    if not found:
        raise Failure(f"{where}: no register matches {pattern}")
    return found


def outputs_of(netlist, cell):
    master, pins, directions = netlist.cells[cell]
    return [pins[pin] for pin in sorted(pins) if directions[pin] == "OUTPUT"]


def downstream(netlist, cone, nets):
    # cells of the cone that read the nets, directly or through other cells of the cone
    reached = set()
    stack = list(nets)
    while stack:
        for cell, pin in netlist.loads.get(stack.pop(), []):
            if cell in cone and cell not in reached:
                reached.add(cell)
                master, pins, directions = netlist.cells[cell]
                stack.extend(pins[out] for out in pins if directions[out] == "OUTPUT")
    return reached


def write_patch(source, netlist, dump, path):
    resolver = Resolver(netlist, dump)
    rows = []

    moved_cones = [(where, cone_registers(netlist, pattern, where), pairs) for where, pattern, pairs in source.moves]
    point_registers = [(where, resolver.register(name, where), pin, reference)
                       for where, name, pin, reference in source.points]

    # taps of the cone move from one register's output to another's. An inverter that the cone shares with other
    # logic stays, and the cone's loads on it move to an inverter of the new register, an existing one if there is
    def shared(cell, cone, registers):
        return any(load not in cone and load not in registers for output in outputs_of(netlist, cell)
                   for load, _ in netlist.loads.get(output, []))

    def inverted(tap):
        for net in resolver.tree(tap):
            for cell, pin in netlist.loads.get(net, []):
                if eco_diff.family(netlist.cells[cell][0]) == "INV":
                    return "old\t" + resolver.db_net(outputs_of(netlist, cell)[0])
        name = f"eco_top_inverter_{len(inverters)}"
        inverters.append(name)
        rows.append(f"cell\t{name}\tINVx1_ASAP7_75t_R\tlogic")
        rows.append(f"pin\t{name}\tA\told\t{resolver.db_net(tap)}")
        rows.append(f"pin\t{name}\tY\tnew\teco_{name}")
        return f"new\teco_{name}"

    moves = 0
    inverters = []
    buffered = set()
    for where, registers, pairs in moved_cones:
        cone = resolver.cone(registers)
        moved = []
        for source_name, target_name in pairs:
            source_register = resolver.register(source_name, where)
            target_register = resolver.register(target_name, where)
            source_pin, source_root = resolver.output(source_register)
            target_pin, _ = resolver.output(target_register)
            if source_pin != target_pin:
                raise Failure(f"{where}: {source_name} gives {source_pin}, {target_name} gives {target_pin}")
            tap = resolver.tap(target_register, registers)
            taps = []
            for net in resolver.tree(source_root):
                for cell, pin in netlist.loads.get(net, []):
                    if cell not in cone:
                        continue
                    if netlist.role(cell) == "buffer":
                        # a repair buffer between the register and the cone: the cone's loads behind it are
                        # reached through the tree and move; the buffer keeps the loads outside the cone
                        buffered.add(cell)
                        continue
                    if not shared(cell, cone, registers):
                        taps.append((cell, pin, "old\t" + resolver.db_net(tap)))
                        continue
                    if eco_diff.family(netlist.cells[cell][0]) != "INV":
                        raise Failure(f"{where}: {cell} of the cone reads {source_name} and drives other logic")
                    other = inverted(tap)
                    taps.extend((load, load_pin, other) for output in outputs_of(netlist, cell)
                                for load, load_pin in netlist.loads.get(output, []) if load in cone)
            if not taps:
                raise Failure(f"{where}: the cone does not read {source_name}")
            moved.extend(taps)
        for cell in sorted(buffered):
            if all(load in cone for output in outputs_of(netlist, cell) for load, _ in netlist.loads.get(output, [])):
                raise Failure(f"{where}: buffer {cell} would be left without loads")
        buffered.clear()
        reading = {cell for cell, _, _ in moved}
        for cell in reading | downstream(netlist, cone, [net for cell in reading for net in outputs_of(netlist, cell)]):
            if shared(cell, cone, registers):
                raise Failure(f"{where}: {cell} of the cone reads a moved input and drives other logic")
        rows.extend(f"pin\t{cell}\t{pin}\t{net}" for cell, pin, net in moved)
        moves += len(moved)

    # new cells, then the points that take them. The registers a new cell feeds are found back from the points
    # nets take a suffix, since a Verilog netlist cannot give a net and a cell one name
    outputs = {name: f"eco_{name}_net" for where, name, master, pins in source.cells}
    feeds = defaultdict(set)
    for where, register, pin, reference in point_registers:
        feeds[reference.rpartition("/")[0]].add(register)
    for _ in range(len(source.cells)):
        for where, name, master, pins in source.cells:
            for reference in pins.values():
                feeds[reference.rpartition("/")[0]] |= feeds[name]
    cells = 0
    for where, name, master, pins in source.cells:
        if not feeds[name]:
            raise Failure(f"{where}: {name} feeds no point")
        rows.append(f"cell\teco_{name}\t{master}\tlogic")
        for pin, reference in pins.items():
            net = reference_net(reference, outputs, resolver, feeds[name], where)
            rows.append(f"pin\teco_{name}\t{pin}\t{net}")
        rows.append(f"pin\teco_{name}\tY\tnew\t{outputs[name]}")
        cells += 1
    for where, register, pin, reference in point_registers:
        if pin not in netlist.cells[register][1]:
            raise Failure(f"{where}: {register} has no pin {pin}")
        net = reference_net(reference, outputs, resolver, [register], where)
        rows.append(f"endpoint\tregister\t{register}\t{pin}\t{net}")

    with open(path, "w") as patch:
        patch.write("# generated by scripts/eco_top_diff.py\n")
        patch.write("\n".join(rows) + "\n")
    return moves, len(inverters) + cells, len(point_registers)


def reference_net(reference, outputs, resolver, fed, where):
    # name/PIN: the output of a new cell or of a frozen register
    name, _, pin = reference.rpartition("/")
    if name in outputs:
        if pin != "Y":
            raise Failure(f"{where}: new cells drive Y only, not {reference}")
        return f"new\t{outputs[name]}"
    register = resolver.register(name, where)
    if resolver.output(register)[0] != pin:
        raise Failure(f"{where}: {name} has no output {pin}")
    return f"old\t{resolver.db_net(resolver.tap(register, sorted(fed)))}"


def apply_patch(netlist, patch_path, directions):
    """The edit on the netlist, as eco_apply.tcl makes it on the database. Swept logic stays, since nothing reads it."""
    by_db = {}
    for bit in list(netlist.drivers) + netlist.inputs:
        by_db[bit] = bit
    new_cells = {}
    pins = []
    points = []
    for line in Path(patch_path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            new_cells[fields[1]] = fields[2]
        elif fields[0] == "pin":
            pins.append(fields[1:])
        elif fields[0] == "endpoint":
            points.append(fields[1:])

    def bit(kind, value):
        if kind == "new":
            return f"eco:{value}"
        if value not in by_db:
            raise Failure(f"the patch names a net {value} that the netlist lacks")
        return by_db[value]

    def connect(cell, pin, net):
        master, cell_pins, cell_directions = netlist.cells[cell]
        old = cell_pins.get(pin)
        if old is not None:
            netlist.loads[old] = [load for load in netlist.loads[old] if load != (cell, pin)]
        cell_pins[pin] = net
        netlist.loads[net].append((cell, pin))

    for name, master in new_cells.items():
        if master not in directions:
            raise Failure(f"no LEF for {master}")
        netlist.cells[name] = (master, {}, {})
    for name, pin, kind, value in pins:
        if name not in netlist.cells:
            raise Failure(f"the patch names an instance {name} that the netlist lacks")
        master, cell_pins, cell_directions = netlist.cells[name]
        direction = directions[master].get(pin)
        if direction is None:
            raise Failure(f"{master} has no pin {pin}")
        if name in new_cells:
            cell_directions[pin] = direction
        if direction == "OUTPUT":
            net = bit(kind, value)
            cell_pins[pin] = net
            netlist.drivers[net] = (name, pin)
        else:
            connect(name, pin, bit(kind, value))
    for kind, name, pin, source_kind, source in points:
        if kind != "register" or name not in netlist.cells:
            raise Failure(f"the patch changes {kind} {name}, which the proof does not take")
        connect(name, pin, bit(source_kind, source))
    for name in new_cells:
        master, cell_pins, cell_directions = netlist.cells[name]
        missing = [pin for pin, direction in directions[master].items()
                   if direction in ("INPUT", "OUTPUT") and pin not in cell_pins]
        if missing:
            raise Failure(f"new cell {name} leaves {', '.join(missing)} open")


def compare(left, right, functions, work, label):
    """Points of the right netlist whose function differs from the left's. Structure first, then random words,
    then ABC for the rest; an undecided pair counts as different."""
    mapping, missing, matched = eco_diff.match_registers(left, right)
    if missing:
        raise Failure(f"{label}: {len(missing)} registers have no counterpart, {', '.join(sorted(missing)[:5])}")
    extra = sorted(name for name in right.registers() if name not in mapping)
    if extra:
        raise Failure(f"{label}: {len(extra)} registers are new, {', '.join(extra[:5])}")

    def left_name(name):
        return name

    def right_name(name):
        return mapping[name]

    for kind, before, after in (("input", left.inputs, right.inputs), ("output", left.outputs, right.outputs)):
        if set(before) != set(after):
            raise Failure(f"{label}: the {kind} ports differ")
    shapes = eco_diff.Shapes()
    left_structure = eco_diff.structure(left, shapes, left_name)
    right_structure = eco_diff.structure(right, shapes, right_name)
    simulation = eco_diff.Simulation(functions)
    left_words = simulation.words(left, left_name)
    right_words = simulation.words(right, right_name)
    left_points = eco_diff.endpoints(left, left_name)
    right_points = eco_diff.endpoints(right, right_name)
    if set(left_points) != set(right_points):
        raise Failure(f"{label}: the netlists have different points")

    different = set()
    to_prove = []
    structural = 0
    for point, bits in sorted(right_points.items()):
        before = left_points[point]
        if len(before) != len(bits):
            different.add(point)
        elif [left_structure(bit) for bit in before] == [right_structure(bit) for bit in bits]:
            structural += 1
        elif [left_words(bit) for bit in before] != [right_words(bit) for bit in bits]:
            different.add(point)
        else:
            to_prove.append((point, before, bits))
    prover = eco_diff.Prover(left, right, left_name, right_name, functions, work)
    pairs = [(before[index], bits[index]) for point, before, bits in to_prove for index in range(len(bits))]
    failed = set(prover.unequal(pairs))
    for point, before, bits in to_prove:
        if any((before[index], bits[index]) in failed for index in range(len(bits))):
            different.add(point)
    print(f"eco_top_diff: {label}: {len(right_points)} points, {structural} equal in structure, "
          f"{len(to_prove)} by proof in {prover.runs} abc runs, {len(different)} different")
    return different


def point_name(point):
    return f"{point[0]} {plain(point[1])}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True, help="the top's netlist as its database has it")
    parser.add_argument("--source", help="patch source, resolved on --netlist into <out>/patch.tsv")
    parser.add_argument("--dump", help="nets and pins of the frozen database (flow/scripts/eco_dump.tcl)")
    parser.add_argument("--patch", help="edit applied to --netlist before the proof")
    parser.add_argument("--patched", help="synthesis of the patched RTL")
    parser.add_argument("--frozen-netlist", help="the frozen database's netlist, for the scan points")
    parser.add_argument("--frozen-synth", help="synthesis of the frozen RTL, for the scan points")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    directions = eco_diff.read_directions(arguments.lef)
    netlist = eco_diff.Netlist(arguments.netlist, directions)

    if arguments.source:
        if not arguments.dump:
            raise Failure("a patch source needs --dump")
        moves, cells, points = write_patch(Source(arguments.source), netlist, eco_diff.read_dump(arguments.dump),
                                           out / "patch.tsv")
        print(f"eco_top_diff: {moves} cone inputs moved, {cells} new cells, {points} registers take new logic")
        if not arguments.patch:
            arguments.patch = str(out / "patch.tsv")

    if not arguments.patched:
        return 0
    if not (arguments.frozen_netlist and arguments.frozen_synth):
        raise Failure("the proof needs --frozen-netlist and --frozen-synth")
    if arguments.patch:
        apply_patch(netlist, arguments.patch, directions)
    functions = eco_diff.read_functions(arguments.liberty)
    patched = eco_diff.Netlist(arguments.patched, directions)
    frozen_netlist = eco_diff.Netlist(arguments.frozen_netlist, directions)
    frozen_synth = eco_diff.Netlist(arguments.frozen_synth, directions)

    # Scan insertion after synthesis makes the database differ from any synthesis at the top's own scan outputs.
    # Those points are taken from the frozen pair, must be scan outputs, and must stay as frozen
    with tempfile.TemporaryDirectory(dir=out) as work:
        scan = compare(frozen_synth, frozen_netlist, functions, work, "frozen database against frozen synthesis")
        others = sorted(point for point in scan if not (point[0] == "port" and point[1].startswith("scan_out")))
        if others:
            raise Failure(f"the frozen database differs from its synthesis at {len(others)} points besides the scan "
                          f"outputs, {', '.join(point_name(point) for point in others[:5])}")
        different = compare(patched, netlist, functions, work, "netlist against patched synthesis")
        kept = compare(frozen_netlist, netlist, functions, work, "netlist against frozen database") & scan

    with open(out / "proof.tsv", "w") as table:
        table.write("point\tresult\n")
        for point in sorted(different | scan):
            result = "scan output as frozen" if point in scan and point not in kept else "different"
            table.write(f"{point_name(point)}\t{result}\n")
    unexplained = sorted((different - scan) | kept)
    for point in unexplained[:20]:
        print(f"eco_top_diff: not equal: {point_name(point)}")
    if unexplained:
        raise Failure(f"{len(unexplained)} points not proved equal")
    print(f"eco_top_diff: equal to the patched synthesis at every point, save {len(scan)} scan outputs kept as frozen")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print(f"eco_top_diff: {failure}", file=sys.stderr)
        sys.exit(1)
