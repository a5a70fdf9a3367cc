#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_flat_timing.py : flat timing of every level in sta
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
import flat_timing_report

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "checks", "flat_timing")
LEVELS = ["noe_top", "noe_lane", "noe_corner_turn"]
INSTANCES = [("u_lane0", "noe_lane"), ("u_lane1", "noe_lane"), ("u_lane2", "noe_lane"),
             ("u_lane3", "noe_lane"), ("u_corner_turn", "noe_corner_turn")]
THREADS = 4
report_file = None


def fail(message):
    text = f"flat timing: FAIL, {message}\n"
    print(text, end="")
    if report_file:
        with open(report_file, "w") as handle:
            handle.write(text)
    sys.exit(1)


# Result folders that take the place of build/flow/LEVEL/results (--results)
RESULTS = {}


def project_path(pattern, level):
    path = pattern.format(level=level)
    if level in RESULTS and path.startswith(f"build/flow/{level}/results/"):
        path = os.path.join(RESULTS[level], path[len(f"build/flow/{level}/results/"):])
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def shown(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# =============================================================================
# Inputs
# =============================================================================
# The flow's own library lists: the lane's settings give the kit's WC and BC
# files for its threshold voltages, plus the bank view.
def liberty_files(build):
    probe = os.path.join(build, "libraries.mk")
    with open(probe, "w") as handle:
        handle.write("include $(NOE_ROOT)/flow/noe_lane/config.mk\n")
        handle.write("PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7\n")
        handle.write("include $(PLATFORM_DIR)/config.mk\n")
        handle.write("print:\n\t@echo ss $(SLOW_LIB_FILES)\n\t@echo ff $(FAST_LIB_FILES)\n")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    result = subprocess.run(["make", "-s", "-f", probe, "print", f"NOE_ROOT={ROOT}"],
                            capture_output=True, text=True, cwd=build)
    if result.returncode != 0:
        fail(f"the flow's library lists: {result.stderr.strip()}")
    files = {}
    for line in result.stdout.splitlines():
        corner, *paths = line.split()
        files[corner] = paths
    for corner in ("ss", "ff"):
        if not files.get(corner):
            fail(f"no {corner.upper()} libraries from the flow's settings")
        if not any(path.endswith("fakeram_256x128.lib") for path in files[corner]):
            fail(f"the {corner.upper()} libraries lack the bank view")
        for path in files[corner]:
            if not os.path.isfile(path):
                fail(f"missing library {path}")
    return files


def write_netlists(pattern, folder):
    os.makedirs(folder, exist_ok=True)
    netlists = {}
    for level in LEVELS:
        database = project_path(pattern, level)
        if not os.path.isfile(database):
            fail(f"missing database {database}")
        netlist = os.path.join(folder, f"{level}.v")
        environment = dict(os.environ, NOE_DATABASE=database, NOE_NETLIST=netlist)
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS),
                                 os.path.join(HERE, "write_netlist.tcl")],
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0 or not os.path.isfile(netlist):
            fail(f"netlist of {database}: {(result.stdout + result.stderr).strip()[-400:]}")
        netlists[level] = netlist
    return netlists


# A run-time copy of the functional constraints with a shorter clk_core
# period, which must make the check fail
def plant_tight_period(folder, period):
    source = os.path.join(ROOT, "constraints", "noe_top.func.sdc")
    text = open(source).read()
    planted, count = re.subn(r"^set core_period 888\.8$", f"set core_period {period}", text, flags=re.M)
    if count != 1:
        fail("the functional SDC no longer sets core_period 888.8, so the negative run can't plant its period")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "noe_top.func.sdc")
    with open(target, "w") as handle:
        handle.write(planted)
    return target


