#!/usr/bin/env python3
"""Register copies of a build against the 1.2 synthesis"""

import argparse
import re
from pathlib import Path

import grade_proof
from grade_proof import KIND, fail, read_liberty, read_netlist, say, standard_layout

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CONNECTION = re.compile(r"^(\s*\.(\w+)\()(.*)(\)\s*,?\s*)$")
MODULE = re.compile(r"^module\s+([A-Za-z_][\w$]*)\s*\(", re.M)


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
    # The reference takes a copy of each original under the copy's name. Its
    # data, clock and reset are the original's, and its outputs stay open, so
    # the paired proof compares the copy's data with the original's.
    text = standard_layout(Path(arguments.candidate).read_text())
    text = renamed_top(text, Path(arguments.golden).read_text())
    text, moved = folded(text, candidate, library, moves=copies)
    Path(arguments.candidate_out).write_text(text)
    say(f"{arguments.candidate_out}: the loads of {moved} copy outputs moved to their originals")

    text, _ = folded(Path(arguments.golden).read_text(), golden, library, copies=copies, tag="t3_copy")
    Path(arguments.golden_out).write_text(text)
    say(f"{arguments.golden_out}: {len(copies)} copies of their originals added")
    if arguments.summary:
        Path(arguments.summary).write_text("".join(f"{name} {target}\n" for name, target in sorted(copies.items())))


def renamed_top(text, golden_text):
    golden_top = MODULE.search(golden_text)
    top = MODULE.search(text)
    if not golden_top or not top:
        fail("a netlist has no module header")
    if top.group(1) != golden_top.group(1):
        say(f"top {top.group(1)} read as {golden_top.group(1)}")
    return text[:top.start(1)] + golden_top.group(1) + text[top.end(1):]


def folded(text, instances, library, moves=None, copies=None, tag="copy"):
    """Move the loads of each register of moves onto its partner, and add a copy of
    each partner of copies under the register's name with its outputs open."""
    moves = moves or {}
    copies = copies or {}
    nets = {}
    own_pins = set()
    for name, target in moves.items():
        while target in moves:
            target = moves[target]
        cell, pins = instances[name]
        for pin in library[cell]["outputs"]:
            own_pins.add((name, pin))
            if pin not in pins:
                continue
            if pin not in instances[target][1]:
                fail(f"register {name} drives its {pin} and {target} does not")
            nets[pins[pin]] = instances[target][1][pin]

    # Add the copies ahead of the rewiring, so that they read the moved nets too
    blocks = []
    for index, (name, target) in enumerate(sorted(copies.items())):
        cell, pins = instances[target]
        outputs = library[cell]["outputs"]
        connections = []
        for pin, net in pins.items():
            if pin in outputs:
                net = f"\\{tag}_{index}_{pin}"
                blocks.append(f"  wire {written(net)};\n")
            connections.append(f"    .{pin}({written(net)})")
        blocks.append(f"  {cell} {escaped(name)}  (\n" + ",\n".join(connections) + "\n  );\n")
    if blocks:
        end = text.rfind("endmodule")
        if end < 0:
            fail("a netlist has no endmodule")
        text = text[:end] + "".join(blocks) + text[end:]
    if nets:
        text = rewire(text, own_pins, nets)
    return text, len(nets)


# Copies record of the layout
# Each line after the header gives an action, a register, its original, its
# loads and its place: clone R O adds R as a copy of O, merge R O removes the
# copy R and gives its loads to O, keep R R leaves a copy where it is.

RECORD_COLUMNS = ["action", "register", "original", "loads", "x_um", "y_um"]


def read_record(path):
    rows = []
    header = None
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != RECORD_COLUMNS:
                fail(f"{path}:{number} header is {' '.join(header)}, not {' '.join(RECORD_COLUMNS)}")
            continue
        if len(fields) != len(RECORD_COLUMNS):
            errors.append(f"{path}:{number} has {len(fields)} columns, not {len(RECORD_COLUMNS)}")
            continue
        action, register, original, loads, x, y = fields
        try:
            int(loads)
            float(x)
            float(y)
        except ValueError:
            errors.append(f"{path}:{number} has loads {loads} and place {x} {y}, not numbers")
            continue
        if action not in ("clone", "merge", "keep"):
            errors.append(f"{path}:{number} has the action {action}, not clone, merge or keep")
            continue
        rows.append((f"{path}:{number}", action, register, original))
    if header is None:
        fail(f"{path} has no header")
    if errors:
        for text in errors:
            print(f"  {text}")
        fail(f"{len(errors)} lines of {path} could not be read")
    return rows


