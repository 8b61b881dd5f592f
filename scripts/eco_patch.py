#!/usr/bin/env python3
# Functional ECO patch

import argparse
import hashlib
import re
import sys

import numpy as np

WORDS = 128
CONSTANT_SIGNATURES = ("zero", "one")


def stop(tag, message):
    print(f"{tag}: {message}", file=sys.stderr)
    sys.exit(1)


def fail(message):
    stop("eco patch", message)


# Read the cells' pins and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
            for expression in cell["outputs"].values():
                if expression is None or re.search(r"\bI?QN?\b|int_", expression):
                    cell["sequential"] = True
            cells[name] = cell
    return cells


# Turn a Liberty function into a Python expression on arrays
def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() == "0":
        return lambda values: np.zeros(WORDS, dtype=np.uint64)
    if text.strip() == "1":
        return lambda values: ~np.zeros(WORDS, dtype=np.uint64)
    for name in inputs:
        text = re.sub(rf"\b{name}\b", f"values['{name}']", text)
    code = compile(text, expression, "eval")
    return lambda values: eval(code, {}, {"values": values})


# Read a flat structural netlist
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        body = module.group(2)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        statements = self.split_statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for name in self.declared_bits(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).add(name)
            elif keyword in ("wire", "reg", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                fail(f"{path}: assign statements are not handled: {statement[:60]}")
            else:
                self.read_instance(statement)
        self.index()

    @staticmethod
    def split_statements(body):
        statements = []
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character in " \t\n":
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
                continue
            if character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        return statements

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def declared_bits(self, text):
        match = re.match(r"\s*(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
        names = [self.net_name(name) for name in match.group(4).split(",")]
        if not match.group(1):
            return names
        high, low = int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, pins_text = match.groups()
        name = self.net_name(name)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^)]*?)\s*\)", pins_text):
            pin_name, connection = pin.groups()
            connection = connection.strip()
            if not connection:
                continue
            if connection.startswith("{"):
                members = [self.net_name(member) for member in connection[1:-1].split(",")]
                width = len(members)
                for position, member in enumerate(members):
                    pins[f"{pin_name}[{width - 1 - position}]"] = member
            else:
                pins[pin_name] = self.net_name(connection)
        self.instances[name] = (cell, pins)

    def index(self):
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))


def constant_net(net):
    return re.fullmatch(r"1'b[01]", net) is not None


