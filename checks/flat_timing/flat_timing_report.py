#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing_report.py : report and verdict of a flat timing run
# -----------------------------------------------------------------------------
# python3 checks/flat_timing/flat_timing_report.py RUN_FOLDER
# Reads what flat_timing.tcl wrote for each mode and corner, prints the
# report, writes it to RUN_FOLDER/report.txt and exits with 1 on any failure.

import json
import os
import re
import sys

PICO = 1e12
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PARTITION = re.compile(r"^(u_lane[0-3]|u_corner_turn)/")

# Stall loop budget at the slow corner (specification, section 5.3 Stall
# Loop Budget). Each row is a partition's port budget as its SDC states it:
# the arrival at its pins counted from the mean register clock arrival of
# that partition (the lane's conflict output, the corner turn's conflict
# inputs and stall outputs, the lane's stall input), and the lane's stall
# paths to the gate enables, where a gate lead over the 50 ps that the
# stall input gives back is charged. The channels and the clock offsets
# between the partitions' means (specification, section 9.4) fall between
# two rows.
GATE_LEAD = 50.0
# A partition's mean clock arrival moved by the negative run (--plant)
PLANTED = None
SEGMENTS = [
    ("flag", "Lane conflict pin, from the lane's mean", 80.0),
    ("turn_in", "Corner turn conflict pins, from its mean", 100.0),
    ("turn_out", "Corner turn stall pins, from its mean", 330.0),
    ("stall_pin", "Lane stall pin, from the lane's mean", 483.8),
    ("receiver", "Lane, stall pin to enables, with setup", 330.0),
]

CROSSINGS = [
    ("lane_corner_turn", "lane to corner turn"),
    ("corner_turn_lane", "corner turn to lane"),
    ("lane_lane", "lane to lane"),
    ("lane_top", "lane to top"),
    ("top_lane", "top to lane"),
    ("corner_turn_top", "corner turn to top"),
    ("top_corner_turn", "top to corner turn"),
]

# Warnings that a clean run gives: kit Liberty tables on output pins, and
# the two asynchronous clocks
EXPECTED_WARNINGS = {"1212", "1010"}

SUMMARY_LINE = re.compile(r"^(worst slack|tns) (max|min) (-?\d+\.\d+)$")
WARNING_LINE = re.compile(r"^Warning (\d+): ")
UNCONSTRAINED_LINE = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$")
ANNOTATION_LINE = re.compile(r"^(drivers (?:unannotated|partly|unloaded)|missing) (\S+)$")


class Failure(Exception):
    pass


def owner(name):
    match = PARTITION.match(name)
    return match.group(1) if match else "top"


def kind(start, end):
    if start.startswith("u_lane") and end.startswith("u_lane"):
        return "lane_lane"
    words = {"u_corner_turn": "corner_turn", "top": "top"}
    return f"{words.get(start, 'lane')}_{words.get(end, 'lane')}"


# =============================================================================
# Files written by sta
# =============================================================================
# sta writes a warning into the report that is being redirected when it
# arises there, so every file is read through this, which takes the warnings
# out and keeps them for the verdict.
def read_text(path, warnings):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    kept = []
    for line in open(path, errors="replace").read().splitlines():
        match = WARNING_LINE.match(line)
        if match:
            warnings.setdefault(match.group(1), []).append(line)
        else:
            kept.append(line)
    return "\n".join(kept)


def read_log(path, warnings):
    text = read_text(path, warnings)
    return [line for line in text.splitlines() if line.startswith("Error")]


def read_summary(path, warnings):
    figures = {}
    for line in read_text(path, warnings).splitlines():
        if not line.strip():
            continue
        match = SUMMARY_LINE.match(line.strip())
        if not match:
            raise Failure(f"unparsed line in {path}: {line!r}")
        figures[(match.group(1), match.group(2))] = float(match.group(3))
    for key in [("worst slack", "max"), ("tns", "max"), ("worst slack", "min"), ("tns", "min")]:
        if key not in figures:
            raise Failure(f"{path} has no {key[0]} {key[1]}")
    return figures


def read_annotation(path, warnings):
    counts = {"missing": []}
    for line in read_text(path, warnings).splitlines():
        if not line.strip():
            continue
        match = ANNOTATION_LINE.match(line.strip())
        if not match:
            raise Failure(f"unparsed line in {path}: {line!r}")
        if match.group(1) == "missing":
            counts["missing"].append(match.group(2))
        elif match.group(2).isdigit():
            counts[match.group(1).split()[1]] = int(match.group(2))
        else:
            raise Failure(f"unparsed line in {path}: {line!r}")
    for key in ("unannotated", "partly", "unloaded"):
        if key not in counts:
            raise Failure(f"{path} has no count of drivers {key}")
    return counts


