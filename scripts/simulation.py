# RTL simulation runs for the own checks

import json
import os
import shlex
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")


def fail(name, message):
    print(f"ERROR {name}: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


def top_files(name, replacements):
    """Sources of the top RTL with the SRAM and cell models, after swapping any file for a test case."""
    with open(os.path.join(REPOSITORY, "designs/chitral_ptw.json")) as handle:
        rtl = json.load(handle)["files"]
    swaps = dict(item.split("=", 1) for item in replacements)
    for old in swaps:
        if old not in rtl:
            fail(name, f"{old} is not a file of the design")
    files = [os.path.join(REPOSITORY, swaps.get(path, path)) for path in rtl]
    files += [os.path.join(REPOSITORY, path) for path in
              ("tb/ptw_tb_fault_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv")]
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    libraries = [os.path.join(kit, model) for model in KIT_MODELS]
    for path in files + libraries:
        if not os.path.isfile(path):
            fail(name, f"missing file {path}")
    return files, libraries


def run(name, command, harness, top, work, plusargs, timeout, replacements=()):
    """Run the simulator on the top RTL and a harness; returns the lines it printed."""
    if not command:
        fail(name, "no simulator command (SIM_RUN is empty)")
    files, libraries = top_files(name, replacements)
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as handle:
        handle.write(f"+incdir+{os.path.join(REPOSITORY, 'tests')}\n")
        for path in libraries:
            handle.write(f"-v {path}\n")
        for path in files + [os.path.join(REPOSITORY, harness)]:
            handle.write(f"{path}\n")
    arguments = shlex.split(command) + ["-f", listing, "--top", top] + list(plusargs)
    log = os.path.join(work, "simulation.log")
    print(f"{name}: running {' '.join(arguments)}", flush=True)
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=work,
                                       text=True)
        except OSError as error:
            fail(name, f"cannot start the simulator: {error}")
        try:
            deadline = start + timeout
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                # Pass the harness's own progress lines through
                if line.startswith(name.upper().replace("-", "_")) or "PROGRESS" in line:
                    print(f"{name}: {line.rstrip()}", flush=True)
                if time.time() > deadline:
                    process.kill()
                    fail(name, f"time-out after {timeout} s: see {log}")
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            fail(name, f"time-out after {timeout} s: see {log}")
    print(f"{name}: simulator finished with status {status} in {time.time() - start:.0f} s", flush=True)
    if status != 0:
        print("\n".join(lines[-15:]), file=sys.stderr)
        fail(name, f"the simulator exited {status}: see {log}")
    return lines


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
