#!/usr/bin/env python3
"""Register enables over the workload window"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from simulation import memory_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FIRST_EDGE = 11560
END_EDGE = 15656
CLK_NS = 7.5
PIN_FJ = 21.5

STUBS = """\
(* blackbox *) module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE); endmodule
(* blackbox *) module RM_IHPSG13_1P_256x32_c2_bm_bist(
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
  A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
(* blackbox *) module RM_IHPSG13_2P_256x32_c2_bm_bist(
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
  A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [31:0] B_DIN, input B_DLY,
  output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN,
  B_BIST_REN, input [7:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
endmodule
"""

# The clock gate cell as a latch and an AND, for the simulator
GATE_MODEL = """\
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic open_q;
  always_latch if (!CLK) open_q = GATE | SCE;
  assign GCLK = CLK & open_q;
endmodule
"""


def say(text):
    print(f"enables: {text}", flush=True)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"enables: {command[0]} failed, see {log}")


def elaborate(source, work):
    """Flatten the RTL, find enables and write the netlist that the probe runs on."""
    design = json.loads((ROOT / "eco" / "metal" / "design.json").read_text())
    files = [str(source / "rtl" / Path(name).name) for name in design["files"]]
    (work / "stubs.sv").write_text(STUBS)
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_slang --top {design['top']} {work / 'stubs.sv'} {' '.join(files)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {work / 'flat.json'}",
        f"write_verilog -norename -noattr {work / 'flat.v'}",
    ]) + "\n")
    say(f"elaborating {source}")
    run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(script)], work / "elaborate.out")
    return design["top"], json.loads((work / "flat.json").read_text())["modules"][design["top"]]


def declared(path, cache={}):
    """Names declared in a source file."""
    if path not in cache:
        text = Path(path).read_text() if Path(path).is_file() else ""
        cache[path] = set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*[;,)]", text))
    return cache[path]


def bit_names(module):
    """Map each bit to its aliases and to the expression the netlist writes for it."""
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            position = offset + (width - 1 - index if upto else index)
            verilog = f"\\{name} " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name
            if width > 1:
                verilog += f"[{position}]"
            shown = f"{name}[{position}]" if width > 1 else name
            names[bit].append((net["hide_name"], shown, verilog))
    return names


def pick(aliases, source=None):
    """Prefer a visible name declared in the file of the driving process, then the deepest one."""
    words = declared(source) if source else set()

    def rank(alias):
        hidden, shown, _ = alias
        base = re.sub(r"\[\d+\]$", "", shown).split(".")[-1]
        return (hidden, base not in words, -shown.count("."), shown)

    return min(aliases, key=rank)


def clock_name(aliases):
    """Name a clock net by its shallowest alias, a port of the top where it has one."""
    return min(aliases, key=lambda alias: (alias[0], alias[1].count("."), alias[1]))[1]


def register_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def collect(module):
    """Group flip-flops by clock and load condition."""
    names = bit_names(module)
    groups = collections.OrderedDict()
    gates = []
    total = collections.Counter()
    flops = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "sg13g2_slgcp_1":
            connections = cell["connections"]
            gates.append((connections["CLK"][0], connections["GATE"][0], connections["GCLK"][0]))
            continue
        if not kind.startswith("$") or "dff" not in kind:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        width = len(connections["Q"])
        clock = clock_name(names[connections["CLK"][0]])
        source = cell["attributes"].get("src", "").split(":")[0]
        source = str(ROOT / source) if source else None
        total[clock] += width
        for bit in connections["Q"]:
            flops.append((bit, register_name(pick(names[bit], source)[1]), clock, "EN" in connections))
        if "EN" not in connections:
            continue
        enable = connections["EN"][0]
        enable_high = int(parameters["EN_POLARITY"], 2) == 1
        reset = None
        if kind in ("$sdffe",):
            reset = (connections["SRST"][0], int(parameters["SRST_POLARITY"], 2) == 1)
        key = (clock, enable, enable_high, reset)
        group = groups.setdefault(key, {"flops": 0, "registers": collections.Counter()})
        group["flops"] += width
        for bit in connections["Q"]:
            group["registers"][register_name(pick(names[bit], source)[1])] += 1
    return names, groups, gates, total, flops


def load_term(names, bit, high):
    expression = pick(names[bit])[2] if not isinstance(bit, str) else f"1'b{bit}"
    return expression if high else f"!{expression}"


def write_probe(work, top, names, groups, gates, flops):
    """Count, per group, the window edges at which the group loads."""
    terms = []
    labels = []
    for (clock, enable, enable_high, reset), group in groups.items():
        load = load_term(names, enable, enable_high)
        if reset is not None:
            load = f"({load}) || ({load_term(names, reset[0], reset[1])})"
        terms.append((clock, load))
        labels.append(("group", clock, group))
    for source_bit, gate_bit, clock_bit in gates:
        terms.append((clock_name(names[source_bit]), load_term(names, gate_bit, True)))
        labels.append(("gate", clock_name(names[source_bit]), clock_name(names[clock_bit])))
    lines = ["module lp_enable_probe(input wire clk, input wire reg_clk,"]
    lines.append(f"  input wire [{len(terms) - 1}:0] clk_load, input wire [{len(terms) - 1}:0] reg_load,")
    lines.append(f"  input wire [{len(flops) - 1}:0] state);")
    lines += [
        f"  int unsigned hits [{len(terms)}];",
        f"  int unsigned changes [{len(flops)}];",
        f"  logic [{len(flops) - 1}:0] last;",
        "  int edge_index = 0;",
        "  int reg_edges = 0;",
        "  // Sample before the edge, so that a change at edge k shows at edge k + 1",
        "  always @(posedge clk) begin",
        f"    if (edge_index >= {FIRST_EDGE} && edge_index < {END_EDGE})",
        f"      for (int n = 0; n < {len(terms)}; n++) if (clk_load[n]) hits[n]++;",
        f"    if (edge_index > {FIRST_EDGE} && edge_index <= {END_EDGE})",
        f"      for (int n = 0; n < {len(flops)}; n++) if (state[n] !== last[n]) changes[n]++;",
        "    last = state;",
        "    edge_index++;",
        "  end",
        "  always @(posedge reg_clk) begin",
        f"    if ($realtime >= {FIRST_EDGE * CLK_NS} && $realtime < {END_EDGE * CLK_NS}) begin",
        "      reg_edges++;",
        f"      for (int n = 0; n < {len(terms)}; n++) if (reg_load[n]) hits[n]++;",
        "    end",
        "  end",
        "  final begin",
        "    $display(\"PROBE reg_edges %0d\", reg_edges);",
        f"    for (int n = 0; n < {len(terms)}; n++) $display(\"PROBE %0d %0d\", n, hits[n]);",
        f"    for (int n = 0; n < {len(flops)}; n++) $display(\"CHANGE %0d %0d\", n, changes[n]);",
        "  end",
        "endmodule",
    ]
    clk_terms = [(load if clock != "reg_clk" else "1'b0") for clock, load in reversed(terms)]
    reg_terms = [(load if clock == "reg_clk" else "1'b0") for clock, load in reversed(terms)]
    lines.append(f"bind {top} lp_enable_probe lp_enable_probe(.clk(clk), .reg_clk(reg_clk),")
    lines.append("  .clk_load({" + ",\n    ".join(clk_terms) + "}),")
    lines.append("  .reg_load({" + ",\n    ".join(reg_terms) + "}),")
    lines.append("  .state({" + ",\n    ".join(pick(names[bit])[2] for bit, *_ in reversed(flops)) + "}));")
    (work / "probe.sv").write_text(GATE_MODEL + "\n".join(lines) + "\n")
    return labels


def simulate(source, work, test):
    bench = source / "tb" / "xpic_cru_tb.sv"
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-j", "4", "--Mdir", str(objects), "--top-module", "xpic_cru_tb", "-o", "bench"]
    command += [str(path) for path in memory_models()]
    command += [str(work / "flat.v"), str(bench), str(work / "probe.sv")]
    say("building the bench on the flattened netlist")
    run(command, work / "build.log")
    say(f"running +test={test}")
    log = work / f"run.{test}.log"
    run([str(objects / "bench"), "+verilator+seed+1", f"+test={test}", f"+period_ns={CLK_NS}"], log)
    text = log.read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        sys.exit(f"enables: the bench did not pass on the flattened netlist, see {log}")
    hits = {}
    changes = {}
    reg_edges = None
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["PROBE", "reg_edges"]:
            reg_edges = int(fields[2])
        elif len(fields) == 3 and fields[0] == "PROBE":
            hits[int(fields[1])] = int(fields[2])
        elif len(fields) == 3 and fields[0] == "CHANGE":
            changes[int(fields[1])] = int(fields[2])
    return hits, changes, reg_edges


def describe(registers):
    """Shorten a group's register list for the table."""
    parts = collections.OrderedDict()
    for name, count in registers.items():
        base = re.sub(r"\[\d+\]", "[*]", name)
        parts[base] = parts.get(base, 0) + count
    return ", ".join(f"{name} ({count})" for name, count in parts.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", default="build/metal/src")
    parser.add_argument("--out", default="build/lp_rtl/enables")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--min-flops", type=int, default=4)
    parser.add_argument("--held-mw", type=float, default=0.02)
    arguments = parser.parse_args()
    source = ROOT / arguments.src
    work = ROOT / arguments.out
    work.mkdir(parents=True, exist_ok=True)

    top, module = elaborate(source, work)
    names, groups, gates, total, flops = collect(module)
    say("flip-flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(total.items())))
    say(f"{sum(group['flops'] for group in groups.values())} flip-flops in {len(groups)} enable groups, "
        f"{len(gates)} clock gates")
    labels = write_probe(work, top, names, groups, gates, flops)
    hits, changes, reg_edges = simulate(source, work, arguments.test)
    if len(hits) != len(labels) or len(changes) != len(flops) or reg_edges is None:
        sys.exit("enables: the probe printed fewer counts than it has terms")

    window_edges = END_EDGE - FIRST_EDGE
    window_ns = window_edges * CLK_NS
    registers = collections.OrderedDict()
    opened = []
    for index, (kind, clock, group) in enumerate(labels):
        edges = reg_edges if clock == "reg_clk" else window_edges
        if kind == "gate":
            opened.append((hits[index], edges, group))
            continue
        for name, bits in group["registers"].items():
            pattern = re.sub(r"\[\d+\]", "[*]", name)
            row = registers.setdefault(pattern, {"register": pattern, "clock": clock, "flops": 0,
                                                 "edges": edges, "load_bits": 0, "instances": set()})
            row["flops"] += bits
            row["load_bits"] += bits * hits[index]
            row["instances"].add(name.rsplit(".", 1)[0] if "." in name else "")

    rows = []
    for row in registers.values():
        idle_bits = row["flops"] * row["edges"] - row["load_bits"]
        gates = len(row["instances"])
        row["instances"] = gates
        row["load_share"] = row["load_bits"] / (row["flops"] * row["edges"])
        row["saving_mw"] = PIN_FJ * (idle_bits - gates * row["edges"]) / window_ns * 1e-3
        rows.append(row)
    rows.sort(key=lambda row: -row["saving_mw"])
    (work / "enables.json").write_text(json.dumps(rows, indent=1) + "\n")

    print(f"\nwindow: edges {FIRST_EDGE} to {END_EDGE} ({window_edges} clk, {reg_edges} reg_clk edges), "
          f"{PIN_FJ} fJ a clock pin")
    print(f"{'flops':>6} {'gates':>5} {'loads':>6} {'net mW':>7}  {'clock':<8} register")
    for row in rows:
        if row["flops"] >= arguments.min_flops:
            print(f"{row['flops']:>6} {row['instances']:>5} {row['load_share']:>6.1%} {row['saving_mw']:>7.3f}  "
                  f"{row['clock']:<8} {row['register']}")
    held = collections.OrderedDict()
    for index, (bit, name, clock, enabled) in enumerate(flops):
        pattern = re.sub(r"\[\d+\]", "[*]", name)
        row = held.setdefault(pattern, {"register": pattern, "clock": clock, "flops": 0, "changes": 0,
                                        "enable": enabled})
        row["flops"] += 1
        row["changes"] += changes[index]
    free = [row for row in held.values() if row["clock"] in ("clk", "reg_clk")]
    for row in free:
        edges = reg_edges if row["clock"] == "reg_clk" else window_edges
        row["held_mw"] = PIN_FJ * (row["flops"] * edges - row["changes"]) / window_ns * 1e-3
    free.sort(key=lambda row: -row["held_mw"])
    (work / "held.json").write_text(json.dumps(free, indent=1) + "\n")
    print(f"\nungated flip-flops whose data held, {sum(row['held_mw'] for row in free):.2f} mW of clock pins in all")
    print(f"{'flops':>6} {'toggles':>8} {'held mW':>8}  {'enable':<6} {'clock':<8} register")
    for row in free:
        if row["held_mw"] >= arguments.held_mw:
            print(f"{row['flops']:>6} {row['changes']:>8} {row['held_mw']:>8.3f}  {'yes' if row['enable'] else 'no':<6} "
                  f"{row['clock']:<8} {row['register']}")

    print("\nclock gates and their open edges in the window")
    for loads, edges, gated in sorted(opened, key=lambda item: item[2]):
        print(f"{loads:>6} of {edges:>5}  {gated}")


if __name__ == "__main__":
    main()
