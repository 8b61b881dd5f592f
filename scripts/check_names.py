#!/usr/bin/env python3
# Names that two macros both define

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

PATTERNS = {
    ".v": ("modules", re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")),
    ".lef": ("macros", re.compile(r"^\s*MACRO\s+(\S+)")),
    ".lib": ("libraries and cells", re.compile(r'^\s*(?:library|cell)\s*\(\s*"?([^"\s)]+)"?\s*\)')),
    ".spef": ("designs", re.compile(r'^\*DESIGN\s+"?([^"\s]+)"?')),
}


def kit_layouts():
    script = "source flow/settings.tcl\nputs [join $stream_gds \\n]\n"
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True)
    if result.returncode:
        print(f"names: FAIL the stream settings cannot be read: {result.stderr.strip()}")
        return []
    return result.stdout.split()


def layout_names(path):
    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.each_cell()]


def file_names(path):
    suffix = os.path.splitext(path)[1]
    if suffix in (".gds", ".oas"):
        return "cells", layout_names(path)
    if suffix not in PATTERNS:
        raise ValueError(f"no reader for {suffix or 'a file without a suffix'}")
    kind, pattern = PATTERNS[suffix]
    names = []
    with open(path, errors="replace") as text:
        for line in text:
            match = pattern.match(line)
            if match:
                # An escaped Verilog name is the same name without its backslash
                names.append(match.group(1).removeprefix("\\"))
                # A SPEF names its design once, in the header
                if suffix == ".spef":
                    break
    return kind, names


# Read every file of one macro, and note which file defines each name
def read_macro(label, paths, faults):
    defined = {}
    for path in paths:
        try:
            kind, names = file_names(path)
        except (OSError, RuntimeError, ValueError) as error:
            print(f"names: FAIL {label} {path} cannot be read: {error}")
            faults.append(path)
            continue
        if not names:
            print(f"names: FAIL {label} {path} defines no {kind}")
            faults.append(path)
            continue
        shown = " ".join(names[:3]) + (" ..." if len(names) > 3 else "")
        print(f"names: {label} {path}: {len(names)} {kind} ({shown})")
        for name in names:
            defined.setdefault(name, []).append(path)
    return defined


def main():
    parser = argparse.ArgumentParser(description="Fail on a module or cell name that both macros define, "
                                                 "kit cells and memories aside.")
    parser.add_argument("--derivative", nargs="+", required=True, help="netlists, abstracts, Liberty, SPEF and "
                                                                       "layouts of the new macro")
    parser.add_argument("--two-tap", nargs="+", required=True, help="the same views of the macro it sits beside")
    arguments = parser.parse_args()
    faults = []

    # Take the kit's names from the layouts that the stream merges
    kit = set()
    for path in kit_layouts():
        try:
            kit.update(layout_names(path))
        except RuntimeError as error:
            print(f"names: FAIL kit layout {path} cannot be read: {error}")
            faults.append(path)
    if not kit:
        print("names: FAIL no kit layout read")
        faults.append("kit")
    print(f"names: kit: {len(kit)} cell names in the stream's cell and memory layouts")

    derivative = read_macro("derivative", arguments.derivative, faults)
    two_tap = read_macro("two-tap", arguments.two_tap, faults)

    # Report every name that both define outside the kit
    shared = sorted(set(derivative) & set(two_tap))
    clashes = [name for name in shared if name not in kit]
    for name in clashes:
        print(f"names: clash {name}: derivative {' '.join(derivative[name])}; two-tap {' '.join(two_tap[name])}")
    print(f"names: {len(derivative)} names of the derivative, {len(two_tap)} of the two-tap macro, "
          f"{len(shared) - len(clashes)} kit names shared, {len(clashes)} clashes")

    if faults:
        print(f"names: FAIL {len(faults)} files unread or empty")
    if clashes:
        print(f"names: FAIL {len(clashes)} names defined by both macros")
    if faults or clashes:
        return 1
    print("names: PASS no name outside the kit is defined by both macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
