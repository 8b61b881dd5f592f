#!/usr/bin/env python3
"""Units of a hierarchical netlist, cut out with ports named by their sources"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grade_proof  # noqa: E402

TITLE = "a512 units"

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);\n(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)^\s*\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANT = re.compile(r"^\d+'b([01]+)$")


def say(text):
    print(f"{TITLE}: {text}", flush=True)


def fail(text):
    print(f"{TITLE}: FAIL {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# Netlist reading

class Module:
    def __init__(self, header, body):
        self.order = [plain(word.strip()) for word in header.split(",") if word.strip()]
        self.ports = {}
        self.widths = {}
        self.added = set()
        for match in DECLARATION.finditer(body):
            kind, high, low, name = match.groups()
            name = plain(name)
            if kind == "wire":
                continue
            self.ports[name] = kind
            # Synthesis adds ports of its own, made-up or escaped, where it moves loads across a unit
            if match.group(4).startswith("\\") or re.fullmatch(r"_port\d+_", name):
                self.added.add(name)
            self.widths[name] = (int(high), int(low)) if high is not None else None
        self.instances = {}
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                pins[plain(pin)] = expression
            self.instances[plain(name)] = (cell, pins)

    def port_bits(self, name):
        width = self.widths[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_bits(expression):
    """Bits of a connection, most significant first."""
    text = expression.strip()
    if text.startswith("{"):
        inner = text[1:-1]
        parts = re.findall(r"\\\S+|[^\s,]+", inner)
        bits = []
        for part in parts:
            bits.extend(split_bits(part))
        return bits
    match = CONSTANT.match(text)
    if match:
        return [f"'{bit}" for bit in match.group(1)]
    return [plain(text)]


def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in MODULE.finditer(text):
        modules[match.group(1)] = Module(match.group(2), match.group(3))
    if not modules:
        fail(f"{path} holds no module")
    return modules


# Cells of the library

class Library:
    def __init__(self, paths):
        self.cells = grade_proof.read_liberty(paths)

    def kind(self, cell):
        return self.cells[cell]["kind"] if cell in self.cells else None

    def outputs(self, cell):
        return self.cells[cell]["outputs"]

    def passing(self, cell):
        """(input pin, inverted) for a buffer or an inverter, else None."""
        data = self.cells.get(cell)
        if not data or data["kind"] != "logic" or len(data["inputs"]) != 1 or len(data["outputs"]) != 1:
            return None
        pin = data["inputs"][0]
        function = next(iter(data["outputs"].values()))
        if function == pin:
            return pin, False
        if function in (f"!{pin}", f"(!{pin})", f"!({pin})"):
            return pin, True
        return None

    def inverter(self):
        for cell in sorted(self.cells):
            passing = self.passing(cell)
            if passing and passing[1]:
                return cell, passing[0], next(iter(self.cells[cell]["outputs"]))
        fail("no inverter in the libraries")

    def constant(self, cell):
        data = self.cells.get(cell)
        if not data or data["kind"] != "logic" or data["inputs"] or len(data["outputs"]) != 1:
            return None
        function = next(iter(data["outputs"].values()))
        return {"0": "0", "1": "1"}.get(function)


# Tracing each net to its source

class Design:
    def __init__(self, modules, top, library, pairs):
        self.modules = modules
        self.top = modules[top]
        self.library = library
        self.pairs = pairs
        self.children = {}
        for name, (cell, pins) in self.top.instances.items():
            if cell in modules:
                self.children[name] = modules[cell]
        self.drivers = {}
        self.index(self.top, "")
        for name, module in self.children.items():
            self.index(module, name)
        self.connected = {}
        for name, module in self.children.items():
            cell, pins = self.top.instances[name]
            for port in module.order:
                bits = module.port_bits(port)
                expression = pins.get(port)
                outside = split_bits(expression) if expression else [None] * len(bits)
                if len(outside) != len(bits):
                    fail(f"{name}.{port} has {len(bits)} bits and {len(outside)} connections")
                for bit, net in zip(bits, outside):
                    self.connected[(name, bit)] = net
                    if module.ports[port] == "output" and net is not None and not net.startswith("'"):
                        self.drivers[("", net)] = ("unit", name, bit)

    def index(self, module, scope):
        for name, (cell, pins) in module.instances.items():
            if cell in self.modules:
                continue
            if self.library.kind(cell) is None:
                fail(f"cell {cell} of {scope or 'the top'} is in no library given")
            for pin, expression in pins.items():
                if pin in self.library.outputs(cell):
                    bits = split_bits(expression)
                    for position, net in enumerate(bits):
                        label = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                        self.drivers[(scope, net)] = ("cell", name, label)
        for port, kind in module.ports.items():
            if kind == "input":
                for bit in module.port_bits(port):
                    self.drivers[(scope, bit)] = ("port", port, bit)

    def path(self, scope, name):
        full = f"{scope}.{name}" if scope else name
        return self.pairs.get(full, full)

    def source(self, scope, net):
        """(kind, name, inverted) of the first cell that is no buffer or inverter."""
        inverted = False
        crossing = None
        self.reached = None
        for _ in range(1000):
            if net is None:
                return "open", "", inverted
            if net.startswith("'"):
                return "constant", str(int(net[1]) ^ inverted), False
            driver = self.drivers.get((scope, net))
            if driver is None:
                return "undriven", self.path(scope, net), inverted
            kind, name, pin = driver
            if kind == "port":
                if not scope:
                    return "input", pin, inverted
                net = self.connected[(scope, pin)]
                scope = ""
                continue
            if kind == "unit":
                scope = name
                module = self.children[name]
                net = pin

                # Logic behind a port of the source's own unit is named by that port
                if net.split("[")[0] not in module.added:
                    crossing = (f"{name}.{net}", inverted)
                # An output bit is a net of its own name inside the unit
                if (scope, net) not in self.drivers:
                    return "undriven", self.path(scope, net), inverted
                continue
            module = self.top if not scope else self.children[scope]
            cell, pins = module.instances[name]
            value = self.library.constant(cell)
            if value is not None:
                return "constant", str(int(value) ^ inverted), False
            passing = self.library.passing(cell)
            if passing:
                inverted ^= passing[1]
                net = split_bits(pins[passing[0]])[0]
                continue
            kinds = {"register": "register", "macro": "macro"}
            kind = kinds.get(self.library.kind(cell), "logic")
            if kind == "logic" and crossing:
                return "output", crossing[0], crossing[1]
            self.reached = (scope, net)
            return kind, f"{self.path(scope, name)}/{pin}", inverted
        fail(f"a loop of buffers at {scope}.{net}")


def source_name(kind, name, inverted):
    if kind == "constant":
        return f"'{name}", False
    if kind == "input":
        return name, inverted
    return f"{kind}:{name}", inverted


# Cutting out a unit

def cut_unit(design, unit, summary):
    module = design.children.get(unit)
    if module is None:
        fail(f"the top has no unit {unit}")
    cell = design.top.instances[unit][0]
    inputs = {}
    outputs = {}
    dropped = []
    unresolved = []
    for port in module.order:
        made_up = port in module.added
        for bit in module.port_bits(port):
            if module.ports[port] == "input":
                kind, name, inverted = design.source("", design.connected[(unit, bit)])
                # A register of the unit itself that comes back through the top stays inside
                if design.reached and design.reached[0] == unit:
                    inputs[bit] = (f"internal:{design.reached[1]}", inverted)
                    continue
                if kind in ("register", "macro", "input", "constant", "output"):
                    inputs[bit] = source_name(kind, name, inverted)
                elif not made_up:
                    inputs[bit] = (f"port:{bit}", False)
                else:
                    unresolved.append(f"input {bit} comes from {kind} {name}")
                continue

            # An output that only repeats a register of the unit adds no point
            kind, name, inverted = design.source(unit, bit)
            if made_up:
                if kind == "register":
                    dropped.append(f"{bit} ({kind} {name})")
                    continue
                unresolved.append(f"output {bit} comes from {kind} {name}")
                continue
            outputs[bit] = f"port:{bit}"
    for line in unresolved:
        print(f"  {unit}: {line}")
    if unresolved:
        fail(f"{unit}: {len(unresolved)} ports added by synthesis have no register, macro, input or constant as source")

    sources = {name for name, _ in inputs.values() if not name.startswith(("'", "internal:"))}
    summary[unit] = {"module": cell, "inputs": len(sources), "input_bits": len(inputs),
                     "outputs": len(outputs), "dropped_outputs": dropped}
    say(f"{unit} ({cell}): {len(inputs)} input bits on {len(sources)} sources, "
        f"{len(outputs)} output bits, {len(dropped)} outputs that repeat a register left open")
    return inputs, outputs


def write_unit(design, unit, inputs, outputs, renames, path):
    module = design.children[unit]
    nets = dict(outputs)
    sources = set()
    inverted = set()
    for bit, (name, flipped) in inputs.items():
        if name.startswith("'"):
            nets[bit] = name
            continue
        # A register of the unit read back through the top is read where it stands
        if name.startswith("internal:"):
            name = name[len("internal:"):]
            name = outputs.get(name, name)
        else:
            sources.add(name)

        # A source that reaches the port through an inverter keeps that inverter
        if flipped:
            inverted.add(name)
            nets[bit] = f"inverted:{name}"
        else:
            nets[bit] = name
    for port in module.order:
        for bit in module.port_bits(port):
            nets.setdefault(bit, bit)

    def mapped(expression):
        bits = split_bits(expression)
        words = []
        for bit in bits:
            net = nets.get(bit, bit)
            words.append(f"1'b{net[1]}" if net.startswith("'") else written(net))
        return words[0] if len(words) == 1 else "{ " + ", ".join(words) + " }"

    ports = sorted(sources) + sorted(outputs.values())
    # The header holds its first port, as synthesis writes it
    lines = [f"module {unit}_unit(" + ",\n    ".join(written(name) for name in ports) + ");"]
    for name in sorted(sources):
        lines.append(f"  input {written(name)};")
    for name in sorted(outputs.values()):
        lines.append(f"  output {written(name)};")
    internal = set()
    for cell, pins in module.instances.values():
        for expression in pins.values():
            for bit in split_bits(expression):
                net = nets.get(bit, bit)
                if not net.startswith("'"):
                    internal.add(net)
    for name in sorted(internal - set(ports)):
        lines.append(f"  wire {written(name)};")
    cell, pin, output = design.library.inverter()
    for number, name in enumerate(sorted(inverted)):
        lines.append(f"  {cell} port_inverter_{number} (\n    .{pin}({written(name)}),\n"
                     f"    .{output}({written('inverted:' + name)})\n  );")
    for name in sorted(module.instances):
        cell, pins = module.instances[name]
        name = renames.get(name, name)
        connections = ",\n".join(f"    .{pin}({mapped(expression)})" for pin, expression in pins.items())
        lines.append(f"  {cell} {written(name)} (\n{connections}\n  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Commands

def read_pairs(rules):
    """Macro paths of the candidate, each with the name of its 1.2 partner."""
    pairs = {}
    for rule in rules:
        if "=" not in rule:
            fail(f"pair {rule} is not NAME=PARTNER")
        name, partner = rule.split("=", 1)
        pairs[name] = partner
    return pairs


def check_flat(design, flat_path, library):
    """Every cell of the flat netlist stands in the hierarchy under the same path and kind."""
    flat = grade_proof.read_netlist(flat_path, library.cells)
    hierarchy = {}
    for name, (cell, pins) in design.top.instances.items():
        if cell in design.modules:
            for inner, (inner_cell, _) in design.modules[cell].instances.items():
                hierarchy[f"{name}.{inner}"] = inner_cell
        else:
            hierarchy[name] = cell
    flat_cells = {name: cell for name, (cell, _) in flat.items()}
    if flat_cells != hierarchy:
        only_flat = sorted(set(flat_cells) - set(hierarchy))[:5]
        only_hierarchy = sorted(set(hierarchy) - set(flat_cells))[:5]
        changed = sorted(name for name in set(flat_cells) & set(hierarchy) if flat_cells[name] != hierarchy[name])[:5]
        fail(f"the hierarchy and {flat_path} hold different cells (only flat {only_flat}, "
             f"only in the hierarchy {only_hierarchy}, other kind {changed})")
    say(f"{len(flat_cells)} cells of {flat_path} stand in the hierarchy under the same names and kinds")


def split(arguments):
    library = Library(arguments.lib)
    say(f"reading {arguments.hierarchy}")
    modules = read_modules(arguments.hierarchy)
    if arguments.top not in modules:
        fail(f"{arguments.hierarchy} has no module {arguments.top}")
    pairs = read_pairs(arguments.pair)
    design = Design(modules, arguments.top, library, pairs)
    check_flat(design, arguments.flat, library)

    # Check that every pairing rule names a macro of the candidate
    for name, partner in pairs.items():
        unit, _, inner = name.partition(".")
        module = design.children.get(unit)
        if module is None or inner not in module.instances:
            fail(f"pair {name}={partner}: no instance {name} in {arguments.hierarchy}")
        if library.kind(module.instances[inner][0]) != "macro":
            fail(f"pair {name}={partner}: {name} is no macro")
        if not partner.startswith(unit + "."):
            fail(f"pair {name}={partner}: the partner lies outside {unit}")
        say(f"{name} ({module.instances[inner][0]}) is paired with 1.2's {partner}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = {}
    for unit in arguments.unit:
        inputs, outputs = cut_unit(design, unit, summary)
        renames = {}
        for name, partner in pairs.items():
            if name.startswith(unit + "."):
                renames[name[len(unit) + 1:]] = partner[len(unit) + 1:]
        write_unit(design, unit, inputs, outputs, renames, out / f"{unit}.v")
        sources = {"inputs": sorted({name for name, _ in inputs.values() if not name.startswith(("'", "internal:"))}),
                   "outputs": sorted(outputs.values()),
                   "bits": {bit: ("~" if flipped else "") + name for bit, (name, flipped) in sorted(inputs.items())}}
        (out / f"{unit}.ports.json").write_text(json.dumps(sources, indent=1) + "\n")
    (out / "units.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"{len(arguments.unit)} units written to {out}")


def compare_ports(arguments):
    golden = json.loads(Path(arguments.golden).read_text())
    candidate = json.loads(Path(arguments.candidate).read_text())
    differences = []
    for side, kind in (("inputs", "input"), ("outputs", "output")):
        for name in sorted(set(golden[side]) - set(candidate[side])):
            differences.append(f"{kind} {name}: only in 1.2")
        for name in sorted(set(candidate[side]) - set(golden[side])):
            differences.append(f"{kind} {name}: only in the derivative")
    for line in differences:
        print(f"  {line}")
    if differences:
        fail(f"{arguments.unit}: {len(differences)} ports differ between 1.2 and the derivative")
    say(f"{arguments.unit}: {len(golden['inputs'])} inputs and {len(golden['outputs'])} outputs "
        f"on both sides")


def main():
    global TITLE
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("split", help="write each unit as a module of its own")
    command.add_argument("hierarchy")
    command.add_argument("--flat", required=True, help="the flat netlist written in the same run")
    command.add_argument("--top", required=True)
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--unit", action="append", required=True)
    command.add_argument("--pair", action="append", default=[], help="MACRO=PARTNER, paths from the top")
    command.add_argument("--out", required=True)
    command.add_argument("--title", default=TITLE)
    command.set_defaults(run=split)

    command = commands.add_parser("ports", help="compare the ports of one unit on both sides")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("--unit", required=True)
    command.add_argument("--title", default=TITLE)
    command.set_defaults(run=compare_ports)

    arguments = parser.parse_args()
    TITLE = arguments.title
    arguments.run(arguments)


if __name__ == "__main__":
    main()
