#!/usr/bin/env python3
"""Register fanout check on the latency-fixed paths"""

import argparse
import os
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

from simulation import guard

TAG = "check-fanout"

# Most loads that a register on a latency-fixed path may drive, from the specification
LOAD_LIMIT = 20

# Registers on the latency-fixed paths: the stream capture, the alignment
# buffer, the canceller, the carrier loop and the phase estimator
PATH_REGISTERS = ["m_vld_pin*", "m_i0*", "m_q0*", "x_vld_pin*", "x_frm0*", "x_i0*", "x_q0*",
                  "u_align.*", "u_canc.*", "u_carrier.*", "u_est.*"]

# Registers that a build adds to the list, by the design name of its DEF
# The three-tap derivative's step-size copies in the register file drive 30
# loads without their copies, so they are held to the limit there.
BUILD_REGISTERS = {"xpic_cru_t3": ["u_regs.applied_mu*"]}

# The clones that the specification names, which must each be found
CLONES = ["u_carrier.table_cos_c*", "u_carrier.table_sin_c*", "u_carrier.ec_i15_c*", "u_carrier.ec_q15_c*"]

FLOP = re.compile(r"sg13g2_s?dfrbp")
# Single-input repeaters whose loads count as the register's own. Synthesis
# moves inversions freely, so an inverter is followed like a buffer; the older
# reading, which stops at an inverter, is kept as a second column.
REPEATER = re.compile(r"sg13g2_(buf|dlygate|inv)_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)_")


def kit_lefs():
    flow = Path(os.environ["FLOW_HOME"])
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [flow / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef",
            kit / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef", kit / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
            kit / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]


def pin_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        if not path.is_file():
            raise FileNotFoundError(f"LEF {path} is missing")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = path.read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise ValueError(f"{path} names no design")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[unescape(match.group(1))] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = unescape(statement[1:].split()[0])
        # Connections come before the first option, and routed points after it
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return design.group(1), components, nets


def main():
    parser = argparse.ArgumentParser(
        description="Count the loads of every register on the latency-fixed paths of a placed DEF, "
                    "through buffers, delay cells and inverters, and hold them to the limit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--report", help="write the table of every such register here")
    args = parser.parse_args()

    def_path = Path(args.def_file)
    print(f"{TAG}: reading {def_path}", flush=True)
    if not def_path.is_file():
        print(f"{TAG}: FAIL {def_path} is missing (make layout writes it)", flush=True)
        sys.exit(1)
    directions = pin_directions(kit_lefs())
    design, components, nets = read_def(def_path)
    print(f"{TAG}: {len(components)} instances, {len(nets)} nets", flush=True)
    patterns = PATH_REGISTERS + BUILD_REGISTERS.get(design, [])
    if design in BUILD_REGISTERS:
        print(f"{TAG}: {design} adds {', '.join(BUILD_REGISTERS[design])} to the registers", flush=True)

    # Index each instance's pins to its nets
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def sinks(net, repeater=REPEATER):
        """Load pins on a net, following repeaters to the logic behind them."""
        loads = []
        direct = 0
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                loads.append(("port", pin))
                direct += 1
                continue
            master = components.get(inst)
            if master is None:
                raise ValueError(f"net {net} names unknown instance {inst}")
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise ValueError(f"no direction for {master}/{pin}")
            if direction != "INPUT":
                continue
            direct += 1
            if pin == "SCD" and FLOP.match(master):
                continue
            if repeater.match(master):
                out = [pin_name for pin_name, kind in directions[master].items() if kind == "OUTPUT"]
                behind = net_of.get((inst, out[0])) if out else None
                if behind:
                    loads.extend(sinks(behind, repeater)[0])
            else:
                loads.append((inst, pin))
        return loads, direct

    # Count the loads of each register on the paths
    rows = []
    for inst, master in components.items():
        if not FLOP.match(master) or not any(fnmatchcase(inst, pattern) for pattern in patterns):
            continue
        net = net_of.get((inst, "Q"))
        if net is None:
            rows.append((inst, 0, 0, 0, "Q open"))
            continue
        loads, direct = sinks(net)
        buffered = sinks(net, BUFFER)[0]
        rows.append((inst, len(loads), len(buffered), direct, net))
    if not rows:
        print(f"{TAG}: FAIL no register of the latency-fixed paths found in {def_path}", flush=True)
        sys.exit(1)
    rows.sort(key=lambda row: (-row[1], row[0]))

    failures = [row for row in rows if row[1] > LOAD_LIMIT]
    missing = [pattern for pattern in CLONES if not any(fnmatchcase(row[0], pattern) for row in rows)]
    lines = [f"Register loads on the latency-fixed paths of {def_path}",
             f"Loads count input pins and ports behind buffers, delay cells and inverters, but no scan data input; "
             f"buffered counts only behind buffers and delay cells (the older reading); "
             f"direct counts every pin on the Q net. Limit {LOAD_LIMIT} on loads.",
             "", f"{'Loads':>5} {'Buffered':>8} {'Direct':>6}  Register"]
    lines += [f"{loads:>5} {buffered:>8} {direct:>6}  {inst}" for inst, loads, buffered, direct, _ in rows]
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"{TAG}: table of {len(rows)} registers in {args.report}", flush=True)

    # Show the heaviest registers and the named clones
    print(f"{TAG}: {len(rows)} registers, heaviest first", flush=True)
    for line in lines[4:20]:
        print(f"  {line}")
    for pattern in CLONES:
        group = [row for row in rows if fnmatchcase(row[0], pattern)]
        if group:
            print(f"  clones {pattern}: {len(group)} flip-flops, at most {max(row[1] for row in group)} loads")
    print(f"{TAG}: {sum(row[2] > LOAD_LIMIT for row in rows)} registers exceed {LOAD_LIMIT} in the buffered reading, "
          f"{sum(row[1] > LOAD_LIMIT for row in rows)} through inverters too", flush=True)
    reasons = [f"{inst} drives {loads} loads" for inst, loads, _, _, _ in failures[:10]]
    if len(failures) > 10:
        reasons.append(f"{len(failures) - 10} more over the limit")
    reasons += [f"no register matches {pattern}" for pattern in missing]
    if reasons:
        print(f"{TAG}: FAIL {len(failures)} of {len(rows)} registers drive more than {LOAD_LIMIT} loads; "
              + "; ".join(reasons), flush=True)
        sys.exit(1)
    print(f"{TAG}: PASS {len(rows)} registers, the most loaded drives {rows[0][1]} ({rows[0][0]})", flush=True)


if __name__ == "__main__":
    guard(TAG, main)
