#!/usr/bin/env python3
"""Register copies of the three-tap derivative against the 1.2 source"""

import argparse
import re
from pathlib import Path

import grade_proof
from grade_proof import KIND, fail, read_liberty, read_netlist, say

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CONNECTION = re.compile(r"^(\s*\.(\w+)\()(.*)(\)\s*,?\s*)$")
MODULE = re.compile(r"^module\s+([A-Za-z_][\w$]*)\s*\(", re.M)
grade_proof.TITLE = "t3 copies"


def written(net):
    return net + " " if net.startswith("\\") else net


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def split_kind(name):
    match = KIND.match(name)
    return (match["name"], name[len(match["name"]):]) if match else (name, "")


# Copy rules
# NAME/N: NAME[i] with i of at least N copies NAME[i % N].
# PATTERN=ORIGINAL: every register whose name matches PATTERN, where * stands
# for any text, copies ORIGINAL.

def read_rules(texts):
    rules = []
    for text in texts:
        if "=" in text:
            pattern, original = text.split("=", 1)
            expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            rules.append((text, lambda base, expression=expression, original=original:
                          original if expression.match(base) else None))
        elif "/" in text:
            name, stride = text.rsplit("/", 1)
            expression = re.compile("^" + re.escape(name) + r"\[(\d+)\]$")

            def original_of(base, expression=expression, name=name, stride=int(stride)):
                match = expression.match(base)
                if match and int(match.group(1)) >= stride:
                    return f"{name}[{int(match.group(1)) % stride}]"
                return None
            rules.append((text, original_of))
        else:
            fail(f"copy rule {text} is neither NAME/N nor PATTERN=ORIGINAL")
    return rules


def rewire(text, instances, nets):
    """Replace nets in every connection, except on the given instances' own pins."""
    lines = []
    current = None
    for line in text.splitlines(keepends=True):
        match = grade_proof.INSTANCE.match(line)
        if match:
            current = match.group(2).lstrip("\\")
            lines.append(line)
            continue
        match = CONNECTION.match(line.rstrip("\n"))
        if match and (current, match.group(2)) not in instances:
            body = TOKEN.sub(lambda token: written(nets[token.group(0)]) if token.group(0) in nets
                             else token.group(0), match.group(3))
            line = match.group(1) + body + match.group(4) + ("\n" if line.endswith("\n") else "")
        if line.strip() == ");":
            current = None
        lines.append(line)
    return "".join(lines)


def drive_free(cell):
    # Cells that differ only in drive strength have the same function and pins
    return re.sub(r"_\d+$", "", cell)


def fold(arguments):
    library = read_liberty(arguments.lib)
    rules = read_rules(arguments.copy)
    say(f"reading {arguments.golden}")
    golden = read_netlist(arguments.golden, library)
    say(f"reading {arguments.candidate}")
    candidate = read_netlist(arguments.candidate, library)

    def registers(instances):
        return {name for name, (cell, _) in instances.items() if library[cell]["kind"] == "register"}

    golden_registers = registers(golden)
    candidate_registers = registers(candidate)
    golden_by_base = {split_kind(name)[0]: name for name in golden_registers}

    # Find the original of every register that only the derivative holds
    copies = {}
    matched = {text: 0 for text, _ in rules}
    errors = []
    for name in sorted(candidate_registers - golden_registers):
        base, kind = split_kind(name)
        for text, original_of in rules:
            original = original_of(base)
            if original is None:
                continue
            matched[text] += 1
            target = golden_by_base.get(original)
            if target is None or target not in candidate_registers:
                errors.append(f"copy {name} has no original {original} in both netlists")
            elif split_kind(target)[1] != kind:
                errors.append(f"copy {name} is of another kind than its original {target}")
            elif drive_free(candidate[name][0]) != drive_free(candidate[target][0]):
                errors.append(f"copy {name} is a {candidate[name][0]} and its original {target} a {candidate[target][0]}")
            else:
                copies[name] = target
            break
    for text, count in matched.items():
        say(f"rule {text} matches {count} registers")
        if count == 0:
            errors.append(f"rule {text} matches no register of the derivative")
    if errors:
        for line in errors:
            print(f"  {line}")
        fail(f"{len(errors)} faults stop the pairing of copies with their originals")
    others = len(candidate_registers - golden_registers) - len(copies)
    say(f"{len(copies)} copies paired with their originals; {others} other registers only in the derivative "
        f"are left to the register sets")

    # Move the loads of each copy onto its original in the derivative
    nets = {}
    own_pins = set()
    for name, target in copies.items():
        cell, pins = candidate[name]
        for pin in library[cell]["outputs"]:
            own_pins.add((name, pin))
            if pin not in pins:
                continue
            if pin not in candidate[target][1]:
                fail(f"copy {name} drives its {pin} and its original {target} does not")
            nets[pins[pin]] = candidate[target][1][pin]
    text = Path(arguments.candidate).read_text()
    golden_top = MODULE.search(Path(arguments.golden).read_text())
    candidate_top = MODULE.search(text)
    if not golden_top or not candidate_top:
        fail("a netlist has no module header")
    text = text[:candidate_top.start(1)] + golden_top.group(1) + text[candidate_top.end(1):]
    text = rewire(text, own_pins, nets)
    Path(arguments.candidate_out).write_text(text)
    say(f"{arguments.candidate_out}: the loads of {len(nets)} copy outputs moved to their originals, "
        f"top {candidate_top.group(1)} read as {golden_top.group(1)}")

    # Give the reference a copy of each original under the copy's name
    # Its data, clock and reset are the original's, and its outputs stay open,
    # so the paired proof compares the copy's data with the original's.
    blocks = []
    for index, (name, target) in enumerate(sorted(copies.items())):
        cell, pins = golden[target]
        outputs = library[cell]["outputs"]
        connections = []
        for pin, net in pins.items():
            if pin in outputs:
                net = f"\\t3_copy_{index}_{pin}"
                blocks.append(f"  wire {written(net)};\n")
            connections.append(f"    .{pin}({written(net)})")
        blocks.append(f"  {cell} {escaped(name)}  (\n" + ",\n".join(connections) + "\n  );\n")
    text = Path(arguments.golden).read_text()
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{arguments.golden} has no endmodule")
    Path(arguments.golden_out).write_text(text[:end] + "".join(blocks) + text[end:])
    say(f"{arguments.golden_out}: {len(copies)} copies of their originals added")
    if arguments.summary:
        Path(arguments.summary).write_text("".join(f"{name} {target}\n" for name, target in sorted(copies.items())))


