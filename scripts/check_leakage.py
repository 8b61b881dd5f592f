#!/usr/bin/env python3
"""Three-symbol leakage check"""

import argparse
import json
import math
import os
import re
import shlex
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

TAG = "t3-leakage"

# The three-symbol part of bubbles: traffic starts at this edge after the
# main reset, and the figures take its last valid outputs
PART_START = 12800
TAIL = 3000
SETTLE = 1000
PART_SUMMARY = "leakage over three symbols"

# Outputs are 12-bit with 1.0 at 1024. The slicer grid puts the 4-QAM points
# at +-512, so a symbol has a power of 2 * 512^2.
POINT = 512
SYMBOL_POWER = 2 * POINT ** 2

# Record the outputs that the bench compares, one line per clk line. The
# bench advances its line at the falling edge and may call $finish in the
# same step, so the last line is written from the final block.
RECORDER = """\
module leakage_recorder;
  xpic_cru_tb bench ();

  int file;
  int written = 0;
  string path;

  initial begin
    if (!$value$plusargs("outputs=%s", path))
      $fatal(1, "leakage_recorder: no +outputs= file given");
    file = $fopen(path, "w");
  end

  function automatic void record();
    if (bench.clk_index == written + 1) begin
      $fwrite(file, "%0d %b %h %h\\n", written, bench.out_valid, bench.out_i, bench.out_q);
      written++;
    end
  endfunction

  always @(bench.clk_index) record();

  final begin
    record();
    $fclose(file);
  end
endmodule
"""

OUTPUT_LINE = re.compile(r"(\d+) ([01xzXZ]) ([0-9a-fA-FxzXZ]{3}) ([0-9a-fA-FxzXZ]{3})$")


def signed(value):
    return value - 4096 if value & 2048 else value


def rtl_taps(design):
    top_file = f"{design['top']}.sv"
    tops = [ROOT / name for name in design["files"] if Path(name).name == top_file]
    if not tops:
        raise CheckError(f"no top-level source {top_file} among the design files")
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", simulation.need_file(tops[0], "top source").read_text())
    if not match:
        raise CheckError(f"no TAPS parameter in {tops[0]}")
    return int(match.group(1))


def read_vectors(folder):
    """Return the clk lines' outputs of a run as (valid, i, q), with its header."""
    path = simulation.need_file(folder / "clk.hex", "vectors")
    header = []
    outputs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("//"):
            header.append(line)
            continue
        fields = line.split("_")
        if len(fields) != 19:
            raise CheckError(f"unparsed line {number} of {path}")
        outputs.append((int(fields[13], 16), int(fields[15], 16), int(fields[16], 16)))
    return header, outputs


def read_outputs(path, count):
    """Return the recorded outputs as (valid, i, q), with None for an unknown value."""
    path = simulation.need_file(path, "recorded outputs")
    outputs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = OUTPUT_LINE.match(line)
        if not match:
            raise CheckError(f"unparsed line {number} of {path}: {line!r}")
        if int(match.group(1)) != len(outputs):
            raise CheckError(f"line {number} of {path} records clk line {match.group(1)}, not {len(outputs)}")
        values = []
        for text in match.group(2, 3, 4):
            values.append(None if re.search("[xzXZ]", text) else int(text, 16))
        outputs.append(tuple(values))
    if len(outputs) != count:
        raise CheckError(f"{path} records {len(outputs)} clk lines, the vectors hold {count}")
    return outputs


def figures(outputs):
    """Decision error of the part's last valid outputs, or a CheckError if it can't be had."""
    unknown = [edge for edge in range(PART_START, len(outputs)) if outputs[edge][0] is None]
    if unknown:
        raise CheckError(f"out_valid unknown at {len(unknown)} edges from edge {unknown[0]}")
    edges = [edge for edge in range(PART_START, len(outputs)) if outputs[edge][0]][-TAIL:]
    if len(edges) < TAIL:
        raise CheckError(f"{len(edges)} valid outputs from edge {PART_START}, {TAIL} needed")
    if edges[0] <= PART_START + SETTLE:
        raise CheckError(f"the last {TAIL} outputs start at edge {edges[0]}, before the taps settle")
    errors = []
    for edge in edges:
        _, out_i, out_q = outputs[edge]
        if out_i is None or out_q is None:
            raise CheckError(f"unknown output at edge {edge}")
        for value in (signed(out_i), signed(out_q)):
            errors.append(value - (POINT if value >= 0 else -POINT))
    total = sum(error * error for error in errors)
    return {
        "power": 10 * math.log10(total / len(edges) / SYMBOL_POWER),
        "rms": math.sqrt(total / len(errors)),
        "worst": max(abs(error) for error in errors),
        "first": edges[0],
        "last": edges[-1],
    }


