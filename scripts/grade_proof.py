#!/usr/bin/env python3
"""Sources and netlists against revision 1.2"""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\($")
# The layout tool writes the first connection, or the whole instance, on the line of its name
HEADER = re.compile(r"^(\s*)(?!module\b)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((\s*(?:\..*|\);)?\s*)$")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")
ESCAPE = "\\"
KIND = re.compile(r"^(?P<name>.+)\$_(?P<kind>[A-Z]+)_(?P<controls>[A-Z0-9]+)_$")

TITLE = "grade proof"
SIDE = "the grade"


def say(text):
    print(f"{TITLE}: {text}", flush=True)


def fail(text):
    print(f"{TITLE}: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty cells

def read_liberty(paths):
    """Return {cell: {"kind": "register"|"macro"|"logic", "outputs": {pin: function}, "inputs": [pins]}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in Path(path).read_text(errors="replace").splitlines():
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and cell is None:
                cell = {"kind": "logic", "outputs": {}, "inputs": [], "clock_gate": False, "resets": set()}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                if re.match(r"(ff|latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                    if cell["kind"] != "macro":
                        cell["kind"] = "register"
                    if text.startswith("clock_gating_integrated_cell"):
                        cell["clock_gate"] = True
                elif re.match(r"memory\s*\(", text):
                    cell["kind"] = "macro"
                match = re.match(r"(clear|preset)\s*:\s*\"(.*)\"", text)
                if match:
                    cell["resets"].update(re.findall(r"\w+", match.group(2)))
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", text)
                    if match and depth == pin_depth + 1:
                        pin["function"] = match.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                elif pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Netlist instances

def standard_layout(text):
    """Write each connection on a line of its own and each instance's close apart, as synthesis does."""
    lines = []
    inside = False
    pending = ""
    for line in text.splitlines(keepends=True):
        if not inside:
            match = HEADER.match(line)
            if not match:
                lines.append(line)
                continue
            inside = True
            if not match.group(4).strip():
                lines.append(line)
                continue
            lines.append(f"{match.group(1)}{match.group(2)} {match.group(3)} (\n")
            line = "    " + match.group(4).strip() + "\n"

        # Join a connection that runs over several lines, such as a bus
        if pending:
            line = pending.rstrip("\n") + " " + line.strip() + "\n"
        depth = line.count("(") - line.count(")")
        if depth > 0:
            pending = line
            continue
        pending = ""
        if line.strip() == ");":
            inside = False
            lines.append(line)
        elif depth < 0 and line.rstrip().endswith(");"):
            inside = False
            lines.append(line.rstrip()[:-2].rstrip() + "\n")
            lines.append("  );\n")
        else:
            lines.append(line)
    return "".join(lines)


def read_netlist(path, library):
    """Return the instances of a flat netlist as {name: (cell, {pin: net})}, names without the escape."""
    instances = {}
    unknown = set()
    current = None
    for line in standard_layout(Path(path).read_text()).splitlines():
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in library:
                unknown.add(match.group(1))
            elif match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                current = (match.group(1), {})
                instances[name] = current
            continue
        match = CONNECTION.search(line)
        if match:
            current[1][match.group(1)] = match.group(2).strip()
        if line.strip() == ");":
            current = None
    if unknown:
        fail(f"{path} holds cells of no library given: {', '.join(sorted(unknown))}")
    return instances


def of_kind(instances, library, kind):
    return {name for name, (cell, _) in instances.items() if library[cell]["kind"] == kind}


def clock_gates(instances, library):
    return {name for name, (cell, _) in instances.items() if library[cell]["clock_gate"]}


def enable_taken(golden_name, candidate_name):
    """True where a candidate register differs from the golden's only by an enable that a clock gate took over."""
    golden = KIND.match(golden_name)
    candidate = KIND.match(candidate_name)
    if not golden or not candidate or golden["name"] != candidate["name"]:
        return False
    return (golden["kind"].endswith("E") and candidate["kind"] == golden["kind"][:-1]
            and candidate["controls"] == golden["controls"][:-1])


# Registers moved by a patch of the grade

def read_moved(path):
    moved = {}
    if path is None:
        return moved
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            fail(f"{path}:{number} names {words[0]} without a reason")
        if words[0] in moved:
            fail(f"{path}:{number} names {words[0]} twice")
        moved[words[0]] = words[1]
    return moved


def compare_sources(arguments):
    golden = Path(arguments.golden)
    candidate = Path(arguments.candidate)
    for folder in (golden, candidate):
        if not folder.is_dir():
            fail(f"{folder} is missing")
    golden_files = {path.relative_to(golden) for path in golden.rglob("*") if path.is_file()}
    candidate_files = {path.relative_to(candidate) for path in candidate.rglob("*") if path.is_file()}
    if not golden_files:
        fail(f"{golden} holds no files")
    say(f"comparing {candidate} ({len(candidate_files)} files) with {golden} ({len(golden_files)} files)")
    differences = []
    for name in sorted(golden_files | candidate_files):
        if name not in candidate_files:
            differences.append(f"{name}: only in {golden}")
        elif name not in golden_files:
            differences.append(f"{name}: only in {candidate}")
        elif (golden / name).read_bytes() != (candidate / name).read_bytes():
            differences.append(f"{name}: differs")
    if differences:
        say(f"sources DIFFER in {len(differences)} files, so the netlist proof below is what holds {SIDE} to 1.2")
        for line in differences:
            print(f"  {line}")
    else:
        say(f"sources EQUAL, every one of the {len(golden_files)} files is byte for byte the same")


def compare_registers(arguments):
    library = read_liberty(arguments.lib)
    moved = read_moved(arguments.moved)
    if arguments.moved:
        say(f"{len(moved)} registers listed as moved in {arguments.moved}")

    if Path(arguments.golden).read_bytes() == Path(arguments.candidate).read_bytes():
        say("the two netlists are byte for byte equal")
    else:
        say("the two netlists differ in their text")

    say(f"reading {arguments.golden}")
    golden = read_netlist(arguments.golden, library)
    say(f"reading {arguments.candidate}")
    candidate = read_netlist(arguments.candidate, library)
    if not golden or not candidate:
        fail("a netlist holds no cell of the libraries")

    golden_registers = of_kind(golden, library, "register")
    candidate_registers = of_kind(candidate, library, "register")
    golden_macros = of_kind(golden, library, "macro")
    candidate_macros = of_kind(candidate, library, "macro")
    golden_gates = clock_gates(golden, library)
    candidate_gates = clock_gates(candidate, library)
    common = golden_registers & candidate_registers
    say(f"registers: {len(golden_registers)} in 1.2, {len(candidate_registers)} in {SIDE}, {len(common)} in both")
    say(f"macros: {len(golden_macros)} in 1.2, {len(candidate_macros)} in {SIDE}")

    # Pair registers whose enable a clock gate took over
    # Synthesis names a register by its RTL name and its kind, so a register
    # behind a new clock gate loses the E of its kind and keeps its RTL name.
    # The copy for the checker takes the 1.2 name, because the checker only
    # guesses such pairs and then ends undecided on any difference.
    renamed = []
    added_gates = set()
    if arguments.enables:
        say(f"clock gates: {len(golden_gates)} in 1.2, {len(candidate_gates)} in {SIDE}, read as enables")
        only_golden = {KIND.match(name)["name"]: name for name in golden_registers - candidate_registers
                       if KIND.match(name)}
        for name in sorted(candidate_registers - golden_registers):
            match = KIND.match(name)
            partner = only_golden.get(match["name"]) if match else None
            if partner and enable_taken(partner, name):
                renamed.append((partner, name))
        added_gates = candidate_gates - golden_gates

    # List every register on one side only
    errors = []
    taken = {name for pair in renamed for name in pair}
    for partner, name in renamed:
        print(f"  {name}: only in {SIDE}, paired with {partner}, its enable taken by a clock gate")
    for name in sorted(added_gates):
        print(f"  {name}: only in {SIDE}, an added clock gate")
    one_sided = [(name, "only in 1.2") for name in sorted(golden_registers - candidate_registers - taken)]
    one_sided += [(name, f"only in {SIDE}")
                  for name in sorted(candidate_registers - golden_registers - taken - added_gates)]
    for name, side in one_sided:
        if name in moved:
            print(f"  {name}: {side}, listed: {moved[name]}")
        else:
            print(f"  {name}: {side}, NOT LISTED")
            errors.append(f"register {name} is {side} and not listed")

    # Check the list against the netlists
    for name in sorted(moved):
        if name in common:
            print(f"  {name}: in both, listed as moved: {moved[name]}")
        elif name not in golden_registers and name not in candidate_registers:
            errors.append(f"listed register {name} is in neither netlist")

    for name in sorted(golden_macros ^ candidate_macros):
        errors.append(f"macro {name} is in one netlist only")
    for name in sorted(golden_macros & candidate_macros):
        if golden[name][0] != candidate[name][0]:
            errors.append(f"macro {name} is {golden[name][0]} in 1.2 and {candidate[name][0]} in {SIDE}")

    # Count the pairs that the checker must report
    # Read as enables, clock gates are opened on both sides and leave the pairs.
    paired = len(common - set(moved))
    if arguments.enables:
        paired = len(common - set(moved) - golden_gates) + len(renamed)
    if arguments.summary:
        Path(arguments.summary).write_text(f"paired {paired}\nlisted {len(moved)}\none_sided {len(one_sided)}\n")
    if arguments.claims:
        claims = {"renamed": sorted([list(pair) for pair in renamed]),
                  "opened": [sorted(golden_gates), sorted(candidate_gates)]}
        Path(arguments.claims).write_text(json.dumps(claims, indent=1) + "\n")
    if arguments.paired_copy:
        text = Path(arguments.candidate).read_text()
        for partner, name in renamed:
            text = replace_instance_line(text, name, candidate[name][0], candidate[name][0], partner)
        Path(arguments.paired_copy).write_text(text)
        say(f"{arguments.paired_copy}: {len(renamed)} registers take their 1.2 names")

    source = arguments.moved or "the proof"
    if errors:
        for line in errors:
            print(f"  {line}")
        fail(f"{len(errors)} register or macro differences are not allowed by {source}")
    if arguments.enables:
        say(f"register sets PASS: {paired} to be paired by name, {len(renamed)} of them with the enable taken "
            f"by a clock gate; {len(added_gates)} clock gates added")
    else:
        say(f"register sets PASS: {len(one_sided)} on one side only, every one listed; "
            f"{paired} to be paired by name")


# Bad copies of a candidate netlist

def replace_instance_line(text, name, cell, new_cell, new_name=None):
    def written(instance):
        return instance + " " if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance + " "

    pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+)" + re.escape(written(name)), re.M)
    replacement = written(new_name or name)
    result, count = pattern.subn(lambda match: match.group(1) + new_cell + match.group(2) + replacement, text, count=1)
    if count != 1:
        fail(f"instance {name} of {cell} not found")
    return result


def bad_gate(arguments):
    library = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, library)

    # Find the OR cell that matches each two-input AND cell
    swaps = {}
    for cell, data in library.items():
        if data["kind"] != "logic" or sorted(data["inputs"]) != ["A", "B"]:
            continue
        if list(data["outputs"].values()) == ["(A*B)"]:
            twin = re.sub(r"and2", "or2", cell)
            if twin in library and list(library[twin]["outputs"].values()) == ["(A+B)"]:
                swaps[cell] = twin

    # Take the first AND gate of a data unit that drives a product register's data pin
    data_pins = {}
    for name, (cell, pins) in instances.items():
        if library[cell]["kind"] == "register" and "D" in pins:
            data_pins.setdefault(pins["D"], name)
    units = tuple(arguments.unit or ["u_canc.", "u_carrier.", "u_est."])
    chosen = None
    for name in sorted(instances):
        cell, pins = instances[name]
        if cell not in swaps or not name.startswith(units):
            continue
        output = next(iter(library[cell]["outputs"]))
        register = data_pins.get(pins.get(output))
        if register and arguments.word in register and pins.get("A") != pins.get("B"):
            chosen = (name, cell, register)
            break
    if chosen is None:
        fail(f"no AND gate of the given units drives the data pin of a register named *{arguments.word}*")
    name, cell, register = chosen

    text = Path(arguments.netlist).read_text()
    Path(arguments.output).write_text(replace_instance_line(text, name, cell, swaps[cell]))
    Path(arguments.output + ".expect").write_text(register + "\n")
    say(f"bad copy {arguments.output}: {name} turned from {cell} into {swaps[cell]}, "
        f"so the data input of register {register} changes")