def read_insertion(path, warnings):
    levels = {}
    for line in read_text(path, warnings).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"insertion (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", line)
        if not match:
            raise Failure(f"{path}: unparsed line '{line}'")
        levels[match.group(1)] = (int(match.group(2)),) + tuple(float(value) for value in match.group(3, 4, 5))
    expected = {"top", "u_corner_turn", "u_lane0", "u_lane1", "u_lane2", "u_lane3"}
    if set(levels) != expected:
        raise Failure(f"{path}: levels {sorted(levels)}, expected {sorted(expected)}")
    return levels


def read_references(folder, warnings):
    references = {}
    for clock in ("clk_core", "clk_ring"):
        path = os.path.join(folder, f"reference_{clock}.txt")
        lines = [line for line in read_text(path, warnings).splitlines() if line.strip()]
        match = re.fullmatch(r"reference (\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+)", lines[0]) if len(lines) == 1 else None
        if not match or match.group(1) != clock:
            raise Failure(f"{path}: expected one reference line for {clock}, read {lines[:2]}")
        references[clock] = (match.group(2), int(match.group(3)), float(match.group(4)), float(match.group(5)))
    return references


def read_unconstrained(path, warnings):
    count = 0
    names = []
    for line in read_text(path, warnings).splitlines():
        header = UNCONSTRAINED_LINE.match(line)
        if header:
            count = int(header.group(1))
        elif re.match(r"^  \S+$", line):
            names.append(line.strip())
        elif line.strip():
            raise Failure(f"unparsed line in {path}: {line!r}")
    if count != len(names):
        raise Failure(f"{path} counts {count} unconstrained endpoints and lists {len(names)}")
    return names


def read_checks(path, warnings):
    text = read_text(path, warnings)
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        raise Failure(f"unparsed report {path}: {error}")
    for check in checks:
        for key in ["startpoint", "endpoint", "source_path", "data_arrival_time", "slack", "margin"]:
            if key not in check:
                raise Failure(f"{path}: a path without {key}")
    return checks


# =============================================================================
# Stall loop
# =============================================================================
def latency(check, side, clocks):
    # An ideal clock reaches every pin at its edge; sta's JSON still lists the
    # arrival of the unbuilt network on the clock path, which is not used.
    if clocks == "ideal":
        return 0.0
    points = check.get(f"{side}_clock_path") or []
    if not points:
        raise Failure(f"path to {check['endpoint']} has no {side} clock path")
    return points[-1]["arrival"] * PICO


def segments(check, sender, receiver, clocks, means):
    points = [(owner(point["pin"]), point["arrival"] * PICO) for point in check["source_path"]]
    route = [name for index, (name, _) in enumerate(points) if index == 0 or name != points[index - 1][0]]
    if [name for name in route if name != "top"] != [sender, "u_corner_turn", receiver]:
        raise Failure(f"stall path to {check['endpoint']} runs through {' '.join(route)}")

    corner = [index for index, (name, _) in enumerate(points) if name == "u_corner_turn"]
    first, final = corner[0], corner[-1]
    sender_out = [time for name, time in points[:first] if name == sender][-1]
    receiver_in = [time for name, time in points[final + 1:] if name == receiver][0]
    launch = latency(check, "source", clocks)
    capture = latency(check, "target", clocks)
    # Each pin's arrival in the frame of the partition that holds it
    flag_pin = sender_out - means[sender]
    turn_in = points[first][1] - means["u_corner_turn"]
    turn_out = points[final][1] - means["u_corner_turn"]
    stall_pin = receiver_in - means[receiver]
    stall_to_end = (check["data_arrival_time"] + check["margin"]) * PICO - receiver_in
    return {
        "flag": flag_pin,
        "turn_in": turn_in,
        "turn_out": turn_out,
        "stall_pin": stall_pin,
        "channel_in": turn_in - flag_pin,
        "corner_turn": turn_out - turn_in,
        "channel_out": stall_pin - turn_out,
        "receiver": stall_to_end + (means[receiver] - capture) - GATE_LEAD,
        "lead": means[sender] - launch,
        "gate_lead": means[receiver] - capture,
        "slack": check["slack"] * PICO,
        "endpoint": check["endpoint"],
    }


