#!/usr/bin/env python3
"""Grade against revision 1.2"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")


def say(text):
    print(f"grade proof: {text}", flush=True)


def fail(text):
    print(f"grade proof: FAIL {text}", flush=True)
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
                cell = {"kind": "logic", "outputs": {}, "inputs": []}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                if re.match(r"(ff|latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                    if cell["kind"] != "macro":
                        cell["kind"] = "register"
                elif re.match(r"memory\s*\(", text):
                    cell["kind"] = "macro"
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

def read_netlist(path, library):
    """Return the instances of a flat netlist as {name: (cell, {pin: net})}, names without the escape."""
    instances = {}
    unknown = set()
    current = None
    for line in Path(path).read_text().splitlines():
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


# Registers moved by a patch of the grade

def read_moved(path):
    moved = {}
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
        say(f"sources DIFFER in {len(differences)} files, so the netlist proof below is what holds the grade to 1.2")
        for line in differences:
            print(f"  {line}")
    else:
        say(f"sources EQUAL, every one of the {len(golden_files)} files is byte for byte the same")


def compare_registers(arguments):
    library = read_liberty(arguments.lib)
    moved = read_moved(arguments.moved)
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
    common = golden_registers & candidate_registers
    say(f"registers: {len(golden_registers)} in 1.2, {len(candidate_registers)} in the grade, {len(common)} in both")
    say(f"macros: {len(golden_macros)} in 1.2, {len(candidate_macros)} in the grade")

    # List every register on one side only
    errors = []
    one_sided = [(name, "only in 1.2") for name in sorted(golden_registers - candidate_registers)]
    one_sided += [(name, "only in the grade") for name in sorted(candidate_registers - golden_registers)]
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
            errors.append(f"macro {name} is {golden[name][0]} in 1.2 and {candidate[name][0]} in the grade")

    if arguments.summary:
        paired = len(common - set(moved))
        Path(arguments.summary).write_text(f"paired {paired}\nlisted {len(moved)}\none_sided {len(one_sided)}\n")

    if errors:
        for line in errors:
            print(f"  {line}")
        fail(f"{len(errors)} register or macro differences are not allowed by {arguments.moved}")
    say(f"register sets PASS: {len(one_sided)} on one side only, every one listed; "
        f"{len(common - set(moved))} to be paired by name")


# Bad copies of the grade's netlist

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
    registers = sorted(name for name in of_kind(instances, library, "register") if name.startswith(arguments.unit))
    if not registers:
        fail(f"no register under {arguments.unit}")
    name = registers[0]
    cell = instances[name][0]
    new_name = name + "_renamed"

    text = Path(arguments.netlist).read_text()
    Path(arguments.output).write_text(replace_instance_line(text, name, cell, cell, new_name))
    Path(arguments.output + ".expect").write_text(f"{name}\n{new_name}\n")
    say(f"bad copy {arguments.output}: register {name} renamed {new_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources", help="compare the grade's source folder with 1.2's")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.set_defaults(run=compare_sources)

    command = commands.add_parser("registers", help="compare the register sets of two netlists")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--moved", required=True)
    command.add_argument("--summary")
    command.set_defaults(run=compare_registers)

    command = commands.add_parser("bad-gate", help="write a copy with one AND gate turned into an OR gate")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--unit", action="append")
    command.add_argument("--word", default=".prod_")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_gate)

    command = commands.add_parser("bad-register", help="write a copy with one register renamed")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--unit", default="u_regs.")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_register)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