# Give every net a signature from random values at the boundary
# Registers, memories and input ports get random words keyed by their names,
# so that the same register has the same values in both netlists.
class Signatures:
    def __init__(self, netlist, cells, fixed_inputs, address_registers):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.drivers = {}
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            library_cell = cells.get(cell)
            outputs = library_cell["outputs"] if library_cell else {}
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                is_output = base_pin in outputs if library_cell else "DOUT" in base_pin
                if is_output:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        self.address = self.random_address(address_registers)
        self.address_registers = address_registers
        for port in netlist.inputs:
            if port in fixed_inputs:
                self.values[port] = self.constant(fixed_inputs[port])
            else:
                self.values[port] = self.random(f"port {port}")

    @staticmethod
    def random(key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)

    @staticmethod
    def constant(value):
        return ~np.zeros(WORDS, dtype=np.uint64) if value else np.zeros(WORDS, dtype=np.uint64)

    # Draw register addresses mostly from the populated range
    @staticmethod
    def random_address(registers):
        generator = np.random.default_rng(7)
        count = WORDS * 64
        values = np.where(generator.random(count) < 0.75, generator.integers(0, 0x20, count),
                          generator.integers(0, 0x100, count))
        bits = {}
        for bit in range(8):
            packed = np.packbits(((values >> bit) & 1).astype(np.uint8), bitorder="little")
            bits[bit] = packed.view(np.uint64)
        return bits

    def boundary_value(self, instance, pin):
        register = register_name(instance)
        for pattern, bit_of in self.address_registers:
            match = re.fullmatch(pattern, register)
            if match:
                return self.address[int(match.group(1))]
        return self.random(f"{register}/{pin}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if constant_net(current):
                self.values[current] = self.constant(current.endswith("1"))
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.constant(0)
                stack.pop()
                continue
            instance, pin = driver
            cell, pins = self.netlist.instances[instance]
            library_cell = self.cells.get(cell)
            if library_cell is None or library_cell["sequential"]:
                self.values[current] = self.boundary_value(instance, pin)
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in library_cell["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values.get(pins.get(input_pin), self.constant(0))
                      for input_pin in library_cell["inputs"]}
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(library_cell["outputs"][pin], library_cell["inputs"])
            self.values[current] = self.functions[key](inputs)
            stack.pop()
        return self.values[net]


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def signature_key(values):
    if not values.any():
        return "zero"
    if (~values).any() == False:
        return "one"
    return values.tobytes()


# Yield the lines inside one section of a DEF
def section_lines(path, section):
    inside = False
    for line in open(path):
        if line.startswith(f"END {section}"):
            return
        if inside:
            yield line
        elif line.startswith(section):
            inside = True


# Read the placed locations of the base layout
def read_locations(path):
    locations = {}
    for line in section_lines(path, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            locations[name] = (int(match.group(2)), int(match.group(3)))
    return locations


# Find the registers that the new netlist adds and those whose next state differs
# Both must be exactly the ones named, and every base register must remain.
def compare_registers(base, new, base_signatures, new_signatures, base_registers, new_registers, wanted, tag):
    missing = sorted(set(base_registers) - set(new_registers))
    if missing:
        stop(tag, f"{len(missing)} base registers are not in the new netlist, such as {missing[:5]}")
    differing = []
    added = []
    for register, new_instance in sorted(new_registers.items()):
        if register not in base_registers:
            added.append(register)
            continue
        base_d = base.instances[base_registers[register]][1]["D"]
        new_d = new.instances[new_instance][1]["D"]
        if not np.array_equal(base_signatures.value(base_d), new_signatures.value(new_d)):
            differing.append(register)
    print(f"{tag}: registers added: {' '.join(added) or 'none'}")
    print(f"{tag}: registers whose next state differs: {' '.join(differing) or 'none'}")
    found = set(added) | set(differing)
    if found != wanted:
        stop(tag, f"the changed registers {sorted(found)} are not the ones named {sorted(wanted)}")
    return added, differing


# Name the layout and the netlists that every patch script reads
def add_inputs(parser):
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--base-def", required=True, help="DEF of the routed base layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)


def main():
    parser = argparse.ArgumentParser()
    add_inputs(parser)
    parser.add_argument("--register", action="append", required=True,
                        help="register whose fan-in cone is replaced, as named in the RTL")
    parser.add_argument("--fixed", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--address", default=r"u_regif\.hold_addr\[(\d)\]",
                        help="registers that get addresses drawn mostly from the populated range")
    parser.add_argument("--scan-pins", default="SCD,SCE", help="scan pins of the base layout's flops")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--near", action="append", default=[],
                        help="NEW=BASE: an added register starts beside a base register")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a reused base net may reach")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    print("eco patch: reading the libraries")
    cells = read_liberty(arguments.lib)
    print(f"eco patch: reading {arguments.base} and {arguments.new}")
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    locations = read_locations(arguments.base_def)
    fixed = {}
    for item in arguments.fixed:
        port, value = item.split("=")
        fixed[port] = int(value)
    address_registers = [(arguments.address, None)]
    base_signatures = Signatures(base, cells, fixed, address_registers)
    new_signatures = Signatures(new, cells, fixed, address_registers)
    scan_pins = set(arguments.scan_pins.split(","))

    # Match registers by name in both netlists
    def registers(netlist):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            library_cell = cells.get(cell)
            if library_cell and library_cell["sequential"] and "D" in pins and "CLK" in pins:
                found[register_name(name)] = name
        return found

    base_registers = registers(base)
    new_registers = registers(new)
    print(f"eco patch: {len(base_registers)} registers in the base, {len(new_registers)} in the new netlist")
    wanted = set(arguments.register)
    added, differing = compare_registers(base, new, base_signatures, new_signatures, base_registers, new_registers,
                                         wanted, "eco patch")

    # Find the old cones that feed only the changed registers
    changed_pins = set()
    for register in differing:
        changed_pins.add((base_registers[register], "D"))
    cone = set()
    stack = [base.instances[base_registers[register]][1]["D"] for register in differing]
    while stack:
        net = stack.pop()
        driver = base_signatures.drivers.get(net)
        if driver is None:
            continue
        instance, _ = driver
        cell, pins = base.instances[instance]
        if cells.get(cell) is None or cells[cell]["sequential"] or instance in cone:
            continue
        cone.add(instance)
        stack.extend(pins[pin] for pin in cells[cell]["inputs"] if pin in pins)
    removed = set(cone)
    changed = True
    while changed:
        changed = False
        for instance in sorted(removed):
            cell, pins = base.instances[instance]
            output_nets = [pins[pin] for pin in cells[cell]["outputs"] if pin in pins]
            for net in output_nets:
                for load, pin in base.loads.get(net, []):
                    load_cell = base.instances[load][0]
                    is_diode = cells.get(load_cell) is not None and not cells[load_cell]["outputs"]
                    if (load, pin) in changed_pins or load in removed or is_diode:
                        continue
                    removed.discard(instance)
                    changed = True
                    break
                if instance not in removed:
                    break
    removed_nets = set()
    for instance in removed:
        cell, pins = base.instances[instance]
        removed_nets.update(pins[pin] for pin in cells[cell]["outputs"] if pin in pins)
    diodes = set()
    for net in removed_nets:
        for load, pin in base.loads.get(net, []):
            load_cell = base.instances[load][0]
            if load not in removed and cells.get(load_cell) is not None and not cells[load_cell]["outputs"]:
                diodes.add(load)
    print(f"eco patch: {len(cone)} gates in the old cones, {len(removed)} feed only the changed registers, "
          f"{len(diodes)} antenna diodes on their nets")

    # Index the surviving base nets by signature
    # Nets of scan, clock and supply pins are left out, since they carry no
    # functional value in this comparison.
    by_signature = {}
    for net in base_signatures.drivers:
        if net in removed_nets:
            continue
        loads = base.loads.get(net, [])
        if loads and all(pin in scan_pins or pin == "CLK" for _, pin in loads):
            continue
        key = signature_key(base_signatures.value(net))
        if key in CONSTANT_SIGNATURES:
            continue
        by_signature.setdefault(key, []).append(net)
    for port in base.inputs:
        key = signature_key(base_signatures.value(port))
        if key not in CONSTANT_SIGNATURES:
            by_signature.setdefault(key, []).append(port)

    def location_of_net(net):
        driver = base_signatures.drivers.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    # Copy the new cones gate by gate until a base net carries the same function
    new_cells = []
    new_nets = []
    ties = {}
    mapped = {}

    # A reused net must keep within the fanout limit with the loads it gains
    added_loads = {}

    def load_count(net):
        count = added_loads.get(net, 0)
        for load, _ in base.loads.get(net, []):
            load_cell = base.instances[load][0]
            if cells.get(load_cell) is None or cells[load_cell]["outputs"]:
                count += 1
        return count

    def nearest(candidates, target):
        def distance(net):
            location = location_of_net(net)
            if location is None or target is None:
                return float("inf")
            return abs(location[0] - target[0]) + abs(location[1] - target[1])
        roomy = [net for net in candidates if load_count(net) < arguments.max_fanout]
        if not roomy:
            return None
        return min(roomy, key=lambda net: (distance(net), net))

    def use(net):
        if not net.startswith(arguments.prefix):
            added_loads[net] = added_loads.get(net, 0) + 1
        return net

    def build(net, target):
        if net in mapped:
            return mapped[net]
        values = new_signatures.value(net)
        key = signature_key(values)
        driver = new_signatures.drivers.get(net)
        if key in CONSTANT_SIGNATURES:
            if key not in ties:
                tie_name = f"{arguments.prefix}tie_{key}"
                tie_net = f"{arguments.prefix}net_{key}"
                master = "sg13g2_tielo" if key == "zero" else "sg13g2_tiehi"
                pin = "L_LO" if key == "zero" else "L_HI"
                new_cells.append({"name": tie_name, "master": master, "pins": {pin: tie_net}, "target": target})
                new_nets.append(tie_net)
                ties[key] = tie_net
            mapped[net] = ties[key]
            return ties[key]
        if key in by_signature:
            reused = nearest(by_signature[key], target)
            if reused is not None:
                mapped[net] = reused
                return reused
        if driver is None:
            fail(f"new net {net} has no driver and no match in the base")
        instance, output_pin = driver
        cell, pins = new.instances[instance]
        if cells.get(cell) is None or cells[cell]["sequential"]:
            fail(f"new net {net} is driven by register or memory {instance}, which the base lacks")
        name = f"{arguments.prefix}{len(new_cells)}"
        output_net = f"{name}_{output_pin.lower()}"
        mapped[net] = output_net
        new_nets.append(output_net)
        entry = {"name": name, "master": cell, "pins": {output_pin: output_net}, "target": target, "from": instance}
        new_cells.append(entry)
        for pin in cells[cell]["inputs"]:
            if pin in pins:
                entry["pins"][pin] = use(build(pins[pin], target))
        return output_net

    # Name the outputs of the added registers first, since the other cones read them
    connections = []
    targets = {}
    for register in sorted(wanted):
        if register in base_registers:
            continue
        new_instance = new_registers[register]
        cell, pins = new.instances[new_instance]
        near = dict(item.split("=") for item in arguments.near)
        if register not in near or near[register] not in base_registers:
            fail(f"added register {register} needs --near with a base register")
        targets[register] = locations.get(base_registers[near[register]])
        for pin in cells[cell]["outputs"]:
            if pin in pins:
                output_net = f"{arguments.prefix}{register.split('.')[-1]}_{pin.lower()}"
                mapped[pins[pin]] = output_net
                new_nets.append(output_net)
                connections.append((new_instance, cell, pin, output_net))

    # Build each changed register's cone
    for register in sorted(wanted):
        cell, pins = new.instances[new_registers[register]]
        if register in base_registers:
            base_instance = base_registers[register]
            connections.append((base_instance, None, "D", build(pins["D"], locations.get(base_instance))))
            continue
        for pin in sorted(pins):
            if pin == "CLK" or pin in cells[cell]["outputs"]:
                continue
            connections.append((new_registers[register], cell, pin, use(build(pins[pin], targets[register]))))
    # Place each new cell at the mean of the pins it connects, repeatedly
    # Reused nets pull a new cell toward their drivers, so that the base
    # nets gain little wire; the changed registers stay where they are.
    positions = {}
    drivers_of = {}
    sinks_of = {}
    nodes = {}
    for entry in new_cells:
        outputs = cells[entry["master"]]["outputs"]
        nodes[entry["name"]] = [(pin, net, pin in outputs) for pin, net in entry["pins"].items()]
        positions[entry["name"]] = entry["target"]
    for instance, cell, pin, net in connections:
        if cell is None:
            sinks_of.setdefault(net, []).append(("fixed", locations.get(instance)))
            continue
        nodes.setdefault(instance, []).append((pin, net, pin in cells[cell]["outputs"]))
        positions[instance] = targets[register_name(instance)]
    for name, pins in nodes.items():
        for pin, net, is_output in pins:
            if is_output:
                drivers_of[net] = name
            else:
                sinks_of.setdefault(net, []).append(("node", name))
    for _ in range(50):
        for name, pins in nodes.items():
            points = []
            for pin, net, is_output in pins:
                if is_output:
                    for kind, sink in sinks_of.get(net, []):
                        points.append(sink if kind == "fixed" else positions[sink])
                elif net in drivers_of:
                    points.append(positions[drivers_of[net]])
                else:
                    points.append(location_of_net(net))
            points = [point for point in points if point is not None]
            if points:
                positions[name] = (sum(point[0] for point in points) // len(points),
                                   sum(point[1] for point in points) // len(points))
    for entry in new_cells:
        entry["target"] = positions[entry["name"]]

    print(f"eco patch: {len(new_cells)} new cells, {len(new_nets)} new nets, {len(removed)} gates and "
          f"{len(diodes)} diodes removed")

    # Write the patch for the layout script
    with open(arguments.output, "w") as file:
        file.write("# Generated by scripts/eco_patch.py; do not edit\n")
        for instance in sorted(removed | diodes):
            file.write(f"remove {{{instance}}}\n")
        for net in new_nets:
            file.write(f"net {{{net}}}\n")
        for entry in new_cells:
            x, y = entry["target"] if entry["target"] else (-1, -1)
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(entry["pins"].items()))
            file.write(f"cell {entry['name']} {entry['master']} {x} {y} {pins}\n")
        for name in sorted(targets):
            x, y = positions[new_registers[name]]
            file.write(f"place {{{new_registers[name]}}} {x} {y}\n")
        for instance, cell, pin, net in connections:
            if cell:
                file.write(f"register {{{instance}}} {cell} {pin} {{{net}}}\n")
            else:
                file.write(f"connect {{{instance}}} {pin} {{{net}}}\n")
    print(f"eco patch: wrote {arguments.output}")


if __name__ == "__main__":
    main()
