#!/usr/bin/env python3
# Metal-only ECO patch from spare cells

import argparse
import itertools
import re

import numpy as np

from eco_patch import (CONSTANT_SIGNATURES, Netlist, Signatures, add_inputs, compare_registers, compile_function,
                       read_liberty, read_locations, register_name, section_lines, signature_key, stop)

SPARE_ROLE = re.compile(r"(spare_\d+_\d+)_(inv0|inv1|nand2|nor2|and2|or2|mux2|flop)$")
SPARE_TIE = re.compile(r"(spare_\d+_\d+)_tie_(low0|low1|high)$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
UPPER_WIRING = re.compile(r"\b(Metal5|TopMetal\d|Via4\w*|TopVia\d\w*)\b")

# One spare gate for each two-input function that needs no inverter
# Each entry gives the gate's pins for inputs a and b; "low" and "high" are
# the spare group's own ties.
GATES = {
    "and": ("and2", {"A": "a", "B": "b"}, lambda a, b: a & b),
    "or": ("or2", {"A": "a", "B": "b"}, lambda a, b: a | b),
    "nand": ("nand2", {"A": "a", "B": "b"}, lambda a, b: ~(a & b)),
    "nor": ("nor2", {"A": "a", "B": "b"}, lambda a, b: ~(a | b)),
    "a_and_not_b": ("mux2", {"S": "b", "A0": "a", "A1": "low"}, lambda a, b: a & ~b),
    "a_or_not_b": ("mux2", {"S": "b", "A0": "high", "A1": "a"}, lambda a, b: a | ~b),
}
INVERTER = ("inv", {"A": "a"}, lambda a, b: ~a)


def fail(message):
    stop("metal patch", message)


# Read the routed layout's placement and which nets reach Metal5 or above
def read_def(path):
    locations = read_locations(path)
    upper = set()
    name = None
    for line in section_lines(path, "NETS"):
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
        if name and UPPER_WIRING.search(line):
            upper.add(name)
    return locations, upper


class Patch:
    def __init__(self, arguments):
        self.arguments = arguments
        print("metal patch: reading the libraries")
        self.cells = read_liberty(arguments.lib)
        print(f"metal patch: reading {arguments.base}, {arguments.base_def} and {arguments.new}")
        self.base = Netlist(arguments.base)
        self.new = Netlist(arguments.new)
        self.locations, self.upper = read_def(arguments.base_def)
        fixed = {}
        for item in arguments.fixed:
            port, value = item.split("=")
            fixed[port] = int(value)
        address = [(arguments.address, None)]
        self.base_signatures = Signatures(self.base, self.cells, fixed, address)
        self.new_signatures = Signatures(self.new, self.cells, fixed, address)
        self.sinks = {}
        for net, pins in self.base.loads.items():
            driver = self.base_signatures.drivers.get(net)
            self.sinks[net] = [pin for pin in pins if pin != driver]
        self.added_loads = {}
        self.lost_loads = {}
        self.connections = []
        self.new_nets = []
        self.uses = []
        self.used_spares = set()
        self.read_spares()

    # Registers by their RTL names; spare flip-flops are not registers of the design
    def registers(self, netlist):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            library_cell = self.cells.get(cell)
            if SPARE_ROLE.match(name):
                continue
            if library_cell and library_cell["sequential"] and "D" in pins and "CLK" in pins:
                found[register_name(name)] = name
        return found

    def read_spares(self):
        self.spares = {}
        self.ties = {}
        for name, (cell, pins) in self.base.instances.items():
            match = SPARE_ROLE.match(name)
            if match:
                role = "inv" if match.group(2).startswith("inv") else match.group(2)
                self.spares.setdefault(role, []).append(name)
                continue
            match = SPARE_TIE.match(name)
            if match:
                net = next(iter(pins.values()))
                kind = "high" if match.group(2) == "high" else "low"
                self.ties.setdefault((match.group(1), kind), []).append(net)
        counts = ", ".join(f"{len(names)} {role}" for role, names in sorted(self.spares.items()))
        print(f"metal patch: spares {counts}")

    # Loads, positions and room
    def load_count(self, net):
        count = self.added_loads.get(net, 0) - self.lost_loads.get(net, 0)
        for load, _ in self.sinks.get(net, []):
            load_cell = self.base.instances[load][0]
            if self.cells.get(load_cell) is None or self.cells[load_cell]["outputs"]:
                count += 1
        return count

    # A net that only gains a load keeps its wiring and gets a branch from its
    # driver, so upper wiring does not matter; one that loses a load is routed
    # again and must lie below Metal5.
    def has_room(self, net):
        return self.load_count(net) < self.arguments.max_fanout

    def where(self, instance):
        return self.locations.get(instance)

    def net_place(self, net):
        driver = self.base_signatures.drivers.get(net)
        if driver:
            return self.where(driver[0])
        return None

    @staticmethod
    def gap(a, b):
        if a is None or b is None:
            return float("inf")
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def connect(self, instance, pin, net, old=None):
        if old is not None:
            self.lost_loads[old] = self.lost_loads.get(old, 0) + 1
        self.added_loads[net] = self.added_loads.get(net, 0) + 1
        self.connections.append((instance, pin, net))

    # Take the free spare of a kind nearest a point
    def take_spare(self, role, target):
        free = [name for name in self.spares.get(role, []) if name not in self.used_spares]
        if not free:
            fail(f"no free spare {role} is left")
        name = min(free, key=lambda spare: (self.gap(self.where(spare), target), spare))
        self.used_spares.add(name)
        return name

    def group_tie(self, spare, kind):
        group = SPARE_ROLE.match(spare).group(1)
        for net in self.ties.get((group, kind), []):
            if self.load_count(net) < self.arguments.max_fanout:
                return net
        fail(f"the ties of {group} have no room")

    # Make one spare gate compute a function of two nets
    def place_gate(self, kind, inputs, name, target):
        role, pins, _ = INVERTER if kind == "inv" else GATES[kind]
        spare = self.take_spare(role, target)
        spare_cell, spare_pins = self.base.instances[spare]
        output_pin = next(iter(self.cells[spare_cell]["outputs"]))
        self.new_nets.append(name)
        self.connect(spare, output_pin, name)
        for pin, source in pins.items():
            if source in ("a", "b"):
                net = inputs[source]
            elif spare_pins.get(pin) in self.ties.get((SPARE_ROLE.match(spare).group(1), source), []):
                net = spare_pins[pin]
            else:
                net = self.group_tie(spare, source)
            if net != spare_pins.get(pin):
                self.connect(spare, pin, net, old=spare_pins.get(pin))
        self.uses.append((spare, f"{kind}({', '.join(inputs[key] for key in sorted(inputs))}) -> {name}"))
        return spare

    # Find the replacement of one pin that gives a register its new next state
    # A pin of a gate that feeds only the register can take a base net, its
    # complement or one spare gate of the old net and another net.
    def rectify(self, register, base_instance, target, extra):
        signatures = self.base_signatures
        d_net = self.base.instances[base_instance][1]["D"]
        cone = set()
        stack = [d_net]
        while stack:
            net = stack.pop()
            driver = signatures.drivers.get(net)
            if driver is None:
                continue
            instance = driver[0]
            cell, pins = self.base.instances[instance]
            if self.cells.get(cell) is None or self.cells[cell]["sequential"] or instance in cone:
                continue
            loads = self.sinks.get(net, [])
            if net != d_net and any(load not in cone for load, _ in loads):
                continue
            cone.add(instance)
            stack.extend(pins[pin] for pin in self.cells[cell]["inputs"] if pin in pins)

        def evaluate(point, value):
            memo = {}

            def net_value(net):
                driver = signatures.drivers.get(net)
                if driver is None or driver[0] not in cone:
                    return signatures.value(net)
                if net in memo:
                    return memo[net]
                instance, output_pin = driver
                cell, pins = self.base.instances[instance]
                inputs = {}
                for pin in self.cells[cell]["inputs"]:
                    if (instance, pin) == point:
                        inputs[pin] = value
                    else:
                        inputs[pin] = net_value(pins[pin]) if pin in pins else signatures.constant(0)
                key = (cell, output_pin)
                if key not in signatures.functions:
                    signatures.functions[key] = compile_function(self.cells[cell]["outputs"][output_pin],
                                                                 self.cells[cell]["inputs"])
                memo[net] = signatures.functions[key](inputs)
                return memo[net]

            if point == (base_instance, "D"):
                return value
            return net_value(d_net)

        ones = signatures.constant(1)
        zeros = signatures.constant(0)
        points = [(base_instance, "D")]
        for instance in sorted(cone):
            cell, pins = self.base.instances[instance]
            points.extend((instance, pin) for pin in self.cells[cell]["inputs"] if pin in pins)
        print(f"metal patch: {register}: {len(cone)} gates feed only its next state, {len(points)} pins to try")

        candidates = self.candidate_nets(extra)
        matrix = np.array([values for _, values in candidates])
        best = None
        for point in points:
            instance, pin = point
            old = self.base.instances[instance][1].get(pin)
            if old in self.upper:
                continue
            low = ~(evaluate(point, zeros) ^ target)
            high = ~(evaluate(point, ones) ^ target)
            if (~low & ~high).any():
                continue
            must_one = high & ~low
            must_zero = low & ~high
            place = self.where(instance)

            def fits(values):
                return ~(((values & must_zero) | (~values & must_one)).any(axis=-1))

            options = []
            hits = np.nonzero(fits(matrix))[0]
            options.extend((0, "net", candidates[index][0], None) for index in hits)
            hits = np.nonzero(fits(~matrix))[0]
            options.extend((1, "inv", candidates[index][0], None) for index in hits)
            if old is not None:
                old_values = signatures.value(old)
                for kind, (_, _, function) in GATES.items():
                    for swap in (False, True):
                        values = function(matrix, old_values) if swap else function(old_values, matrix)
                        hits = np.nonzero(fits(values))[0]
                        options.extend((1, kind, candidates[index][0], swap) for index in hits)
            for cost, kind, net, swap in options:
                driver = signatures.drivers.get(net)
                if driver is not None and driver[0] in cone:
                    continue
                if net == old or not (self.has_room(net) or net in extra):
                    continue
                score = (cost, self.gap(self.net_place(net), place), kind, net)
                if best is None or score < best[0]:
                    best = (score, point, kind, net, swap, old)
        if best is None:
            fail(f"{register}: no pin of its cone can be mended with one spare gate")
        _, (instance, pin), kind, net, swap, old = best
        target_place = self.where(instance)
        if kind == "net":
            output = net
        elif kind == "inv":
            output = f"metal_{len(self.new_nets)}"
            self.place_gate("inv", {"a": net}, output, target_place)
        else:
            output = f"metal_{len(self.new_nets)}"
            inputs = {"a": net, "b": old} if swap else {"a": old, "b": net}
            self.place_gate(kind, inputs, output, target_place)
        self.connect(instance, pin, output, old=old)
        print(f"metal patch: {register}: {instance}/{pin} takes {kind} of {old} and {net}")

    # Every net that a patch may read: driven base nets with a function, and the added registers
    def candidate_nets(self, extra):
        if hasattr(self, "_candidates"):
            return self._candidates + [(net, self.base_signatures.values[net]) for net in extra]
        found = []
        scan_pins = {"SCD", "SCE", "CLK"}
        for net in self.base_signatures.drivers:
            if SPARE_ROLE.match(self.base_signatures.drivers[net][0]):
                continue
            loads = self.sinks.get(net, [])
            if loads and all(pin in scan_pins for _, pin in loads):
                continue
            values = self.base_signatures.value(net)
            if signature_key(values) in CONSTANT_SIGNATURES:
                continue
            found.append((net, values))
        self._candidates = found
        return found + [(net, self.base_signatures.values[net]) for net in extra]

    # Trace a clock net to its port through buffers and inverters
    def clock_root(self, net):
        depth = 0
        while True:
            if net in self.base.inputs:
                return net, depth
            driver = self.base_signatures.drivers.get(net)
            if driver is None:
                return None, depth
            cell, pins = self.base.instances[driver[0]]
            if not CLOCK_CELL.match(cell):
                return None, depth
            net = pins["A"]
            depth += 1

    # Choose the clock leaf and the spare flip-flop together
    # The leaf reaches the clock port through buffers alone, at the tree's
    # usual depth, has room for a sink, and its arrival lies near that of the
    # register beside the logic, so that the new sink neither skews the paths
    # it joins nor widens the spread of the tree. Of such leaves the one whose
    # nearest spare lies closest to the logic is taken; the clock wire stays
    # short and the data wires run long instead.
    def choose_flop(self, clock, near_register):
        arrivals = {}
        with open(self.arguments.leaf_arrivals) as file:
            next(file)
            for line in file:
                leaf, _, slow, _ = line.rstrip("\n").split("\t")
                arrivals[leaf] = float(slow)
        leaves = {}
        for name, (cell, pins) in self.base.instances.items():
            net = pins.get("CLK")
            if net and self.cells.get(cell, {}).get("sequential") and not SPARE_ROLE.match(name):
                leaves.setdefault(net, []).append(name)
        depths = {}
        usable = []
        for net, sinks in sorted(leaves.items()):
            root, depth = self.clock_root(net)
            if root != clock:
                continue
            depths[depth] = depths.get(depth, 0) + 1
            if self.load_count(net) < self.arguments.max_fanout:
                usable.append((net, depth))
        usual = max(depths, key=depths.get)
        near_leaf = self.base.instances[near_register][1]["CLK"]
        if near_leaf not in arrivals:
            fail(f"no arrival is given for {near_leaf}, the leaf of {near_register}")
        target = arrivals[near_leaf]
        timed = [net for net, depth in usable if depth == usual and net in arrivals
                 and abs(arrivals[net] - target) <= self.arguments.arrival_tolerance]
        print(f"metal patch: {sum(depths.values())} leaves of {clock} reach it through buffers alone, "
              f"most at depth {usual}; {len(usable)} have room, {len(timed)} of them at that depth with an "
              f"arrival within {self.arguments.arrival_tolerance * 1000:.0f} ps of {near_register}'s "
              f"{target:.3f} ns")
        near = self.where(near_register)
        best = None
        for net in timed:
            free = [spare for spare in self.spares["flop"] if spare not in self.used_spares]
            spare = min(free, key=lambda name: (self.gap(self.where(name), self.net_place(net)), name))
            wire = self.gap(self.where(spare), self.net_place(net))
            if wire > self.arguments.clock_wire * self.arguments.dbu:
                continue
            score = (self.gap(self.where(spare), near), wire, net)
            if best is None or score < best[0]:
                best = (score, net, spare)
        if best is None:
            fail(f"no such leaf has a spare flip-flop within {self.arguments.clock_wire:.0f} um of its driver")
        (data, wire, _), leaf, spare = best
        scale = self.arguments.dbu
        print(f"metal patch: {spare} on {leaf} (arrival {arrivals[leaf]:.3f} ns): {wire / scale:.0f} um from the "
              f"leaf's driver, {data / scale:.0f} um from {near_register}")
        self.used_spares.add(spare)
        return spare, leaf

    # Append the flip-flop to one of the shortest chains of its clock
    # The rewired net is routed again whole with a branch to the spare, so it
    # must lie below Metal5, and every other load on it sees the longer wire.
    # The net with the fewest other loads is taken, then the shortest detour.
    def append_to_chain(self, spare, q_net, clock):
        chains = {}
        with open(self.arguments.chains) as file:
            next(file)
            for line in file:
                chain, order, instance, chain_clock = line.rstrip("\n").split("\t")
                chains.setdefault(int(chain), []).append((int(order), instance, chain_clock))
        lengths = {chain: len(members) for chain, members in chains.items() if members[0][2] == clock}
        shortest = min(lengths.values())
        best = None
        for chain, length in sorted(lengths.items()):
            if length != shortest:
                continue
            last = max(chains[chain])[1]
            gate = f"scan_out_gate_{chain}"
            path = self.path_to(self.base.instances[last][1]["Q"], gate)
            if path is None:
                fail(f"chain {chain} does not reach {gate} through buffers")
            for net, load, pin in path:
                if net in self.upper:
                    continue
                others = len([sink for sink, _ in self.sinks.get(net, []) if sink != load])
                wire = self.gap(self.where(spare), self.net_place(net)) + self.gap(self.where(spare), self.where(load))
                score = (others, wire, chain)
                if best is None or score < best[0]:
                    best = (score, chain, load, pin, net, length)
        if best is None:
            fail("no shortest chain can be rewired below Metal5")
        _, chain, load, pin, net, length = best
        self.connect(spare, "SCD", net, old=self.base.instances[spare][1].get("SCD"))
        self.connect(load, pin, q_net, old=net)
        print(f"metal patch: appended {spare} to chain {chain} ({length} -> {length + 1}); "
              f"{load}/{pin} rewired from {net} to {q_net}")
        return chain, load, pin, length

    # Follow a scan path through repair buffers to its output gate
    def path_to(self, net, gate, depth=0):
        loads = self.sinks.get(net, [])
        for load, pin in loads:
            if load == gate:
                return [(net, load, pin)]
        if depth > 20:
            return None
        for load, pin in loads:
            if re.match(r"sg13g2_(buf|dlygate)", self.base.instances[load][0]):
                rest = self.path_to(self.base.instances[load][1]["X"], gate, depth + 1)
                if rest:
                    return [(net, load, pin)] + rest
        return None

    # Build an added register's next state from spare gates
    # The new netlist's cone is cut at nets that the base already has; the
    # function of the cut is then made from the fewest spare gates.
    def build_added(self, register, new_instance, spare, q_net):
        new, signatures = self.new, self.new_signatures
        by_signature = {}
        for net, values in self.candidate_nets([q_net]):
            by_signature.setdefault(signature_key(values), []).append(net)
        leaves = []
        gates = {}

        def cut(net):
            values = signatures.value(net)
            key = signature_key(values)
            if key in by_signature or key in CONSTANT_SIGNATURES:
                if net not in leaves:
                    leaves.append(net)
                return
            instance, pin = signatures.drivers[net]
            cell, pins = new.instances[instance]
            if self.cells[cell]["sequential"]:
                fail(f"{register}: {net} comes from a register that the base lacks")
            gates[net] = (cell, pin, pins)
            for input_pin in self.cells[cell]["inputs"]:
                if input_pin in pins:
                    cut(pins[input_pin])

        d_net = new.instances[new_instance][1]["D"]
        cut(d_net)
        if len(leaves) > 5:
            fail(f"{register}: the cut has {len(leaves)} inputs, more than this search takes")
        size = 1 << len(leaves)
        columns = {leaf: sum(1 << row for row in range(size) if row >> index & 1)
                   for index, leaf in enumerate(leaves)}
        mask = (1 << size) - 1

        def table(net):
            if net in columns:
                return columns[net]
            cell, pin, pins = gates[net]
            inputs = {input_pin: table(pins[input_pin])
                      for input_pin in self.cells[cell]["inputs"] if input_pin in pins}
            text = self.cells[cell]["outputs"][pin].replace("!", "~").replace("*", "&").replace("+", "|")
            for name in inputs:
                text = re.sub(rf"\b{name}\b", f"inputs['{name}']", text)
            return eval(text, {}, {"inputs": inputs}) & mask

        goal = table(d_net)
        functions = dict(GATES)
        functions["inv"] = INVERTER
        found = None
        for count in (1, 2, 3):
            for plan in itertools.product(sorted(functions), repeat=count):
                signals = list(leaves)
                values = [columns[leaf] for leaf in leaves]
                choices = []
                for kind in plan:
                    arity = 1 if kind == "inv" else 2
                    choices.append(list(itertools.product(range(len(leaves) + len(choices)), repeat=arity)))
                for picks in itertools.product(*choices):
                    values = [columns[leaf] for leaf in leaves]
                    for kind, pick in zip(plan, picks):
                        a = values[pick[0]]
                        b = values[pick[1]] if len(pick) > 1 else 0
                        values.append(functions[kind][2](a, b) & mask)
                    if values[-1] == goal:
                        found = list(zip(plan, picks))
                        break
                if found:
                    break
            if found:
                break
        if not found:
            fail(f"{register}: no network of three spare gates gives its next state")

        # Give each leaf the nearest base net with room that carries its function
        place = self.where(spare)
        nets = []
        for leaf in leaves:
            values = signatures.value(leaf)
            key = signature_key(values)
            if leaf == new.instances[new_instance][1].get("Q") or key == signature_key(
                    self.base_signatures.values[q_net]):
                nets.append(q_net)
                continue
            if key in CONSTANT_SIGNATURES:
                fail(f"{register}: a constant input to the new logic is not handled")
            options = [net for net in by_signature[key] if net == q_net or self.has_room(net)]
            if not options:
                fail(f"{register}: no net with room carries {leaf}")
            nets.append(min(options, key=lambda net: (self.gap(self.net_place(net), place), net)))
        for (kind, pick), index in zip(found, itertools.count()):
            output = f"metal_{len(self.new_nets)}"
            inputs = {"a": nets[pick[0]]}
            if len(pick) > 1:
                inputs["b"] = nets[pick[1]]
            self.place_gate(kind, inputs, output, place)
            nets.append(output)
        print(f"metal patch: {register}: {len(gates)} gates of the new netlist become "
              f"{' '.join(kind for kind, _ in found)} on spares")
        return nets[-1]

    # Tie the inputs of gates left without a load
    def tie_dead(self):
        dead = []
        changed = True
        while changed:
            changed = False
            for net, lost in sorted(self.lost_loads.items()):
                if self.load_count(net) > 0 or net in self.base.outputs:
                    continue
                driver = self.base_signatures.drivers.get(net)
                if driver is None or driver[0] in dead or SPARE_TIE.match(driver[0]):
                    continue
                instance = driver[0]
                cell, pins = self.base.instances[instance]
                if self.cells[cell]["sequential"]:
                    continue
                dead.append(instance)
                for pin in self.cells[cell]["inputs"]:
                    if pin in pins:
                        tie = self.nearest_tie(self.where(instance))
                        self.connect(instance, pin, tie, old=pins[pin])
                changed = True
        for instance in dead:
            print(f"metal patch: {instance} lost its loads; its inputs are tied low")
        return dead

    def nearest_tie(self, place):
        options = [net for (group, kind), nets in self.ties.items() if kind == "low" for net in nets
                   if self.load_count(net) < self.arguments.max_fanout]
        if not options:
            fail("no tie has room")
        return min(options, key=lambda net: (self.gap(self.net_place(net), place), net))


def main():
    parser = argparse.ArgumentParser()
    add_inputs(parser)
    parser.add_argument("--chains", required=True, help="scan chain list of the base layout")
    parser.add_argument("--chains-out", required=True, help="scan chain list with the added register")
    parser.add_argument("--register", action="append", required=True,
                        help="register whose next state changes or that is added, as named in the RTL")
    parser.add_argument("--near", action="append", default=[], help="NEW=BASE: base register beside the logic")
    parser.add_argument("--fixed", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--address", default=r"u_regif\.hold_addr\[(\d)\]")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-wire", type=float, default=250.0, help="longest clock wire to a spare, um")
    parser.add_argument("--leaf-arrivals", required=True, help="mean clock arrival at each leaf's sinks")
    parser.add_argument("--arrival-tolerance", type=float, default=0.02,
                        help="largest difference, ns, of a leaf's arrival from that of the --near register")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    patch = Patch(arguments)
    base_registers = patch.registers(patch.base)
    new_registers = patch.registers(patch.new)
    added, differing = compare_registers(patch.base, patch.new, patch.base_signatures, patch.new_signatures,
                                         base_registers, new_registers, set(arguments.register), "metal patch")
    if len(added) > 1:
        fail(f"{len(added)} registers are added; this script makes one from a spare flip-flop")

    # Make the added register from a spare flip-flop on an ungated leaf
    near = dict(item.split("=") for item in arguments.near)
    extra = []
    for register in added:
        if register not in near:
            fail(f"added register {register} needs --near with a base register")
        spare, leaf = patch.choose_flop(arguments.clock, base_registers[near[register]])
        new_instance = new_registers[register]
        q_net = register
        patch.new_nets.append(q_net)
        patch.connect(spare, "Q", q_net)
        patch.base_signatures.values[q_net] = patch.new_signatures.value(patch.new.instances[new_instance][1]["Q"])
        extra.append(q_net)
        old_pins = patch.base.instances[spare][1]
        patch.connect(spare, "CLK", leaf, old=old_pins.get("CLK"))

        # Take the reset from the nearest buffer with room that carries it
        reset = patch.new.instances[new_instance][1]["RESET_B"]
        key = signature_key(patch.new_signatures.value(reset))
        options = [net for net, values in patch.candidate_nets([]) if signature_key(values) == key
                   and patch.has_room(net)]
        if not options:
            fail(f"no net with room carries the reset of {register}")
        reset_net = min(options, key=lambda net: (patch.gap(patch.net_place(net), patch.where(spare)), net))
        patch.connect(spare, "RESET_B", reset_net, old=old_pins.get("RESET_B"))

        # Take the scan enable from the nearest net with room that drives scan enables
        enables = {pins["SCE"] for name, (cell, pins) in patch.base.instances.items()
                   if "SCE" in pins and not SPARE_ROLE.match(name)}
        enables = [net for net in enables if patch.has_room(net)]
        enable = min(enables, key=lambda net: (patch.gap(patch.net_place(net), patch.where(spare)), net))
        patch.connect(spare, "SCE", enable, old=old_pins.get("SCE"))
        chain, load, pin, length = patch.append_to_chain(spare, q_net, arguments.clock)
        appended = (chain, length, spare)
        d_net = patch.build_added(register, new_instance, spare, q_net)
        patch.connect(spare, "D", d_net, old=old_pins.get("D"))
        patch.uses.append((spare, f"register {register}: CLK {leaf}, RESET_B {reset_net}, SCE {enable}, "
                                  f"chain {chain} ({length} -> {length + 1}) before {load}/{pin}"))

    # Mend each changed register at the pin of its cone that needs least
    for register in differing:
        target = patch.new_signatures.value(patch.new.instances[new_registers[register]][1]["D"])
        patch.rectify(register, base_registers[register], target, extra)
    dead = patch.tie_dead()

    # Check the loads of every net that gained one
    for net in sorted(patch.added_loads):
        if patch.load_count(net) > arguments.max_fanout:
            fail(f"{net} would have {patch.load_count(net)} loads")
    print(f"metal patch: {len(patch.used_spares)} spares used, {len(dead)} gates tied off, "
          f"{len(patch.connections)} pins joined, {len(patch.new_nets)} new nets")

    with open(arguments.output, "w") as file:
        file.write("# Generated by scripts/metal_patch.py; do not edit\n")
        for spare, use in patch.uses:
            file.write(f"# {spare}: {use}\n")
        for net in patch.new_nets:
            file.write(f"net {{{net}}}\n")
        for instance, pin, net in patch.connections:
            file.write(f"connect {{{instance}}} {pin} {{{net}}}\n")
    print(f"metal patch: wrote {arguments.output}")

    # Write the chain list with the spare flip-flop appended
    with open(arguments.chains) as source, open(arguments.chains_out, "w") as file:
        header = next(source)
        file.write(header)
        for line in source:
            file.write(line)
            fields = line.rstrip("\n").split("\t")
            if added and int(fields[0]) == appended[0] and int(fields[1]) == appended[1] - 1:
                file.write(f"{appended[0]}\t{appended[1]}\t{appended[2]}\t{arguments.clock}\n")
    print(f"metal patch: wrote {arguments.chains_out}")


if __name__ == "__main__":
    main()
