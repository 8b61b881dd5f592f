#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

TAG = "check-reset-x"


def main():
    parser = argparse.ArgumentParser(
        description="Simulate the RTL in four states from an unknown start and check that no control "
                    "output is unknown after reset, and no data output while its valid is high.")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "reset_x"), help="work folder")
    parser.add_argument("--patch", action="append", default=[],
                        help="apply this patch to a copy of the RTL first (tests/cases/checks/reset_x holds a bad one)")
    parser.add_argument("--simulate", help="simulator command with {files} and {top}; default $SIMULATE")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    args = parser.parse_args()

    try:
        template = simulation.simulator_command(args.simulate)
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Gather the RTL, the memory models and the clock gate's cell model
        _, files = simulation.design_sources(args.design)
        sources = simulation.copy_and_patch(files, work, args.patch, TAG)
        primitives, cells = simulation.cell_models()
        bench = simulation.design_bench(args.design, "reset_x_tb.sv")
        say(TAG, f"{len(sources)} design files, {len(simulation.MEMORIES)} memory models, bench {bench.name}")
        file_list = simulation.write_file_list(
            work / "files.f",
            sources + simulation.memory_models() + [primitives, bench],
            include_dirs=[ROOT / "tb"], defines=["FUNCTIONAL"], libraries=[cells])

        # Run the bench and read its verdict
        code, lines = simulation.run_simulation(template, file_list, "reset_x_tb", work / "simulation.log", TAG,
                                                args.timeout, progress=r"^(reset|table|settings|traffic|window|after|bist|checks|unknown|RESET-X)")
    except CheckError as error:
        simulation.finish(TAG, False, str(error))

    verdict = [line for line in lines if line.startswith("RESET-X ")]
    if code != 0 or len(verdict) != 1 or not verdict[0].startswith("RESET-X PASS"):
        reason = verdict[-1].split(": ", 1)[-1] if verdict else "the bench gave no verdict"
        simulation.finish(TAG, False, f"{reason} (exit code {code})")
    simulation.finish(TAG, True, verdict[0].removeprefix("RESET-X PASS: "))


if __name__ == "__main__":
    simulation.guard(TAG, main)