def stall_loop(folder, clocks, warnings):
    if clocks == "ideal":
        means = {name: 0.0 for name in LANES + ["u_corner_turn"]}
    else:
        levels = read_insertion(os.path.join(folder, "clock_insertion_nominal.txt"), warnings)
        means = {name: levels[name][2] for name in LANES + ["u_corner_turn"]}
    if PLANTED:
        means[PLANTED[0]] -= PLANTED[1]
    pairs = {}
    for sender in range(4):
        for receiver in range(4):
            name = f"lane{sender}_lane{receiver}.json"
            derated = read_checks(os.path.join(folder, "derated", name), warnings)
            nominal = read_checks(os.path.join(folder, "nominal", name), warnings)
            if not derated or not nominal:
                raise Failure(f"no stall path from u_lane{sender} to u_lane{receiver}")
            rows = [segments(check, LANES[sender], LANES[receiver], clocks, means) for check in nominal]
            worst = min(check["slack"] for check in derated) * PICO
            pairs[(sender, receiver)] = {"rows": rows, "slack": worst, "endpoints": len(derated)}
    return pairs, means


# =============================================================================
# Crossings
# =============================================================================
def crossings(folder, warnings):
    found = {key: [] for key, _ in CROSSINGS}
    files = [f"{key}.json" for key, _ in CROSSINGS if key != "lane_lane"]
    files += [f"lane_lane_{lane}.json" for lane in LANES]
    for name in files:
        for check in read_checks(os.path.join(folder, name), warnings):
            start = owner(check["startpoint"])
            end = owner(check["endpoint"])
            expected = name[:-5] if not name.startswith("lane_lane") else "lane_lane"
            if start == end or kind(start, end) != expected:
                raise Failure(f"{name}: path from {check['startpoint']} to {check['endpoint']} is no {expected} crossing")
            found[expected].append((check["slack"] * PICO, check["startpoint"], check["endpoint"]))
    for key, label in CROSSINGS:
        if not found[key]:
            raise Failure(f"no hold path found from {label}")
        found[key].sort()
    return found


# =============================================================================
# Report
# =============================================================================
class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def judge(self, passed, what):
        if not passed:
            self.failures.append(what)
        return "PASS" if passed else "FAIL"