def bad_register(arguments):
    library = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, library)
    golden = read_netlist(arguments.golden, library) if arguments.golden else instances
    registers = sorted(name for name in of_kind(instances, library, "register")
                       if name.startswith(arguments.unit) and name in golden)
    if not registers:
        fail(f"no register under {arguments.unit} in both netlists")
    name = registers[0]
    cell = instances[name][0]
    new_name = name + "_renamed"

    text = Path(arguments.netlist).read_text()
    Path(arguments.output).write_text(replace_instance_line(text, name, cell, cell, new_name))
    Path(arguments.output + ".expect").write_text(f"{name}\n{new_name}\n")
    say(f"bad copy {arguments.output}: register {name} renamed {new_name}")


def evaluate(function, values):
    """Value of a Liberty function such as !(A+B) for the given pin values."""
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(int(values[match.group(1)])), function)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(text))


def dropping_constant(data, pin):
    """The value of pin that leaves a one-output cell to its other inputs, where the other value blocks them."""
    function = next(iter(data["outputs"].values()))
    others = [name for name in data["inputs"] if name != pin]
    if not function or not others:
        return None

    def outcomes(constant):
        return {evaluate(function, {**dict(zip(others, bits)), pin: constant})
                for bits in itertools.product((0, 1), repeat=len(others))}

    for constant in (1, 0):
        if len(outcomes(constant)) == 2 and len(outcomes(1 - constant)) == 1:
            return constant
    return None