def without_unread(text, instances, library, prefixes):
    """Drop the instances named with a prefix and the cells with no output, such as antenna diodes,
    once no other instance reads their outputs."""
    dropped = {name for name, (cell, _) in instances.items() if name.startswith(tuple(prefixes))
               or (library[cell]["kind"] == "logic" and not library[cell]["outputs"])}
    outputs = {instances[name][1][pin] for name in dropped for pin in library[instances[name][0]]["outputs"]
               if pin in instances[name][1]}
    read = set()
    for name, (cell, pins) in instances.items():
        if name not in dropped:
            for pin, net in pins.items():
                if pin not in library[cell]["outputs"]:
                    read.update(token.group(0) for token in TOKEN.finditer(net))
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
    used = sorted(net for net in outputs if net in read or re.sub(r"\[\d+\]$", "", net) in ports)
    if used:
        fail(f"{len(used)} outputs of the instances named {', '.join(prefixes)} are read, such as {used[0]}")
    lines = []
    current = None
    for line in text.splitlines(keepends=True):
        match = grade_proof.INSTANCE.match(line)
        if match and match.group(2).lstrip("\\") in dropped:
            current = match.group(2)
        if current is None:
            lines.append(line)
        elif line.strip() == ");":
            current = None
    for name in dropped:
        del instances[name]
    return "".join(lines), len(dropped)


def sources(instances, library):
    """Return a function giving the net behind buffers and inverters, with its polarity, or the tied value."""
    drivers = {}
    for cell, pins in instances.values():
        outputs = library[cell]["outputs"]
        if len(outputs) == 1:
            pin, function = next(iter(outputs.items()))
            if pin in pins:
                drivers[pins[pin]] = (function, pins)

    def source(net):
        inverted = False
        for _ in range(len(drivers) + 1):
            function, pins = drivers.get(net, (None, None))
            if function in ("0", "1"):
                return "tie", function != str(int(inverted))
            match = re.fullmatch(r"(!?)\(?([A-Z]\w*)\)?", function or "")
            if not match or match.group(2) not in pins:
                return net, inverted
            inverted ^= bool(match.group(1))
            net = pins[match.group(2)]
        fail(f"the net {net} loops through buffers")
    return source