def build(folder):
    report = Report()
    inputs_path = os.path.join(folder, "inputs.json")
    if not os.path.isfile(inputs_path):
        report.failures.append(f"missing {inputs_path}")
        report.add(f"flat timing: missing {inputs_path}")
        return report
    inputs = json.load(open(inputs_path))

    report.add("Flat timing of noe_top")
    report.add("=" * 22)
    if inputs["negative"]:
        report.add(f"NEGATIVE RUN: {inputs['negative']}")
    if PLANTED:
        report.add(f"NEGATIVE RUN: {PLANTED[0]}'s mean clock arrival taken {PLANTED[1]:.0f} ps earlier in the stall loop's budget rows")
    report.add(f"  data         {inputs['data']}")
    for level, path in inputs["netlists"].items():
        report.add(f"  netlist      {level:<16} {path}")
    if inputs["parasitics"]:
        for instance, path in inputs["parasitics"]:
            report.add(f"  parasitics   {instance:<16} {path}")
    else:
        report.add("  parasitics   none: plain sta has no wire estimates, so every wire counts 0 ps")
    if inputs["clocks"] == "ideal":
        report.add("  clocks       ideal: the input has no clock tree, so every latency is 0 ps")
    else:
        report.add("  clocks       propagated")
    for mode, sdc in inputs["sdc"].items():
        report.add(f"  constraints  {mode:<16} {sdc} + constraints/noe_banks.sdc")
    report.add("  scan_en      free in the shift runs, because held at 1 it makes sta disable the clock gates'")
    report.add("               CLK to GCLK arc and leaves the gated registers unclocked. It is bounded as a static")
    report.add("               pin instead, so D and SI are both timed at the shift period, and it must reach every")
    report.add("               scan flop and clock gate within one shift period.")
    report.add("  resets       rst_core_n and rst_ring_n start at 0 ps on their own clocks, so that check_setup")
    report.add("               counts the SDC's bound on them as a check")
    for corner, files in inputs["liberty"].items():
        report.add(f"  liberty      {corner:<16} {len(files)} files, fakeram_256x128.lib typical view derated 10%")
    report.add()

    runs = {}
    for run in inputs["runs"]:
        run_folder = os.path.join(folder, run["name"])
        warnings = {}
        state = {"run": run, "folder": run_folder, "error": None, "warnings": warnings}
        runs[run["name"]] = state
        try:
            problems = read_log(os.path.join(run_folder, "sta.log"), warnings)
            problems += [lines[0] for number, lines in sorted(warnings.items()) if number not in EXPECTED_WARNINGS]
            if run.get("returncode") != 0:
                problems.insert(0, f"sta ended with {run.get('returncode')}")
            if not os.path.isfile(os.path.join(run_folder, "complete")):
                problems.insert(0, "sta did not finish the script")
            if problems:
                shown = problems[:5] + ([f"... {len(problems) - 5} more"] if len(problems) > 5 else [])
                raise Failure("; ".join(shown))
            state["summary"] = read_summary(os.path.join(run_folder, "summary.txt"), warnings)
            state["unconstrained"] = read_unconstrained(os.path.join(run_folder, "unconstrained.txt"), warnings)
            if inputs["parasitics"]:
                state["annotation"] = read_annotation(os.path.join(run_folder, "annotation.txt"), warnings)
            if inputs["clocks"] == "propagated":
                state["insertion"] = read_insertion(os.path.join(run_folder, "clock_insertion.txt"), warnings)
                state["references"] = read_references(run_folder, warnings)
            if run["stall_loop"]:
                state["stall"] = stall_loop(os.path.join(run_folder, "stall_loop"), inputs["clocks"], warnings)
            if run["crossings"]:
                state["crossings"] = crossings(os.path.join(run_folder, "crossings"), warnings)
            unexpected = [lines[0] for number, lines in sorted(warnings.items()) if number not in EXPECTED_WARNINGS]
            if unexpected:
                raise Failure("unexpected warnings: " + "; ".join(unexpected[:5]))
        except Failure as error:
            state["error"] = str(error)

    # ---- Coverage ----
    # Every mode at both corners, the stall loop and the crossings of both
    # modes make a whole run; a run given fewer can't pass.
    chosen = {(run["mode"], run["corner"]) for run in inputs["runs"]}
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            if (mode, corner) not in chosen:
                report.failures.append(f"{mode} at {corner.upper()} was not run")
    if not any(run["stall_loop"] for run in inputs["runs"]):
        report.failures.append("the stall loop was not measured")
    for mode in ("func", "shift"):
        if not any(run["crossings"] and run["mode"] == mode for run in inputs["runs"]):
            report.failures.append(f"hold across partitions in {mode} was not measured")

    # ---- Errors ----
    for name, state in runs.items():
        if state["error"]:
            report.add(f"{name}: FAIL, {state['error']}")
            report.failures.append(f"{name}: {state['error']}")
    if any(state["error"] for state in runs.values()):
        report.add()

    # ---- Setup and hold ----
    report.add("1  Setup and hold, flat (ps)")
    report.add()
    report.add(f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  {'result':<6} {'sta (s)':>7}")
    for name, state in runs.items():
        run = state["run"]
        if "summary" not in state:
            report.add(f"  {run['mode']:<6} {run['corner']:<6} {'-':>10} {'-':>12} {'-':>10} {'-':>12}  {'FAIL':<6} {run.get('seconds', '-'):>7}")
            continue
        figures = state["summary"]
        setup, setup_total = figures[("worst slack", "max")], figures[("tns", "max")]
        hold, hold_total = figures[("worst slack", "min")], figures[("tns", "min")]
        verdict = report.judge(min(setup, hold, setup_total, hold_total) >= 0, f"{name}: negative slack")
        report.add(f"  {run['mode']:<6} {run['corner']:<6} {setup:>10.2f} {setup_total:>12.2f} {hold:>10.2f} {hold_total:>12.2f}  "
                   f"{verdict:<6} {run.get('seconds', '-'):>7}")
    report.add()

    # ---- Unconstrained endpoints ----
    # The slack above leaves out every endpoint that no check reaches, so
    # each one is a failure of the run.
    report.add("   Endpoints without a timing check")
    for name, state in runs.items():
        if "unconstrained" not in state:
            continue
        names = state["unconstrained"]
        owners = {}
        for endpoint in names:
            owners[owner(endpoint)] = owners.get(owner(endpoint), 0) + 1
        spread = ", ".join(f"{who} {count}" for who, count in sorted(owners.items()))
        verdict = report.judge(not names, f"{name}: {len(names)} endpoints without a timing check")
        report.add(f"   {name:<12} {len(names):>6}  {verdict:<6} {spread}")
        for endpoint in names[:3]:
            report.add(f"     {endpoint}")
    report.add()

    # ---- Parasitics ----
    if inputs["parasitics"]:
        report.add("   Drivers without parasitics")
        for name, state in runs.items():
            if "annotation" in state:
                counts = state["annotation"]
                missing = len(counts["missing"])
                verdict = report.judge(missing == 0, f"{name}: {missing} loaded drivers short of parasitics")
                report.add(f"   {name:<12} {counts['unannotated']} unannotated ({counts['unloaded']} without loads), "
                           f"{counts['partly']} partly, {missing} loaded drivers short  {verdict}")
                for driver in counts["missing"][:5]:
                    report.add(f"     {driver}")
        report.add()

    # ---- Stall loop ----
    stalled = [state for state in runs.values() if state["run"]["stall_loop"]]
    for state in stalled:
        run = state["run"]
        report.add(f"2  Stall loop, {run['mode']} at {run['corner'].upper()} (ps)")
        report.add()
        if "stall" not in state:
            report.add("   not measured: FAIL")
            report.failures.append("stall loop not measured")
            report.add()
            continue
        pairs, means = state["stall"]
        report.add("   Figures are nominal delays of the worst path of each pair, because OCV is judged by the")
        report.add("   derated loop slack. Each pin's arrival is counted from the nominal mean register clock")
        report.add("   arrival of the partition that holds it, as that partition's SDC counts its port budget;")
        report.add("   the table gives each segment's share (the channels with the partitions' clock offsets).")
        report.add("   The slack is sta's, with the derates and the setup uncertainty. sta reports paths in four")
        report.add("   digits, so the figures hold to about 1 ps.")
        report.add()
        report.add("   Mean register clock arrival, nominal: " + ", ".join(f"{name} {means[name]:.1f}" for name in LANES + ["u_corner_turn"]))
        report.add()
        report.add(f"   {'flag':<6} {'stall':<6} {'flag':>6} {'chan':>6} {'turn':>6} {'chan':>6} {'lane':>6} {'flag':>7} {'gate':>7} {'slack':>8}  worst endpoint")
        report.add(f"   {'lane':<6} {'lane':<6} {'':>6} {'in':>6} {'':>6} {'out':>6} {'':>6} {'lead':>7} {'lead':>7} {'':>8}")
        for (sender, receiver), pair in sorted(pairs.items()):
            row = min(pair["rows"], key=lambda item: item["slack"])
            report.add(
                f"   {sender:<6} {receiver:<6} {row['flag']:>6.0f} {row['channel_in']:>6.0f} {row['corner_turn']:>6.0f} "
                f"{row['channel_out']:>6.0f} {row['receiver']:>6.0f} {row['lead']:>7.0f} {row['gate_lead']:>7.0f} "
                f"{pair['slack']:>8.1f}  {row['endpoint']}"
            )
        report.add()
        report.add(f"   {'Budget row':<48} {'worst':>7} {'budget':>7}  {'result':<6} where")
        for key, label, budget in SEGMENTS:
            best = None
            for (sender, receiver), pair in pairs.items():
                for row in pair["rows"]:
                    if best is None or row[key] > best[0]:
                        best = (row[key], sender, receiver, row["endpoint"])
            value, sender, receiver, endpoint = best
            verdict = report.judge(value <= budget, f"stall loop: {label} {value:.1f} ps over {budget:.1f} ps")
            where = f"u_lane{sender} to u_lane{receiver}" + (f", {endpoint}" if key == "receiver" else "")
            report.add(f"   {label:<48} {value:>7.0f} {budget:>7.1f}  {verdict:<6} {where}")
        loop = min(pair["slack"] for pair in pairs.values())
        endpoints = sum(pair["endpoints"] for pair in pairs.values())
        verdict = report.judge(loop >= 0, "stall loop: negative slack")
        report.add(f"   {'Loop slack, derated (' + str(endpoints) + ' endpoint paths)':<48} {loop:>7.1f} {'0':>7}  {verdict}")
        report.add()

    # ---- Crossings ----
    crossed = [state for state in runs.values() if state["run"]["crossings"]]
    if crossed:
        corners = sorted({state["run"]["corner"].upper() for state in crossed})
        report.add(f"3  Hold at partition crossings, {' and '.join(corners)} (ps, worst three of each kind)")
        report.add()
        report.add(f"   {'mode':<6} {'crossing':<20} {'slack':>8}  result start -> end")
    for state in crossed:
        run = state["run"]
        if "crossings" not in state:
            report.add(f"   {run['mode']:<6} {'all':<20} {'-':>8}  FAIL")
            continue
        for key, label in CROSSINGS:
            for rank, (slack, start, end) in enumerate(state["crossings"][key][:3]):
                verdict = report.judge(slack >= 0, f"{run['name']}: hold {label} {slack:.2f} ps")
                shown = label if rank == 0 else ""
                report.add(f"   {run['mode']:<6} {shown:<20} {slack:>8.2f}  {verdict:<6} {start} -> {end}")
    if crossed:
        report.add()

    # ---- Clock insertion ----
    inserted = [state for state in runs.values() if "insertion" in state]
    if inserted:
        report.add("4  Clock insertion of clk_core by level (ps, register clock pins)")
        report.add()
        report.add("   The partitions' pins are delayed against the top's registers on purpose (specification,")
        report.add("   section 9.4), so the spread between levels is reported, not judged; the crossings")
        report.add("   above judge its effect.")
        report.add()
        report.add(f"   {'mode':<6} {'corner':<6} {'level':<14} {'registers':>9} {'min':>8} {'mean':>8} {'max':>8}")
        for state in inserted:
            run = state["run"]
            levels = state["insertion"]
            for level in ("top", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_corner_turn"):
                count, low, mean, high = levels[level]
                report.add(f"   {run['mode']:<6} {run['corner']:<6} {level:<14} {count:>9} {low:>8.1f} {mean:>8.1f} {high:>8.1f}")
            means = [levels[level][2] for level in levels]
            lows = [levels[level][1] for level in levels]
            highs = [levels[level][3] for level in levels]
            report.add(f"   {run['mode']:<6} {run['corner']:<6} {'across levels':<14} {'':>9} {min(lows):>8.1f} "
                       f"{'':>8} {max(highs):>8.1f}   means differ by {max(means) - min(means):.1f}")
        report.add()

    # ---- Port budget reference ----
    referenced = [state for state in runs.values() if "references" in state]
    if referenced:
        report.add("5  Reference of the top's port budgets (the top's own registers nearest their mean)")
        report.add()
        report.add("   In shift mode the arrivals are read with scan_en free, so the gated registers count, as")
        report.add("   they do in sign-off's reference there.")
        report.add()
        report.add(f"   {'mode':<6} {'corner':<6} {'clock':<9} {'registers':>9} {'mean':>8} {'off':>6}  reference pin")
        for state in referenced:
            run = state["run"]
            for clock, (pin, count, mean, distance) in state["references"].items():
                report.add(f"   {run['mode']:<6} {run['corner']:<6} {clock:<9} {count:>9} {mean:>8.1f} {distance:>6.2f}  {pin}")
        report.add()

    # ---- Verdict ----
    report.add("Warnings seen: " + ", ".join(
        f"{name} {' '.join(f'{number}x{len(lines)}' for number, lines in sorted(state['warnings'].items())) or 'none'}"
        for name, state in runs.items()))
    if report.failures:
        report.add(f"FLAT TIMING FAIL ({len(report.failures)} items)")
        for failure in report.failures:
            report.add(f"  {failure}")
    else:
        report.add("FLAT TIMING PASS")
    return report


def main():
    # --plant LEVEL=PS takes one partition's mean clock arrival PS earlier,
    # as if the top clocked it that much before the others, and writes
    # report_planted.txt: the negative run of the stall loop's budget rows
    arguments = sys.argv[1:]
    planted = None
    if len(arguments) == 3 and arguments[1] == "--plant":
        match = re.fullmatch(r"(u_lane[0-3]|u_corner_turn)=(-?\d+(?:\.\d+)?)", arguments[2])
        if not match:
            print(f"flat_timing_report.py: --plant takes LEVEL=PS, not {arguments[2]}")
            return 2
        planted = (match.group(1), float(match.group(2)))
        arguments = arguments[:1]
    if len(arguments) != 1:
        print("usage: flat_timing_report.py RUN_FOLDER [--plant LEVEL=PS]")
        return 2
    global PLANTED
    PLANTED = planted
    report = build(arguments[0])
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    name = "report_planted.txt" if planted else "report.txt"
    with open(os.path.join(arguments[0], name), "w") as handle:
        handle.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
