#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py : four-state reset simulation of noe_top
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = "checks/reset_x/noe_reset_x_tb.sv"
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
CONTROLS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ring_in_ready", "ring_out_valid"]
DATA = ["m_axis_tdata", "m_axis_tuser", "ring_out_data", "scan_out"]
READY_LIMITS = (("s_axis_tready", 0.8888, 8), ("ring_in_ready", 10.0, 6))

# Planted faults for the negative run: file, reset line removed, port expected to fail
FAULTS = [
    ("tailless", "rtl/noe_stream_out.sv", r"^\s*m_axis_tlast\s*<=\s*1'b0;\s*$", "m_axis_tlast"),
    ("ringready", "rtl/noe_ring_node.sv", r"^\s*input_ready\s*<=\s*1'b0;\s*$", "ring_in_ready"),
]

# iverilog 13 makes an always_* block sensitive to the whole vector when it
# reads a constant part select. That costs speed, not values.
COMPILE_NOTES = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"warning: System task \(\$error\) cannot be synthesized in an always_ff process"),
]
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+fs\)$")

lines = []


def say(text=""):
    print(text)
    lines.append(text)


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# One simulation
# -----------------------------------------------------------------------------
def simulate(folder, sources):
    os.makedirs(folder)
    program = os.path.join(folder, "noe_reset_x_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "noe_reset_x_tb", "-o", program, BENCH] + MODELS + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise CheckError("iverilog timed out")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    counts = [0] * len(COMPILE_NOTES)
    for line in output.splitlines():
        matches = [index for index, note in enumerate(COMPILE_NOTES) if note.search(line)]
        if matches:
            counts[matches[0]] += 1
        elif line.strip():
            raise CheckError(f"compile: {line}")
    if result.returncode != 0 or not os.path.isfile(program):
        raise CheckError(f"iverilog exit {result.returncode}")
    say(f"compile  iverilog -g2012, exit 0, {counts[0]} sensitivity notes, {counts[1]} $error synthesis warnings")

    try:
        result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise CheckError("vvp timed out")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "simulate.log"), "w") as log:
        log.write(output)
    if result.returncode != 0:
        raise CheckError(f"vvp exit {result.returncode}")

    found = {"controls": {}, "data": {}, "rises": {}, "first": None}
    for line in output.splitlines():
        fields = line.split()
        if not fields or FINISH.match(line):
            continue
        kind = fields[1] if fields[0] == "RESETX" and len(fields) > 1 else ""
        if kind == "RELEASE" and len(fields) == 3:
            found["release"] = float(fields[2])
        elif kind == "SAMPLES" and len(fields) == 6:
            found["samples"] = (int(fields[3]), int(fields[5]))
        elif kind == "FIRST_UNKNOWN" and len(fields) == 7:
            found["first"] = (fields[2], fields[3], float(fields[4]), fields[5], fields[6])
        elif kind == "RISE" and len(fields) == 4 and fields[2] in [limit[0] for limit in READY_LIMITS]:
            found["rises"][fields[2]] = float(fields[3])
        elif kind == "CONTROL" and len(fields) == 9 and fields[2] in CONTROLS:
            found["controls"][fields[2]] = (fields[4], int(fields[6]), float(fields[8]))
        elif kind == "DATA" and len(fields) == 5 and fields[2] in DATA:
            found["data"][fields[2]] = int(fields[4])
        elif kind == "VERDICT" and len(fields) >= 3 and fields[2] in ("PASS", "FAIL"):
            found["verdict"] = fields[2]
        else:
            raise CheckError(f"simulate: unparsed line: {line}")
    missing = [key for key in ("release", "samples", "verdict") if key not in found]
    missing += [name for name in CONTROLS if name not in found["controls"]]
    missing += [name for name in DATA if name not in found["data"]]
    if missing:
        raise CheckError(f"simulate: no result for {' '.join(missing)}")
    return found