def fold_record(arguments):
    library = read_liberty(arguments.lib)
    rows = read_record(arguments.record)
    say(f"{arguments.record}: {len(rows)} lines")
    say(f"reading {arguments.golden}")
    golden = read_netlist(arguments.golden, library)
    say(f"reading {arguments.candidate}")
    candidate = read_netlist(arguments.candidate, library)
    text = standard_layout(Path(arguments.candidate).read_text())
    if arguments.drop_unread:
        text, count = without_unread(text, candidate, library, arguments.drop_unread)
        say(f"{count} instances named {', '.join(arguments.drop_unread)} or with no output dropped, "
            f"as nothing reads them")

    def registers(instances):
        return {name for name, (cell, _) in instances.items() if library[cell]["kind"] == "register"}

    golden_registers = registers(golden)
    candidate_registers = registers(candidate)
    both = golden_registers & candidate_registers

    # Check each line against the two netlists
    clones = {}
    merges = {}
    kept = set()
    errors = []
    for where, action, register, original in rows:
        if register in clones or register in merges or register in kept:
            errors.append(f"{where}: {register} is named twice")
            continue
        if original not in both:
            errors.append(f"{where}: {action} {register}: the register {original} is not in both netlists")
            continue
        if action == "keep":
            if register != original:
                errors.append(f"{where}: keep names {register} and {original}, not one register twice")
            kept.add(register)
            continue
        if action == "clone":
            own, other, side = candidate, golden, "the build"
        else:
            own, other, side = golden, candidate, "1.2"
        if register not in own:
            errors.append(f"{where}: {action} {register}: the register is not in the netlist of {side}")
        elif register in other:
            errors.append(f"{where}: {action} {register}: the register is in both netlists")
        elif drive_free(own[register][0]) != drive_free(own[original][0]):
            errors.append(f"{where}: {action} {register} is a {own[register][0]} and {original} a {own[original][0]}")
        elif action == "clone":
            match = re.fullmatch(re.escape(original) + r"_clone(\d+)", register)
            net = f"{candidate[original][1].get('Q')}_clone{match.group(1)}" if match else None
            if not match:
                errors.append(f"{where}: clone {register} is not named {original}_clone and a number")
            elif arguments.clone_nets and candidate[register][1].get("Q") != net:
                errors.append(f"{where}: clone {register} drives {candidate[register][1].get('Q')}, not {net}")
            else:
                clones[register] = original
        else:
            merges[register] = original
    for register, original in sorted(merges.items()):
        if original in merges:
            errors.append(f"merge {register}: its loads went to {original}, which is merged as well")
    for name in sorted(candidate_registers - golden_registers - set(clones)):
        errors.append(f"register {name} is only in the build and the record has no clone line for it")
    for name in sorted(golden_registers - candidate_registers - set(merges)):
        errors.append(f"register {name} is only in 1.2 and the record has no merge line for it")
    if errors:
        for line in errors:
            print(f"  {line}")
        fail(f"{len(errors)} faults stop the pairing of the record {arguments.record}")

    # Join the kept registers that 1.2 holds as copies
    # The stage hands loads from one kept register of a group to another, so
    # both sides read each group through its first kept register. In 1.2 the
    # group shares its cell function and the sources of its data, clock and
    # reset behind buffers and inverters, so that holds there by construction,
    # and the proof carries it over to the build.
    source = sources(golden, library)
    groups = {}
    for name in sorted(kept):
        cell, pins = golden[name]
        inputs = tuple(sorted((pin, source(net)) for pin, net in pins.items() if pin not in library[cell]["outputs"]))
        groups.setdefault((drive_free(cell), inputs), []).append(name)
    joined = {name: members[0] for members in groups.values() for name in members[1:]}
    say(f"{len(clones)} clones paired with their originals, {len(merges)} merged registers with the registers "
        f"that took their loads, {len(kept)} kept in {len(groups)} groups")

    # Fold both sides register by register
    # The build's clones give their loads to their originals, and 1.2 takes a
    # copy of each original under the clone's name. 1.2's merged registers give
    # their loads to the registers that took them in the build, and the build
    # takes a copy of each of those under the merged register's name. Each copy's
    # outputs stay open, so the paired proof compares its data, clock and reset
    # with those of the register on the other side.
    text = renamed_top(text, Path(arguments.golden).read_text())
    text, moved = folded(text, candidate, library, moves={**joined, **clones}, copies=merges, tag="compact_merged")
    Path(arguments.candidate_out).write_text(text)
    say(f"{arguments.candidate_out}: the loads of {moved} outputs of clones and kept registers moved, "
        f"{len(merges)} copies added")
    text, moved = folded(Path(arguments.golden).read_text(), golden, library, moves={**joined, **merges},
                         copies=clones, tag="compact_clone")
    Path(arguments.golden_out).write_text(text)
    say(f"{arguments.golden_out}: the loads of {moved} outputs of merged and kept registers moved, "
        f"{len(clones)} copies added")
    if arguments.summary:
        Path(arguments.summary).write_text(
            "".join(f"clone {name} {target}\n" for name, target in sorted(clones.items()))
            + "".join(f"merge {name} {target}\n" for name, target in sorted(merges.items()))
            + "".join(f"join {name} {target}\n" for name, target in sorted(joined.items())))


# Bad copies of the derivative's netlist

def replace_pin(text, name, cell, pin, net):
    pattern = re.compile(r"^(\s*" + re.escape(cell) + r"\s+" + re.escape(escaped(name)) + r"\s*\(\n.*?)^(\s*\."
                         + pin + r"\()([^\n]*?)(\)\s*,?\s*)$", re.M | re.S)
    match = pattern.search(text)
    if not match or "\n  );" in match.group(1):
        fail(f"pin {pin} of {name} not found in the text")
    return text[:match.start(3)] + written(net) + text[match.end(3):]


def other_bit(record, instances, action):
    """The first line of the record with the action whose original has a neighbour bit on another data
    net: the line's register, the register to spoil and that bit."""
    for _, kind, register, original in read_record(record):
        target = original if action == "merge" else register
        match = re.fullmatch(r"(.*)\[(\d+)\](.*)", original)
        if kind != action or target not in instances or original not in instances or not match:
            continue
        head, index, tail = match.group(1), int(match.group(2)), match.group(3)
        for step in (-1, 1, -2, 2):
            source = f"{head}[{index + step}]{tail}"
            if source in instances and instances[source][1].get("D") != instances[original][1].get("D"):
                return register, target, source
    return None


