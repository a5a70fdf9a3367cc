#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py : IR drop estimate and SLVT share runner
# -----------------------------------------------------------------------------
"""Static IR drop estimate and SLVT share of a placed or routed level."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().parent / "ir_estimate.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
BANK = "fakeram_256x128"
PARTITIONS = ("noe_lane", "noe_corner_turn")
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================
def read_limits(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        drop = float(limits["limits"]["ir_drop_pct"])
        bank_mw = float(limits["power"]["macro_mw"][BANK])
    except KeyError as missing:
        raise CheckError(f"{path.name} has no {missing}")
    return path, drop, bank_mw


def read_specification():
    text = (ROOT / "doc" / "specification.rst").read_text()
    share = re.search(r"^Each partition \(M6 pins to cells\)\s+([\d.]+)%\s*$", text, re.M)
    slvt = re.search(r"must stay at or below\s+([\d.]+)% of the standard cells", text)
    if not share:
        raise CheckError("specification: no partition row in the static IR drop table")
    if not slvt:
        raise CheckError("specification: no SLVT limit")
    return float(share.group(1)), float(slvt.group(1))


def read_platform():
    config = (PLATFORM / "config.mk").read_text()
    voltage = re.search(r"^export\s+TC_VOLTAGE\s*=\s*([\d.]+)\s*$", config, re.M)
    if not voltage:
        raise CheckError("platform config.mk: no TC_VOLTAGE")
    return float(voltage.group(1))


def read_vt(level):
    config = (ROOT / "flow" / level / "config.mk").read_text()
    found = re.search(r"^export\s+ASAP7_USE_VT\s*=\s*(.+)$", config, re.M)
    if not found:
        raise CheckError(f"flow/{level}/config.mk: no ASAP7_USE_VT")
    tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    return " ".join(tags[vt] for vt in found.group(1).split())


def strip_bank_power(build):
    """Run-time copy of the bank view without leakage and internal power."""
    text = (PLATFORM / "lib" / "NLDM" / f"{BANK}.lib").read_text()
    text, leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*$\n", "", text, flags=re.M)
    kept = []
    position = 0
    groups = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise CheckError("bank view: unbalanced internal_power group")
        kept.append(text[position:match.start()])
        position = index + 1
        groups += 1
    kept.append(text[position:])
    if leakage != 1 or groups == 0:
        raise CheckError(f"bank view: expected one leakage figure and power groups, found {leakage} and {groups}")
    copy = build / f"{BANK}.nopower.lib"
    copy.write_text("".join(kept))
    return copy


# =============================================================================
# OpenROAD run
# =============================================================================
def run_openroad(args, build, settings):
    # Without NOE_FLOW the constraints hold scan_en at 0, the functional mode
    environment = dict(os.environ, **settings)
    environment.pop("NOE_FLOW", None)
    log = build / "openroad.log"
    metrics = build / "metrics.json"
    for stale in [log, metrics, build / "figures.txt", build / "vdd_voltage.csv", build / "vss_voltage.csv"]:
        stale.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
               "-metrics", str(metrics), "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out after {TIMEOUT_S} s")
    text = log.read_text()
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR|Error:", line)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit status {result.returncode}"
        raise CheckError(f"openroad failed: {detail} (see {log})")
    return text, metrics


def read_figures(build):
    figures = {}
    for line in (build / "figures.txt").read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def read_ir_reports(log):
    reports = {}
    pattern = re.compile(
        r"Net\s+: (\S+)\n.*?Total power\s+: (\S+) W\n\s*Supply voltage\s+: (\S+) V\n"
        r"\s*Worstcase voltage: (\S+) V\n.*?Worstcase IR drop: (\S+) V\n\s*Percentage drop\s+: (\S+) %", re.S)
    for net, power, supply, _, drop, percent in pattern.findall(log):
        reports[net] = {"power": float(power), "supply": float(supply), "drop": float(drop),
                        "percent": float(percent)}
    return reports


def worst_terminal(path, ground):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{path.name} is empty")
    pick = max if ground else min
    row = pick(rows, key=lambda row: float(row["Voltage"]))
    instances = {row["Instance"] for row in rows}
    return row, len(instances)


# =============================================================================
# Report
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="noe_lane, noe_corner_turn or noe_top")
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--sdc", help="default constraints/LEVEL.func.sdc")
    parser.add_argument("--activity", type=float, default=0.1, help="transitions per clock cycle")
    parser.add_argument("--propagate", action="store_true",
                        help="set the activity on the inputs and propagate it, instead of on every net")
    parser.add_argument("--slvt-only", action="store_true", help="SLVT share alone (levels without a grid)")
    parser.add_argument("--plant", choices=["banks", "slvt"],
                        help="negative run: ten times the bank power, or every LVT cell made SLVT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="default build/checks/ir_estimate/LEVEL[.plant]")
    args = parser.parse_args()

    name = args.level + (f".{args.plant}" if args.plant else "")
    build = Path(args.out) if args.out else ROOT / "build" / "checks" / "ir_estimate" / name
    build.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = []
    measured = False

    def say(text=""):
        lines.append(text)
        print(text)

    def item(label, passed, text):
        say(f"{'PASS' if passed else 'FAIL'}  {label:<22} {text}")
        if not passed:
            failed.append(label)

    try:
        db = Path(args.db).resolve()
        if not db.is_file():
            raise CheckError(f"no database {db}")
        spec_pct, slvt_limit = read_specification()
        settings = {"IR_OUT": str(build), "IR_DB": str(db), "IR_PLANT": args.plant or "",
                    "IR_MODE": "slvt" if args.slvt_only else "full", "IR_BANK": BANK}
        say(f"level      {args.level}{'  (planted: ' + args.plant + ')' if args.plant else ''}")
        say(f"database   {db}")

        if not args.slvt_only:
            # The top is fed from bumps and has a share of its own
            if args.level not in PARTITIONS:
                raise CheckError(f"the drop estimate covers {' and '.join(PARTITIONS)}; use --slvt-only")
            limits_path, limit_pct, bank_mw = read_limits(args.level)
            supply = read_platform()
            sdc = Path(args.sdc).resolve() if args.sdc else ROOT / "constraints" / f"{args.level}.func.sdc"
            if not sdc.is_file():
                raise CheckError(f"no constraints {sdc}")
            if args.plant == "banks":
                bank_mw *= 10
            settings.update({"IR_SDC": str(sdc), "IR_VT": read_vt(args.level),
                             "IR_BANK_LIB": str(strip_bank_power(build)),
                             "IR_BANK_MW": str(bank_mw), "IR_SUPPLY_V": str(supply),
                             "IR_ACTIVITY": str(args.activity),
                             "IR_ACTIVITY_SCOPE": "input" if args.propagate else "global"})
            say(f"sdc        {sdc.relative_to(ROOT) if sdc.is_relative_to(ROOT) else sdc}")
            say(f"libraries  ASAP7 TT NLDM ({settings['IR_VT']} VT), {BANK}.lib without its power groups")
            nets = "inputs, propagated" if args.propagate else "every net but the clocks"
            say(f"power      activity {args.activity} per cycle on {nets}, clocks from the SDC, {bank_mw:g} mW per bank")
            say(f"supply     VDD {supply} V (platform TC_VOLTAGE), fed at the M6 block pins, setRC.tcl resistances")
            say(f"limits     {spec_pct}% (specification, section 12), {limit_pct}% ({limits_path.relative_to(ROOT)})")

        log, metrics = run_openroad(args, build, settings)
        figures = read_figures(build)
        say()

        # SLVT share
        cells = figures.get("standard_cells", 0)
        if cells <= 0:
            raise CheckError("no standard cells counted")
        share = 100.0 * figures["slvt_cells"] / cells
        item("SLVT share", share <= slvt_limit,
             f"{share:.2f}% ({figures['slvt_cells']:.0f} of {cells:.0f} standard cells), limit {slvt_limit:g}%")

        if not args.slvt_only:
            if figures.get("done") != 1:
                raise CheckError("the run stopped before the IR analysis ended")
            if figures["open_supply_pins"] != 0:
                raise CheckError(f"{figures['open_supply_pins']:.0f} supply pins open after global_connect")
            if figures["cells_without_liberty"] != 0:
                raise CheckError(f"{figures['cells_without_liberty']:.0f} instances without a Liberty cell")
            if figures["banks"] <= 0 or figures["bank_internal_power_w"] != 0:
                raise CheckError("no banks, or the bank view still has power of its own")
            warnings = [line for line in log.splitlines() if line.startswith("[WARNING PSM")]
            if warnings:
                raise CheckError(f"PDNSim: {warnings[0]}")

            reports = read_ir_reports(log)
            if set(reports) != {"VDD", "VSS"}:
                raise CheckError(f"IR reports found for {sorted(reports)} only")
            with open(metrics) as handle:
                values = json.load(handle)

            # Power
            # PDNSim reports the fixed bank figure, and its currents add the
            # switching of the banks' output nets, which report_power gives them.
            output_w = figures["bank_switching_power_w"]
            cell_w = figures["cell_power_w"] - output_w
            bank_w = figures["bank_power_w"]
            total_mw = 1000 * (cell_w + bank_w)
            say(f"power      total {total_mw:.2f} mW: cells {1000 * cell_w:.2f} mW "
                f"(sequential {1000 * figures['sequential_power_w']:.2f}, "
                f"combinational {1000 * figures['combinational_power_w']:.2f}, "
                f"clock {1000 * figures['clock_power_w']:.2f}), "
                f"banks {1000 * bank_w:.2f} mW ({figures['banks']:.0f} x {bank_mw:g}, "
                f"and {1000 * output_w:.3f} mW on their output nets)")
            for net, report in reports.items():
                if abs(1000 * report["power"] - total_mw) > 0.01 * total_mw:
                    raise CheckError(f"PDNSim saw {1000 * report['power']:.1f} mW on {net}, "
                                     f"expected {total_mw:.1f} mW")

            # Drop per net
            for net in ("VDD", "VSS"):
                key = f"design_powergrid__drop__worst__net:{net}__corner:default"
                if key not in values:
                    raise CheckError(f"metrics have no {key}")
                drop_mv = 1000 * float(values[key])
                if abs(drop_mv - 1000 * reports[net]["drop"]) > 0.01 * drop_mv + 0.01:
                    raise CheckError(f"{net}: metric and report disagree")
                terminal, fed = worst_terminal(build / f"{net.lower()}_voltage.csv", net == "VSS")
                if fed != figures["supplied_instances"]:
                    raise CheckError(f"{net}: {fed} instances reach the grid of "
                                     f"{figures['supplied_instances']:.0f} with supply pins")
                terminal_mv = 1000 * (float(terminal["Voltage"]) if net == "VSS"
                                      else supply - float(terminal["Voltage"]))
                pct = 100 * drop_mv / (1000 * supply)
                where = (f"worst cell pin {terminal_mv:.2f} mV at ({float(terminal['X location']):.2f}, "
                         f"{float(terminal['Y location']):.2f}) um, {terminal['Instance']}")
                item(f"{net} drop", pct <= min(spec_pct, limit_pct),
                     f"{drop_mv:.2f} mV = {pct:.2f}% of {supply} V, limit {min(spec_pct, limit_pct):g}%; {where}")
            measured = True
    except (CheckError, OSError, ValueError, KeyError) as error:
        item("run", False, str(error))

    say()
    if measured:
        stage = "a placement database, " if "place" in Path(args.db).name else ""
        say(f"ESTIMATE on {stage}typical corner, typical-only bank view, default activity")
    say("RESULT " + ("PASS" if not failed else "FAIL (" + ", ".join(failed) + ")"))
    (build / "report.txt").write_text("\n".join(lines) + "\n")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
