#!/usr/bin/env python3
"""Net activity of a gate netlist over the workload window"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

import simulation
from simulation import ROOT, CheckError, memory_models, need_file

TAG = "window activity"
HARNESS = Path(__file__).resolve().with_name("window_activity.cpp")
CLOCK_GATE_MODEL = """module {name} (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def say(text):
    simulation.say(TAG, text)


def stop(text):
    simulation.finish(TAG, False, text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module as write_verilog gives it."""

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", " ", need_file(path, "netlist").read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, a flat netlist holds one")
        self.name = bare(modules[0])
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.connections = defaultdict(list)
        self.unconnected = 0
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, words):
        if not words or words[0] in ("module", "endmodule"):
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            words = words[1:]
            low = high = None
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                words = words[5:]
            for name in [word for word in words if word != ","]:
                name = bare(name)
                self.ranges[name] = (high, low)
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            return
        cell, instance = keyword, bare(words[1])
        if words[2] != "(":
            raise CheckError(f"cannot read instance {instance} of {cell}")
        self.instances[instance] = cell
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth, end = 0, index + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            self.connect(instance, pin, words[index + 3:end])
            index = end + 1
            if index < len(words) and words[index] == ",":
                index += 1

    def bits(self, expression):
        """Net bit names of an expression, most significant first, None for a constant."""
        if not expression:
            return []
        if expression[0] == "{":
            bits = []
            parts, depth, current = [], 0, []
            for word in expression[1:-1]:
                if word == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                if word in ("{", "["):
                    depth += 1
                elif word in ("}", "]"):
                    depth -= 1
                current.append(word)
            parts.append(current)
            for part in parts:
                bits += self.bits(part)
            return bits
        if "'" in expression[0]:
            width = int(expression[0].split("'")[0])
            return [None] * width
        name = bare(expression[0])
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 6 and expression[1] == "[" and expression[3] == ":":
            high, low = int(expression[2]), int(expression[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if len(expression) != 1:
            raise CheckError(f"cannot read the connection {' '.join(expression)}")
        high, low = self.ranges.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def connect(self, instance, pin, expression):
        bits = self.bits(expression)
        if not bits:
            self.unconnected += 1
            return
        if len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
        for name, net in zip(names, bits):
            if net is not None:
                self.connections[net].append(f"{instance}.{name}")

    def nets(self):
        """Every declared net bit, the Verilog that names it, and its declaration."""
        for name, (high, low) in self.ranges.items():
            reference = f"\\{name} " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
            if high is None:
                yield name, reference, name
            else:
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    yield f"{name}[{bit}]", f"{reference}[{bit}]", name


def tcl_quote(text):
    return re.sub(r'([\[\]$\\"{}])', r"\\\1", text)


def cell_models(liberty, cells, work):
    """Verilog of each cell from Liberty, with the clock gates written here."""
    models = work / "cells.v"
    log = work / "cells.log"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys could not read {liberty}: {result.stderr.strip()[-400:]}")
    text = models.read_text()
    known = set(re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M))
    gates = sorted(cell for cell in cells if re.fullmatch(r"sg13g2_s?lgcp_\d+", cell))
    # The clock gates' Liberty has a state table, which read_liberty leaves out.
    for cell in gates:
        if cell in known:
            raise CheckError(f"clock gate {cell} already has a model from Liberty")
        text += CLOCK_GATE_MODEL.format(name=cell)
        known.add(cell)
    models.write_text("`timescale 1ns/1ps\n" + text)
    return models, known


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate netlist written from a stage database")
    parser.add_argument("--work", required=True, help="folder for the build and the counts")
    parser.add_argument("--output", required=True, help="activity of every pin, as Tcl array settings")
    parser.add_argument("--bench", default="build/metal/src/tb/xpic_cru_tb.sv")
    parser.add_argument("--bench-top", default="xpic_cru_tb")
    parser.add_argument("--scope", default="dut", help="instance of the design in the bench")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period", type=float, default=7.5, help="clk period in ns")
    parser.add_argument("--begin", type=float, default=86700.0, help="window start in ns")
    parser.add_argument("--end", type=float, default=117420.0, help="window end in ns")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the run")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except CheckError as error:
        stop(str(error))


def run(arguments):
    started = time.monotonic()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = need_file(ROOT / arguments.bench, "testbench")
    if arguments.end <= arguments.begin:
        raise CheckError(f"window {arguments.begin} to {arguments.end} ns is empty")

    # Read the netlist
    say(f"reading {arguments.netlist}")
    netlist = Netlist(Path(arguments.netlist))
    if netlist.name != "xpic_cru":
        raise CheckError(f"the netlist's module is {netlist.name}, the bench drives xpic_cru")
    nets = list(netlist.nets())
    say(f"{len(netlist.instances)} instances, {len(nets)} net bits, "
        f"{sum(len(pins) for pins in netlist.connections.values())} connected pins")

    # Gather the cell and memory models
    cells = set(netlist.instances.values())
    models, known = cell_models(arguments.liberty, cells, work)
    memories = memory_models()
    known |= {path.stem for path in memories}
    missing = sorted(cells - known)
    if missing:
        raise CheckError(f"no model for cells {', '.join(missing[:8])}")

    # Add the probe, 64 nets a word, to a copy of the netlist
    words = (len(nets) + 63) // 64
    lines = [f" logic [63:0] activity_probe [{words}] /*verilator public_flat_rd*/;"]
    for word in range(words):
        chunk = [reference for _, reference, _ in nets[word * 64:(word + 1) * 64]]
        chunk += ["1'b0"] * (64 - len(chunk))
        lines.append(f" assign activity_probe[{word}] = {{{', '.join(reversed(chunk))}}};")
    source = Path(arguments.netlist).read_text()
    cut = source.rfind("endmodule")
    probed = work / "netlist.v"
    probed.write_text("`timescale 1ns/1ps\n" + source[:cut] + "\n".join(lines) + "\nendmodule\n")
    if not re.search(rf"^\s*xpic_cru\s+{re.escape(arguments.scope)}\s*\(", bench.read_text(), flags=re.M):
        raise CheckError(f"{arguments.bench} has no instance {arguments.scope} of xpic_cru")
    scope = "__DOT__".join([arguments.bench_top] + arguments.scope.split("."))
    (work / "window_probe.h").write_text(
        f"#define PROBE_BITS {len(nets)}\n#define PROBE_WORDS {words}\n"
        f"#define PROBE_WORD(root, word) ((root)->{scope}__DOT__activity_probe[word])\n")

    # Build the bench with the probed netlist
    objects = work / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(arguments.threads), "--timing",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", arguments.bench_top, "--prefix", "Vbench", "-o", "bench",
               "--Mdir", str(objects), "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-CFLAGS", f"-I{work}", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               str(HARNESS), str(models), *[str(path) for path in memories], str(probed), str(bench)]
    # Reuse a build whose inputs are unchanged, so that another window or test costs only the run
    digest = hashlib.sha256(shlex.join(command).encode())
    for path in [HARNESS, models, *memories, probed, bench, work / "window_probe.h"]:
        digest.update(Path(path).read_bytes())
    stamp = work / "build.stamp"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and (objects / "bench").is_file():
        say(f"the bench in {objects} is up to date")
    else:
        stamp.unlink(missing_ok=True)
        say(f"building the bench, {arguments.threads} jobs")
        build_log = work / "build.log"
        step = time.monotonic()
        with open(build_log, "w") as log:
            log.write("# " + shlex.join(command) + "\n")
            log.flush()
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            tail = build_log.read_text().splitlines()[-15:]
            print("\n".join(tail), flush=True)
            raise CheckError(f"the bench did not build, see {build_log}")
        stamp.write_text(digest.hexdigest())
        say(f"built in {time.monotonic() - step:.0f} s")

    # Run the workload and count toggles in the window
    counts = work / "counts.txt"
    counts.unlink(missing_ok=True)
    run_command = [str(objects / "bench"), f"+test={arguments.test}", f"+period_ns={arguments.period:g}",
                   f"+window_begin_ps={round(arguments.begin * 1000)}",
                   f"+window_end_ps={round(arguments.end * 1000)}", f"+window_counts={counts}"]
    run_log = work / "run.log"
    say(f"running {arguments.test}, window {arguments.begin:g} to {arguments.end:g} ns")
    step = time.monotonic()
    lines = []
    with open(run_log, "w") as log:
        log.write("# " + shlex.join(run_command) + "\n")
        process = subprocess.Popen(run_command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        try:
            lines = simulation.stream_output(process, log, r"^(progress|window|BENCH|MISMATCH|FIGURE|%Error|run )")
            code = process.wait()
        finally:
            timer.cancel()
    if time.monotonic() - step >= arguments.timeout:
        raise CheckError(f"the run was stopped after {arguments.timeout} s, see {run_log}")
    say(f"run ended with exit code {code} after {time.monotonic() - step:.0f} s")
    failures = [line for line in lines if re.search(r"BENCH FAIL|BENCH ERROR|%Error|MISMATCH", line)]
    if failures:
        raise CheckError(f"the bench failed: {failures[0]}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        raise CheckError(f"the bench printed no BENCH PASS, see {run_log}")
    if any(line.startswith("window: the run stopped") for line in lines):
        raise CheckError(f"the run never reached the window's end at {arguments.end:g} ns")
    if code != 0 or not counts.is_file():
        raise CheckError(f"the run exited with {code} and no counts, see {run_log}")

    # Turn the counts into densities and duties
    with open(counts) as handle:
        _, begin_ps, end_ps = handle.readline().split()
        length_ps = int(end_ps) - int(begin_ps)
        rows = [line.split() for line in handle]
    if len(rows) != len(nets):
        raise CheckError(f"{counts} holds {len(rows)} bits, the probe {len(nets)}")
    activity = {}
    for (name, _, _), (index, toggles, high) in zip(nets, rows):
        activity[name] = (int(toggles) * 1e12 / length_ps, int(high) / length_ps)
    period_ps = arguments.period * 1000
    clock = activity.get("clk")
    if clock is None or abs(clock[0] - 2e12 / period_ps) > 0.01 * 2e12 / period_ps:
        raise CheckError(f"clk toggles at {clock and clock[0]:.4g} a second, not at the period of {arguments.period} ns")

    # Write every pin's activity, and check how many pins it covers
    pins = 0
    annotated = 0
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as handle:
        handle.write(f"# Pin activity of {arguments.netlist}, run {arguments.test}, "
                     f"{arguments.begin:g} to {arguments.end:g} ns: toggles a second and time high\n")
        handle.write(f"dict set window_span begin {arguments.begin:g}\ndict set window_span end {arguments.end:g}\n")
        for net, connected in netlist.connections.items():
            pins += len(connected)
            if net not in activity:
                continue
            density, duty = activity[net]
            for pin in connected:
                annotated += 1
                handle.write(f'set "window_activity({tcl_quote(pin)})" {{{density:.6g} {duty:.6g}}}\n')
        for name, _, declared in nets:
            if netlist.ports.get(declared) == "input":
                density, duty = activity[name]
                handle.write(f'set "window_activity({tcl_quote(name)})" {{{density:.6g} {duty:.6g}}}\n')
        for instance, cell in netlist.instances.items():
            handle.write(f'dict set window_cells "{tcl_quote(instance)}" {cell}\n')
    share = 100.0 * annotated / pins if pins else 0.0
    say(f"{annotated} of {pins} pins annotated ({share:.2f}%), written to {output}")
    if share < arguments.min_annotated:
        raise CheckError(f"the activity covers {share:.2f}% of the pins, under {arguments.min_annotated:g}%")
    say(f"PASS in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