def run_side(label, design_path, vectors, template, work, timeout, faults):
    """Simulate one design on one run's vectors, add its faults, and return its figures and the vectors'."""
    design = json.loads(simulation.need_file(design_path, "design description").read_text())
    _, files = simulation.design_sources(design_path)
    taps = rtl_taps(design)
    bench = simulation.design_bench(design_path, "xpic_cru_tb.sv")
    say(TAG, f"{label}: {design['top']} from {design_path}, {taps} taps, on {vectors.relative_to(ROOT)}")

    # Check that the vectors hold the three-symbol part
    header, expected = read_vectors(vectors)
    if not any(PART_SUMMARY in line for line in header):
        raise CheckError(f"{vectors} holds no part with {PART_SUMMARY}")

    # Name the run relative to the folder that the bench prefixes
    prefix = design["bench"]["data"][0]
    if f'"{prefix}/"' not in bench.read_text():
        raise CheckError(f"the bench {bench} does not read its runs from {prefix}")
    test = os.path.relpath(vectors, ROOT / prefix)

    # Write the recorder and the file list, and run the bench
    work.mkdir(parents=True, exist_ok=True)
    recorder = work / "leakage_recorder.sv"
    recorder.write_text(RECORDER)
    primitives, cells = simulation.cell_models()
    file_list = simulation.write_file_list(
        work / "files.f", files + simulation.memory_models() + [primitives, bench, recorder],
        defines=["FUNCTIONAL"], libraries=[cells])
    recorded = work / "outputs.txt"
    if recorded.exists():
        recorded.unlink()
    plusargs = shlex.join([f"+test={test}", f"+outputs={recorded}"])
    code, lines = simulation.run_simulation(template.replace("{plusargs}", plusargs), file_list, "leakage_recorder",
                                            work / "simulation.log", TAG, timeout,
                                            progress=r"^(run |MISMATCH|BENCH|FIGURE cycles)")
    if code != 0:
        faults.append(f"{label}: simulator exit code {code}")
    if "BENCH PASS" not in lines:
        verdict = [line for line in lines if line.startswith("BENCH ERROR")]
        faults.append(f"{label}: the bench did not pass ({'; '.join(verdict) or 'no verdict'})")

    # Compare the recorded outputs with the vectors over the part
    outputs = read_outputs(recorded, len(expected))
    differ = [edge for edge in range(PART_START, len(expected))
              if outputs[edge][0] != expected[edge][0] or (expected[edge][0] and outputs[edge] != expected[edge])]
    if differ:
        faults.append(f"{label}: simulated outputs differ from the vectors at {len(differ)} edges "
                      f"from edge {differ[0]}")
    return figures(outputs), figures(expected)


def main():
    parser = argparse.ArgumentParser(
        description="Simulate the three-symbol part of bubbles on a two-tap and a three-tap design, take the "
                    "decision error of the last outputs from the simulated outputs, and check that the third "
                    "tap takes at least a margin off it.")
    parser.add_argument("--two-taps", nargs=2, metavar=("DESIGN", "RUN"), required=True,
                        help="design description and run folder of the two-tap side")
    parser.add_argument("--three-taps", nargs=2, metavar=("DESIGN", "RUN"), required=True,
                        help="design description and run folder of the three-tap side")
    parser.add_argument("--margin", type=float, required=True, help="dB that three taps must lie below two")
    parser.add_argument("--work", default=str(ROOT / "build" / "t3_leakage"), help="work folder")
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {plusargs}; default $SIMULATE")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each simulation")
    args = parser.parse_args()

    faults = []
    results = {}
    try:
        template = simulation.simulator_command(args.simulate)
        if "{plusargs}" not in template:
            raise CheckError("the simulator command has no {plusargs}")
        work = Path(args.work).resolve()
        for label, (design, run) in (("two taps", args.two_taps), ("three taps", args.three_taps)):
            try:
                results[label] = run_side(label, Path(design), ROOT / run, template,
                                          work / label.replace(" ", "_"), args.timeout, faults)
            except CheckError as error:
                raise CheckError(f"{label}: {error}")
    except CheckError as error:
        simulation.finish(TAG, False, "; ".join(faults + [str(error)]))

    # Print the figures of both sides
    two, three = results["two taps"][0], results["three taps"][0]
    rows = [
        ("Edges", lambda f: f"{f['first']} to {f['last']}"),
        ("Decision error power against the symbol power", lambda f: f"{f['power']:.1f} dB"),
        ("RMS error per component", lambda f: f"{f['rms']:.1f} LSB"),
        ("Worst error per component", lambda f: f"{f['worst']} LSB"),
    ]
    print(f"\n{'Last ' + str(TAIL) + ' outputs of the part, simulated':<50} {'Two taps':>16} {'Three taps':>16}")
    for text, shown in rows:
        print(f"{text:<50} {shown(two):>16} {shown(three):>16}")
    model_two, model_three = results["two taps"][1], results["three taps"][1]
    print(f"{'Error power from the vectors':<50} {model_two['power']:>13.1f} dB {model_three['power']:>13.1f} dB\n",
          flush=True)

    # Judge the third tap against the margin
    removed = two["power"] - three["power"]
    if removed < args.margin:
        faults.append(f"three taps leave {three['power']:.1f} dB, {removed:.1f} dB below two taps' "
                      f"{two['power']:.1f} dB, not {args.margin:.1f} dB below")
    if faults:
        simulation.finish(TAG, False, "; ".join(faults))
    simulation.finish(TAG, True, f"three taps leave {three['power']:.1f} dB, {removed:.1f} dB below two taps' "
                                 f"{two['power']:.1f} dB (at least {args.margin:.1f} dB)")


if __name__ == "__main__":
    simulation.guard(TAG, main)
