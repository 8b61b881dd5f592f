#!/usr/bin/env python3
"""Scan input proof for the functional multicycle path"""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

from simulation import guard

TAG = "check-scan-inputs"

# The clk chains, whose scan inputs the functional multicycle path names
DEFAULT_PORTS = [f"scan_in[{index}]" for index in range(7)]
ENABLE_PORT = "scan_en"


def read_liberty(paths):
    """Pin directions, output functions and scan flop next-state functions of every cell."""
    cells = {}
    for path in paths:
        if not path.is_file():
            raise FileNotFoundError(f"Liberty {path} is missing")
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        in_ff = False
        for line in path.read_text().splitlines():
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if opened:
                kind, name = opened.groups()
                if kind == "cell" and cell is None:
                    cell = name
                    cell_depth = depth + 1
                    cells[cell] = {"pins": {}, "functions": {}, "next_state": None}
                elif kind in ("pin", "bus") and cell and depth == cell_depth and pin is None:
                    pin = name
                    pin_depth = depth + 1
                elif kind in ("ff", "latch") and cell and depth == cell_depth:
                    in_ff = True
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute and cell:
                key, value = attribute.groups()
                if key == "direction" and pin and depth == pin_depth:
                    cells[cell]["pins"][pin] = value.strip()
                elif key == "function" and pin and depth == pin_depth:
                    cells[cell]["functions"][pin] = value.strip()
                elif key == "next_state" and in_ff:
                    cells[cell]["next_state"] = value.strip()
            depth += text.count("{") - text.count("}")
            if pin and depth < pin_depth:
                pin = None
            if in_ff and depth <= cell_depth:
                in_ff = False
            if cell and depth < cell_depth:
                cell = None
    return cells


def evaluate(expression, values):
    """Value of a Liberty boolean expression for the given pin values."""
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("'", "")
    return bool(eval(python, {"__builtins__": {}}, values))


def scan_enable_selects_data(cell, entry):
    """True when the flop's next state is its D pin, whatever SCD is, while SCE is 0."""
    state = entry["next_state"]
    if not state or not {"D", "SCD", "SCE"} <= set(entry["pins"]):
        return False
    for data, scan in itertools.product((False, True), repeat=2):
        if evaluate(state, {"D": data, "SCD": scan, "SCE": False}) != data:
            return False
    return True


