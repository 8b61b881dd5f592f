"""Simulation helpers for the check scripts"""

import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
MEMORIES = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
MEMORY_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def finish(tag, passed, text):
    print(f"{tag}: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    sys.exit(0 if passed else 1)


def guard(tag, function):
    """Run a check and turn a crash into a failure."""
    try:
        function()
    except Exception:
        traceback.print_exc()
        finish(tag, False, "the check script crashed")


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def design_sources(design_path):
    design = json.loads(need_file(design_path, "design description").read_text())
    files = [ROOT / name for name in design["files"]]
    for path in files:
        need_file(path, "design source")
    return design, files


# A build's bench patch may rename the design's top in its copy of every
# bench, so a check takes its bench from the folder of the design's own.
def design_bench(design_path, name):
    design = json.loads(need_file(design_path, "design description").read_text())
    return need_file(ROOT / Path(design["bench"]["files"][0]).parent / name, "bench")


def copy_and_patch(files, work, patches, tag):
    """Copy the sources under work/src and apply each patch there."""
    source_dir = work / "src"
    if source_dir.exists():
        shutil.rmtree(source_dir)
    copies = []
    patch_dir = source_dir
    for path in files:
        relative = path.relative_to(ROOT)
        target = source_dir / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
        copies.append(target)
        # Patches name rtl/FILE, so they apply where the copy's rtl folder stands
        if relative.parent.name == "rtl":
            patch_dir = source_dir / relative.parent.parent
    for patch in patches:
        patch = need_file(patch, "patch").resolve()
        say(tag, f"applying {patch.relative_to(ROOT) if ROOT in patch.parents else patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "-d", str(patch_dir), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"patch {patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copies


def memory_models():
    models = [need_file(KIT / "sg13g2_sram" / "verilog" / f"{name}.v", "memory model") for name in MEMORIES]
    models += [need_file(KIT / "sg13g2_sram" / "verilog" / name, "memory model") for name in MEMORY_CORES]
    return models


def cell_models():
    verilog = KIT / "sg13g2_stdcell" / "verilog"
    return need_file(verilog / "sg13g2_udp.v", "cell primitives"), need_file(verilog / "sg13g2_stdcell.v", "cell models")


def write_file_list(path, sources, include_dirs=(), defines=(), libraries=()):
    lines = [f"+define+{name}" for name in defines]
    lines += [f"+incdir+{folder}" for folder in include_dirs]
    lines += [str(source) for source in sources]
    lines += [f"-v {library}" for library in libraries]
    path.write_text("\n".join(lines) + "\n")
    return path


def simulator_command(option):
    template = option or os.environ.get("SIMULATE", "")
    if not template.strip():
        raise CheckError("no simulator command: give --simulate or set SIMULATE (tools/checks.mk does)")
    return template


def stream_output(process, log, progress=None):
    """Copy a process's output to its log, echo the lines that match progress, and return them."""
    lines = []
    for line in process.stdout:
        log.write(line)
        line = line.rstrip("\n")
        lines.append(line)
        if progress and re.search(progress, line):
            print(f"  {line}", flush=True)
    return lines


def run_simulation(template, file_list, top, log_path, tag, timeout, progress=None):
    """Run the simulator, keep its log, and echo the bench's own lines."""
    command = template.format(files=shlex.quote(str(file_list)), top=top, work=shlex.quote(str(log_path.parent)))
    say(tag, f"simulating {top}")
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        try:
            process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, start_new_session=True)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")

        # Stop a run that hangs, with every process it started
        timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        try:
            lines = stream_output(process, log, progress)
            code = process.wait()
        finally:
            timer.cancel()
    elapsed = time.monotonic() - start
    if elapsed >= timeout:
        raise CheckError(f"simulation stopped after {timeout} s, see {log_path}")
    say(tag, f"simulation ended with exit code {code} after {elapsed:.1f} s, log {log_path}")
    return code, lines