def bad_enable(arguments):
    library = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, library)
    golden = read_netlist(arguments.golden, library) if arguments.golden else {}

    # Map each net to the logic cell that drives it
    drivers = {}
    for name, (cell, pins) in instances.items():
        if library[cell]["kind"] == "logic" and len(library[cell]["outputs"]) == 1:
            drivers[pins.get(next(iter(library[cell]["outputs"])))] = name

    # Find the reset nets, through buffers and inverters
    # A reset term of an enable only opens the gate while the registers are
    # held in reset, so dropping it changes nothing.
    resets = {pins[pin] for cell, pins in instances.values() for pin in library[cell]["resets"] if pin in pins}
    chains = [(pins[library[cell]["inputs"][0]], pins[next(iter(library[cell]["outputs"]))])
              for cell, pins in instances.values()
              if library[cell]["kind"] == "logic" and len(library[cell]["inputs"]) == 1
              and len(library[cell]["outputs"]) == 1 and library[cell]["inputs"][0] in pins]
    grown = True
    while grown:
        grown = False
        for source, target in chains:
            if (source in resets) != (target in resets):
                resets.update((source, target))
                grown = True

    # Take an added clock gate first, then any, whose enable comes from a cell of two or more terms
    gates = sorted(clock_gates(instances, library), key=lambda name: (name in golden, name))
    chosen = None
    for gate in gates:
        enable = instances[gate][1].get("GATE")
        driver = drivers.get(enable)
        if driver is None:
            continue
        cell, pins = instances[driver]
        inputs = [pin for pin in library[cell]["inputs"] if pin in pins]
        if len({pins[pin] for pin in inputs}) < 2:
            continue
        for pin in reversed(inputs):
            if pins[pin] in resets:
                continue
            constant = dropping_constant(library[cell], pin)
            if constant is not None:
                chosen = (gate, driver, cell, pin, constant)
                break
        if chosen:
            break
    if chosen is None:
        fail("no clock gate takes its enable from a cell of two or more terms")
    gate, driver, cell, pin, constant = chosen

    # Registers behind the gate
    clock = instances[gate][1].get("GCLK")
    registers = sorted(name for name, (kind, pins) in instances.items()
                       if library[kind]["kind"] == "register" and pins.get("CLK") == clock)
    if not registers:
        fail(f"clock gate {gate} drives no register directly")

    # Write a copy of the driver with the term tied off, and feed the gate from it
    term = "bad_enable_term"
    pins = dict(instances[driver][1])
    pins[pin] = f"1'b{constant}"
    pins[next(iter(library[cell]["outputs"]))] = term
    connections = ",\n".join(f"    .{name}({net + ' ' if net.startswith(ESCAPE) else net})" for name, net in pins.items())
    copy = f"  wire {term};\n  {cell} bad_enable_cell (\n{connections}\n  );\n"
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(r"^\s*" + re.escape(instances[gate][0]) + r"\s+\\?" + re.escape(gate) + r"\s*\(\n.*?^\s*\);\n",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        fail(f"clock gate {gate} not found in the text")
    instance = match.group(0)
    enable = re.escape(instances[gate][1]["GATE"])
    changed, count = re.subn(r"\.GATE\(\s*" + enable + r"\s*\)", f".GATE({term})", instance)
    if count != 1:
        fail(f"the enable pin of {gate} not found in the text")
    text = text[:match.start()] + copy + changed + text[match.end():]
    Path(arguments.output).write_text(text)
    Path(arguments.output + ".expect").write_text("".join(f"{name}\n" for name in registers))
    say(f"bad copy {arguments.output}: clock gate {gate} takes its enable from {driver} ({cell}) "
        f"with pin {pin} tied to {constant}, so a term of the enable of {len(registers)} registers is dropped")


def main():
    global TITLE, SIDE
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    naming = argparse.ArgumentParser(add_help=False)
    naming.add_argument("--title", default=TITLE, help="the name that starts every line")
    naming.add_argument("--side", default=SIDE, help="the name of the candidate in messages")

    command = commands.add_parser("sources", parents=[naming], help="compare a source folder with 1.2's")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.set_defaults(run=compare_sources)

    command = commands.add_parser("registers", parents=[naming], help="compare the register sets of two netlists")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--moved")
    command.add_argument("--enables", action="store_true", help="read clock gates as enables")
    command.add_argument("--summary")
    command.add_argument("--claims", help="JSON of the registers paired across a kind and of the clock gates")
    command.add_argument("--paired-copy", help="copy of the candidate with the 1.2 names of those registers")
    command.set_defaults(run=compare_registers)

    command = commands.add_parser("bad-gate", parents=[naming], help="write a copy with one AND gate turned into an OR gate")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--unit", action="append")
    command.add_argument("--word", default=".prod_")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_gate)

    command = commands.add_parser("bad-register", parents=[naming], help="write a copy with one register renamed")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--unit", default="u_regs.")
    command.add_argument("--golden", help="netlist that must hold the register under the same name")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_register)

    command = commands.add_parser("bad-enable", parents=[naming],
                                  help="write a copy with a term of a clock gate's enable dropped")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--golden", help="netlist whose clock gates are not taken first")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_enable)

    arguments = parser.parse_args()
    TITLE = arguments.title
    SIDE = arguments.side
    arguments.run(arguments)


if __name__ == "__main__":
    main()