# Bad copies of the derivative's netlist

def replace_pin(text, name, cell, pin, net):
    pattern = re.compile(r"^(\s*" + re.escape(cell) + r"\s+" + re.escape(escaped(name)) + r"\s*\(\n.*?)^(\s*\."
                         + pin + r"\()([^\n]*?)(\)\s*,?\s*)$", re.M | re.S)
    match = pattern.search(text)
    if not match or "\n  );" in match.group(1):
        fail(f"pin {pin} of {name} not found in the text")
    return text[:match.start(3)] + written(net) + text[match.end(3):]


def bad_copy(arguments):
    library = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, library)
    for name in (arguments.register, arguments.source):
        if name not in instances:
            fail(f"register {name} is not in {arguments.netlist}")
    cell, pins = instances[arguments.register]
    source = instances[arguments.source][1].get("Q")
    if source is None:
        fail(f"register {arguments.source} has no Q net")
    text = Path(arguments.netlist).read_text()
    Path(arguments.output).write_text(replace_pin(text, arguments.register, cell, "D", source))
    Path(arguments.output + ".expect").write_text(arguments.register + "\n")
    say(f"bad copy {arguments.output}: {arguments.register} takes its data from {arguments.source} "
        f"in place of {pins['D']}")


def bad_inverted(arguments):
    library = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, library)
    if arguments.register not in instances:
        fail(f"register {arguments.register} is not in {arguments.netlist}")
    cell, pins = instances[arguments.register]
    term = "\\t3_bad_inverted"
    text = replace_pin(Path(arguments.netlist).read_text(), arguments.register, cell, "D", term)

    # Declare the new net ahead of its first use, after the module header
    header = MODULE.search(text)
    if not header:
        fail(f"{arguments.netlist} has no module header")
    start = text.find(");\n", header.end()) + 3
    end = text.rfind("endmodule")
    inverter = f"  sg13g2_inv_1 t3_bad_inverter (\n    .A({written(pins['D'])}),\n    .Y({written(term)})\n  );\n"
    text = text[:start] + f"  wire {written(term)};\n" + text[start:end] + inverter + text[end:]
    Path(arguments.output).write_text(text)
    Path(arguments.output + ".expect").write_text(arguments.register + "\n")
    say(f"bad copy {arguments.output}: the data input of {arguments.register} is inverted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("fold", help="pair each copy with its original for a proof register by register")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--copy", action="append", default=[], help="NAME/N or PATTERN=ORIGINAL")
    command.add_argument("--golden-out", required=True)
    command.add_argument("--candidate-out", required=True)
    command.add_argument("--summary", help="list of the copies with their originals")
    command.set_defaults(run=fold)

    command = commands.add_parser("bad-copy", help="write a copy with a register's data taken from another register")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--source", required=True)
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_copy)

    command = commands.add_parser("bad-inverted", help="write a copy with a register's data input inverted")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_inverted)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