def read_netlist(path):
    """Ports with their directions, and every instance with its cell and pin nets."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    ports = {}
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            direction, _, high, low, names = bus.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
        elif words[0] == "assign":
            target, source = (net_name(side) for side in statement[len("assign"):].split("="))
            aliases.append((target, source))
        elif words[0] not in ("module", "endmodule", "wire", "supply0", "supply1") and "(" in statement:
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                raise ValueError(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, body = head.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^)]*?)\s*\)", body):
                if net.startswith("{"):
                    pins[pin] = [net_name(bit) for bit in net.strip("{}").split(",")]
                elif net.strip():
                    pins[pin] = net_name(net)
            instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances, aliases


def net_name(text):
    return text.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(
        description="Prove from a netlist that each functional scan input reaches only scan data pins "
                    "of flip-flops whose scan enable is the scan enable port, so that the input is "
                    "never selected while that port is held low.")
    parser.add_argument("netlist", help="gate-level Verilog netlist, flat")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of every cell in the netlist")
    parser.add_argument("--ports", nargs="+", default=DEFAULT_PORTS, help="scan inputs to prove")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    print(f"{TAG}: reading {netlist}", flush=True)
    if not netlist.is_file():
        print(f"{TAG}: FAIL {netlist} is missing", flush=True)
        sys.exit(1)
    cells = read_liberty([Path(path) for path in args.liberty])
    ports, instances, aliases = read_netlist(netlist)
    print(f"{TAG}: {len(instances)} instances, {len(ports)} port bits, {len(cells)} cells in Liberty", flush=True)

    # Index the loads and the driver of every net
    loads = defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        entry = cells.get(cell)
        if entry is None:
            raise ValueError(f"instance {name} is a {cell}, which no Liberty file holds")
        for pin, nets in pins.items():
            direction = entry["pins"].get(pin)
            if direction is None:
                raise ValueError(f"{cell} has no pin {pin} in Liberty")
            for net in nets if isinstance(nets, list) else [nets]:
                if direction == "input":
                    loads[net].append((name, pin))
                else:
                    driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for target, source in aliases:
        loads[source].append(("assign", target))
        driver[target] = ("assign", source)

    def repeater(cell):
        """'buffer' or 'inverter' for a one-input cell that passes its input on, else None."""
        entry = cells[cell]
        inputs = [pin for pin, kind in entry["pins"].items() if kind == "input"]
        outputs = [pin for pin, kind in entry["pins"].items() if kind == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = entry["functions"].get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None

    def passive(cell):
        """True of a cell with no output, such as an antenna diode."""
        return "output" not in cells[cell]["pins"].values()

    def output_net(name):
        cell, pins = instances[name]
        outputs = [pin for pin, kind in cells[cell]["pins"].items() if kind == "output"]
        return pins.get(outputs[0]) if outputs else None

    faults = []
    enable_checked = {}

    def trace_enable(flop):
        """Follow a flop's SCE back through buffers and pairs of inverters to the enable port."""
        cell, pins = instances[flop]
        net = pins.get("SCE")
        inverted = False
        steps = inverters = 0
        while True:
            if net is None:
                return f"{flop}/SCE is not connected"
            kind, name = driver.get(net, (None, None))
            if kind is None:
                return f"{flop}/SCE: net {net} has no driver"
            if kind == "port":
                if name != ENABLE_PORT:
                    return f"{flop}/SCE comes from port {name}"
                if inverted:
                    return f"{flop}/SCE is the inverse of {ENABLE_PORT}"
                return steps, inverters
            if kind == "assign":
                net = name
                continue
            role = repeater(instances[kind][0])
            if role is None:
                return f"{flop}/SCE comes from {kind} ({instances[kind][0]}), which is logic"
            inverted ^= role == "inverter"
            inverters += role == "inverter"
            steps += 1
            net = next(iter(pin_net for pin, pin_net in instances[kind][1].items()
                            if cells[instances[kind][0]]["pins"].get(pin) == "input"))

    # Follow each scan input forward through buffers and inverters
    for port in args.ports:
        if ports.get(port) != "input":
            faults.append(f"{port} is no input of the netlist")
            print(f"{TAG}: {port} is not an input port", flush=True)
            continue
        waiting = [port]
        seen = set()
        flops = []
        repeaters = 0
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if name == "port":
                    faults.append(f"{port} reaches output port {pin}")
                    continue
                if name == "assign":
                    waiting.append(pin)
                    continue
                cell = instances[name][0]
                if passive(cell):
                    continue
                if repeater(cell):
                    repeaters += 1
                    behind = output_net(name)
                    if behind:
                        waiting.append(behind)
                elif pin == "SCD" and cells[cell]["next_state"]:
                    if not scan_enable_selects_data(cell, cells[cell]):
                        faults.append(f"{port} reaches {name} ({cell}), whose next state does not follow D "
                                      f"while SCE is 0")
                        continue
                    flops.append(name)
                else:
                    faults.append(f"{port} reaches {name}/{pin} ({cell}), a functional pin")
        if not flops:
            faults.append(f"{port} reaches no scan data pin")
        for flop in flops:
            if flop not in enable_checked:
                enable_checked[flop] = trace_enable(flop)
            result = enable_checked[flop]
            if isinstance(result, str):
                faults.append(result)
                print(f"{TAG}: {port} reaches {flop}/SCD, but {result}", flush=True)
            else:
                print(f"{TAG}: {port} reaches {flop}/SCD through {repeaters} repeaters; its SCE is "
                      f"{ENABLE_PORT} through {result[0]} repeaters, {result[1]} of them inverters", flush=True)

    if faults:
        for fault in faults[:20]:
            print(f"{TAG}:   {fault}", flush=True)
        print(f"{TAG}: FAIL {len(faults)} faults in {netlist}", flush=True)
        sys.exit(1)
    print(f"{TAG}: PASS {len(args.ports)} scan inputs reach only scan data pins that {ENABLE_PORT} "
          f"low deselects, in {netlist}", flush=True)


if __name__ == "__main__":
    guard(TAG, main)