# -----------------------------------------------------------------------------
# Report of one simulation
# -----------------------------------------------------------------------------
def judge(found):
    release = found["release"]
    held, after = found["samples"]
    say(f"release  rst_core_n and rst_ring_n at {release:.4f} ns, both held low from 0 ns")
    say(f"samples  {held} at the end of the minimum reset length, {after} after release (falling edge of each clock)")
    say()
    say(f"{'control output':<16}{'final':>7}{'unknown':>10}{'last unknown ns':>17}   result")
    passed = found["verdict"] == "PASS" and held > 0 and after > 0
    for name in CONTROLS:
        value, count, last = found["controls"][name]
        known = value in ("0", "1") and last < release
        passed = passed and known
        shown = f"{last:.4f}" if last >= 0 else "never"
        say(f"{name:<16}{value:>7}{count:>10}{shown:>17}   {'PASS' if known else 'FAIL'}")
    say()
    say(f"{'data output':<16}{'unknown bits at end':>20}   (not checked)")
    for name in DATA:
        say(f"{name:<16}{found['data'][name]:>20}")
    say()
    say("ready rise after release (information only)")
    for name, period, limit in READY_LIMITS:
        rise = found["rises"].get(name, -1.0)
        if rise < 0:
            say(f"{name:<16}did not rise")
        else:
            say(f"{name:<16}{rise:.4f} ns, {(rise - release) / period:.1f} cycles after release (limit {limit})")
    first = found["first"]
    if first is not None:
        say(f"first unknown  {first[0]} = {first[1]} at {first[2]:.4f} ns ({first[3]}, {first[4]} sample)")
        passed = False
    say(f"{'PASS' if passed else 'FAIL'} every control output known from the end of the minimum reset length")
    return passed, first[0] if first else None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Four-state reset simulation of noe_top")
parser.add_argument("--design", default="designs/noe_top.json")
parser.add_argument("--build", default="build/checks/reset_x")
parser.add_argument("--negative", action="store_true",
                    help="plant reset faults in run-time copies and pass only if each is caught")
arguments = parser.parse_args()

os.chdir(ROOT)
started = time.time()
mode = "negative" if arguments.negative else "pass"
folder = os.path.join(arguments.build, mode)
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)

passed = False
try:
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("iverilog or vvp not on PATH")
    try:
        with open(arguments.design) as handle:
            sources = json.load(handle)["files"]
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"design file {arguments.design}: {error}")
    for path in [BENCH] + MODELS + sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    say(f"design   {arguments.design}, {len(sources)} RTL files, models {' '.join(MODELS)}")

    if not arguments.negative:
        passed, _ = judge(simulate(os.path.join(folder, "run"), sources))
    else:
        caught = []
        for name, path, pattern, port in FAULTS:
            say()
            with open(path) as handle:
                original = handle.read().splitlines(keepends=True)
            planted = [line for line in original if not re.match(pattern, line)]
            if len(original) - len(planted) != 1:
                raise CheckError(f"fault {name} not planted: {len(original) - len(planted)} matching lines in {path}")
            run_folder = os.path.join(folder, name)
            os.makedirs(run_folder)
            copy = os.path.join(run_folder, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.writelines(planted)
            say(f"fault    {name}: reset line of the register behind {port} removed in {copy}")
            faulty = [copy if source == path else source for source in sources]
            result, first = judge(simulate(os.path.join(run_folder, "run"), faulty))
            caught.append(not result and first == port)
            say(f"fault    {name}: {'caught on ' + port if caught[-1] else 'NOT caught'}")
        passed = all(caught)
except CheckError as error:
    say(f"FAIL {error}")
    passed = False

say()
title = "negative run, every planted fault caught" if arguments.negative else "four-state reset simulation"
say(f"{'PASS' if passed else 'FAIL'} {title} ({time.time() - started:.1f} s)")
with open(os.path.join(folder, "report.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(0 if passed else 1)