def bad_copy(arguments):
    library = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, library)
    text = standard_layout(Path(arguments.netlist).read_text())
    expected = None
    if arguments.record:
        found = other_bit(arguments.record, instances, arguments.action)
        lines = Path(arguments.record).read_text()
        if found is None and arguments.action == "clone" and arguments.record_out:
            found = other_bit(arguments.record, instances, "keep")
            if found:
                name, text = added_clone(text, instances, found[1])
                lines += f"clone\t{name}\t{found[1]}\t0\t0.00\t0.00\n"
                found = (name, name, found[2])
        if found is None:
            fail(f"no {arguments.action} line of {arguments.record} has a register with a neighbour bit in the netlist")
        expected, arguments.register, arguments.source = found
        if arguments.record_out:
            Path(arguments.record_out).write_text(lines)
    if not arguments.register or not arguments.source:
        fail("give a register and its source, or a copies record")
    for name in (arguments.register, arguments.source):
        if name not in instances:
            fail(f"register {name} is not in {arguments.netlist}")
    cell, pins = instances[arguments.register]
    source = instances[arguments.source][1].get(arguments.source_pin)
    if source is None:
        fail(f"register {arguments.source} has no {arguments.source_pin} net")
    Path(arguments.output).write_text(replace_pin(text, arguments.register, cell, "D", source))
    Path(arguments.output + ".expect").write_text((expected or arguments.register) + "\n")
    say(f"bad copy {arguments.output}: {arguments.register} takes its data from the {arguments.source_pin} "
        f"net of {arguments.source} ({source}) in place of {pins['D']}")


def added_clone(text, instances, original):
    """Add a clone of a register as the copies stage makes it, with no loads and its scan input open."""
    number = 1
    while f"{original}_clone{number}" in instances:
        number += 1
    name = f"{original}_clone{number}"
    cell, pins = instances[original]
    pins = {pin: net for pin, net in pins.items() if pin != "SCD"}
    pins["Q"] = f"{pins['Q']}_clone{number}"
    instances[name] = (cell, pins)
    block = f"  wire {written(pins['Q'])};\n  {cell} {escaped(name)}  (\n" \
        + ",\n".join(f"    .{pin}({written(net)})" for pin, net in pins.items()) + "\n  );\n"
    end = text.rfind("endmodule")
    say(f"the record holds no clone with a neighbour bit, so {name} is added as a clone of {original}")
    return name, text[:end] + block + text[end:]


def bad_inverted(arguments):
    library = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist, library)
    if arguments.register not in instances:
        fail(f"register {arguments.register} is not in {arguments.netlist}")
    cell, pins = instances[arguments.register]
    term = "\\t3_bad_inverted"
    text = replace_pin(standard_layout(Path(arguments.netlist).read_text()), arguments.register, cell, "D", term)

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
    parser.add_argument("--title", default="t3 copies", help="the name that starts every line")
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
    command.add_argument("--register")
    command.add_argument("--source")
    command.add_argument("--source-pin", default="Q", help="pin of the source register whose net is taken")
    command.add_argument("--record", help="copies record whose first line of the action with a neighbour bit "
                         "is taken: a clone, or the register that took a merged register's loads")
    command.add_argument("--action", choices=["clone", "merge"], default="clone")
    command.add_argument("--record-out", help="copy of the record, with a clone line for a clone that is added "
                         "where the record has none")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_copy)

    command = commands.add_parser("record", help="pair the clones and merged registers of a copies record "
                                  "for a proof register by register")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--record", required=True, help="TSV of the copies stage")
    command.add_argument("--clone-nets", action="store_true", help="check that each clone drives its original's "
                         "net name with the clone's suffix")
    command.add_argument("--drop-unread", action="append", default=[], metavar="PREFIX",
                         help="drop the instances named PREFIX*, such as spare cells, and the cells with no "
                         "output, if nothing reads them")
    command.add_argument("--golden-out", required=True)
    command.add_argument("--candidate-out", required=True)
    command.add_argument("--summary", help="list of the clones and merged registers with their partners")
    command.set_defaults(run=fold_record)

    command = commands.add_parser("bad-inverted", help="write a copy with a register's data input inverted")
    command.add_argument("netlist")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=bad_inverted)

    arguments = parser.parse_args()
    grade_proof.TITLE = arguments.title
    arguments.run(arguments)


if __name__ == "__main__":
    main()