# =============================================================================
# Runs
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Flat timing of noe_top with its partitions in sta")
    parser.add_argument("--netlist", default="build/flow/{level}/results/6_final.v",
                        help="netlist of each level; {level} is replaced")
    parser.add_argument("--database", help="write each level's netlist from this database first; {level} is replaced")
    parser.add_argument("--spef", default="build/flow/{level}/results/6_final.spef",
                        help="parasitics of each level; {level} is replaced")
    parser.add_argument("--no-parasitics", action="store_true", help="time without parasitics (placement data)")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal for data without a clock tree")
    parser.add_argument("--runs", default="func:ss,func:ff,shift:ss,shift:ff", help="mode:corner pairs")
    parser.add_argument("--name", "--out", dest="name",
                        help="run folder under build/checks/flat_timing (final by default)")
    parser.add_argument("--negative", action="store_true",
                        help="plant a copy of the functional SDC with an 800 ps clk_core period")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each sta run")
    parser.add_argument("--results", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="read a level's netlist and parasitics from FOLDER (revision B)")
    arguments = parser.parse_args()

    for item in arguments.results:
        level, _, folder = item.partition("=")
        if level not in LEVELS or not folder:
            fail(f"--results {item}: expected LEVEL=FOLDER with LEVEL in {', '.join(LEVELS)}")
        RESULTS[level] = folder

    name = arguments.name or ("negative" if arguments.negative else "final")
    build = os.path.join(ROOT, "build", "checks", "flat_timing")
    folder = os.path.join(build, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    global report_file
    report_file = os.path.join(folder, "report.txt")

    for tool in ("sta", "openroad", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    libraries = liberty_files(folder)

    if arguments.database:
        netlists = write_netlists(arguments.database, os.path.join(folder, "netlists"))
        data = f"netlists written from {arguments.database}"
    else:
        netlists = {level: project_path(arguments.netlist, level) for level in LEVELS}
        data = f"netlists {arguments.netlist}"
    for level, path in netlists.items():
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")

    parasitics = []
    if not arguments.no_parasitics:
        parasitics.append(("-", project_path(arguments.spef, "noe_top")))
        for instance, level in INSTANCES:
            parasitics.append((instance, project_path(arguments.spef, level)))
        for _, path in parasitics:
            if not os.path.isfile(path):
                fail(f"missing parasitics {path}")

    sdc = {mode: os.path.join(ROOT, "constraints", f"noe_top.{mode}.sdc") for mode in ("func", "shift")}
    negative = ""
    if arguments.negative:
        sdc["func"] = plant_tight_period(os.path.join(folder, "planted"), 800.0)
        negative = f"clk_core period 800 ps in a copy of the functional SDC ({shown(sdc['func'])})"
    for path in sdc.values():
        if not os.path.isfile(path):
            fail(f"missing constraints {path}")

    runs = []
    for pair in arguments.runs.split(","):
        mode, _, corner = pair.partition(":")
        if mode not in sdc or corner not in libraries:
            fail(f"unknown run {pair}")
        # The stall loop budget holds at the slow corner of the functional
        # mode; hold across partitions is judged at the fast corner.
        runs.append({"name": f"{mode}_{corner}", "mode": mode, "corner": corner,
                     "stall_loop": mode == "func" and corner == "ss", "crossings": corner == "ff"})

    inputs = {"data": data, "results": dict(RESULTS), "netlists": {level: shown(path) for level, path in netlists.items()},
              "parasitics": [(instance, shown(path)) for instance, path in parasitics],
              "clocks": arguments.clocks, "sdc": {mode: shown(path) for mode, path in sdc.items()},
              "liberty": {corner.upper(): files for corner, files in libraries.items()},
              "negative": negative, "runs": runs}

    for run in runs:
        run_folder = os.path.join(folder, run["name"])
        os.makedirs(run_folder)
        environment = dict(os.environ)
        # The constraints leave the test pins free when the flow reads them;
        # here each mode's case analysis must hold.
        environment.pop("NOE_FLOW", None)
        environment.update({
            "NOE_ROOT": ROOT,
            "NOE_OUTPUT": run_folder,
            "NOE_MODE": run["mode"],
            "NOE_CORNER": run["corner"],
            "NOE_CLOCKS": arguments.clocks,
            "NOE_LIBERTY": " ".join(libraries[run["corner"]]),
            "NOE_NETLISTS": " ".join(netlists[level] for level in ("noe_lane", "noe_corner_turn", "noe_top")),
            "NOE_PARASITICS": " ".join(f"{instance} {path}" for instance, path in parasitics),
            "NOE_SDC": sdc[run["mode"]],
            "NOE_STALL_LOOP": "1" if run["stall_loop"] else "0",
            "NOE_CROSSINGS": "1" if run["crossings"] else "0",
        })
        started = time.time()
        print(f"flat timing: {run['name']} ...", flush=True)
        with open(os.path.join(run_folder, "sta.log"), "w") as log:
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                                         os.path.join(HERE, "flat_timing.tcl")],
                                        stdout=log, stderr=subprocess.STDOUT, env=environment,
                                        cwd=run_folder, timeout=arguments.timeout)
                run["returncode"] = result.returncode
            except subprocess.TimeoutExpired:
                run["returncode"] = f"a time-out after {arguments.timeout} s"
        run["seconds"] = round(time.time() - started)
        print(f"flat timing: {run['name']} took {run['seconds']} s", flush=True)

    with open(os.path.join(folder, "inputs.json"), "w") as handle:
        json.dump(inputs, handle, indent=1)

    report = flat_timing_report.build(folder)
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    with open(os.path.join(folder, "report.txt"), "w") as handle:
        handle.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
