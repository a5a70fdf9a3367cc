#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py : top's static IR drop at the partitions' pins, and the summed drop
# -----------------------------------------------------------------------------
"""Static IR drop of the routed top from its bumps to the partitions' M6 pins,
with each partition's current drawn evenly through the vias that land on its
pins, and the sum of that drop and each partition's own drop.

Power is the sign-off run's: the top's cells from its instance listing, each
partition from its own run (the figure power_mw), and each partition's own
drop is its run's figure ir_drop_pct. Limits are the specification's table of
drop shares (Power). A missing input, an unread figure or a failed solver run
fails the check."""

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
SCRIPT = Path(__file__).resolve().parent / "ir_top.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PARTITIONS = {"u_lane0": "noe_lane", "u_lane1": "noe_lane", "u_lane2": "noe_lane",
              "u_lane3": "noe_lane", "u_corner_turn": "noe_corner_turn"}
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def read_shares():
    text = (ROOT / "doc" / "specification.rst").read_text()
    shares = {}
    for key, label in [("top", r"Top \(bumps to partition M6 pins\)"),
                       ("partition", r"Each partition \(M6 pins to cells\)"),
                       ("sum", r"Worst path, top plus one partition")]:
        found = re.search(rf"^{label}\s+([\d.]+)%\s*$", text, re.M)
        if not found:
            raise CheckError(f"specification: no row '{label}' in the static IR drop table")
        shares[key] = float(found.group(1))
    return shares


def read_supply():
    config = (FLOW_HOME / "platforms" / "asap7" / "config.mk").read_text()
    found = re.search(r"^export\s+TC_VOLTAGE\s*=\s*([\d.]+)\s*$", config, re.M)
    if not found:
        raise CheckError("platform config.mk: no TC_VOLTAGE")
    return float(found.group(1))


def read_sources():
    with open(ROOT / "signoff" / "noe_top.power.toml", "rb") as handle:
        power = tomllib.load(handle)
    words = []
    for net in ("VDD", "VSS"):
        points = power.get("power", {}).get("sources", {}).get(net)
        if not points:
            raise CheckError(f"noe_top.power.toml: no sources for {net}")
        for layer, x, y in points:
            words += [net, layer, f"{x}", f"{y}"]
    return words


def read_run(level, signoff):
    path = signoff / level / "report.json"
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    try:
        return float(figures["power_mw"]), float(figures["ir_drop_pct"])
    except KeyError as missing:
        raise CheckError(f"{path}: no figure {missing}")


def worst(path, ground):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{path.name} is empty")
    by_partition = {}
    for row in rows:
        name = row["Instance"]
        if not name.startswith("noe_ir_sink_"):
            continue
        partition = re.sub(r"^noe_ir_sink_V(DD|SS)_(.+)_\d+$", r"\2", name)
        volts = float(row["Voltage"])
        keep = max if ground else min
        by_partition[partition] = keep(by_partition.get(partition, volts), volts)
    cells = [float(row["Voltage"]) for row in rows if not row["Instance"].startswith("noe_ir_sink_")]
    return by_partition, (max if ground else min)(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed top database")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"),
                        help="folder of the levels' sign-off runs")
    parser.add_argument("--plant", action="store_true", help="negative run: ten times each partition's power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="default build/checks/ir_top[.plant]")
    args = parser.parse_args()

    build = Path(args.out) if args.out else ROOT / "build" / "checks" / ("ir_top.plant" if args.plant else "ir_top")
    build.mkdir(parents=True, exist_ok=True)
    lines, failed = [], []

    def say(text=""):
        lines.append(text)
        print(text)

    def item(label, passed, text):
        say(f"{'PASS' if passed else 'FAIL'}  {label:<30} {text}")
        if not passed:
            failed.append(label)

    try:
        db = Path(args.db).resolve()
        if not db.is_file():
            raise CheckError(f"no database {db}")
        signoff = Path(args.signoff)
        shares = read_shares()
        supply = read_supply()
        listing = signoff / "noe_top" / "power" / "instances.tsv"
        if not listing.is_file():
            raise CheckError(f"no instance power listing {listing}")
        runs = {level: read_run(level, signoff) for level in sorted(set(PARTITIONS.values()))}
        scale = 10.0 if args.plant else 1.0
        blocks = []
        for inst, level in PARTITIONS.items():
            blocks += [inst, f"{runs[level][0] * scale / 1000.0}"]
        say(f"database   {db}")
        say(f"power      top cells from {listing}; partitions "
            + ", ".join(f"{level} {runs[level][0] * scale:.2f} mW" for level in runs)
            + (" (planted: ten times)" if args.plant else ""))
        say(f"supply     {supply} V; feed points from signoff/noe_top.power.toml")

        environment = dict(os.environ, IR_DB=str(db), IR_OUT=str(build), IR_POWER=str(listing),
                           IR_BLOCKS=" ".join(blocks), IR_SOURCES=" ".join(read_sources()),
                           IR_SUPPLY_V=str(supply), FLOW_HOME=str(FLOW_HOME))
        for stale in [build / "figures.txt", build / "vdd_voltage.csv", build / "vss_voltage.csv",
                      build / "ir_top.odb"]:
            stale.unlink(missing_ok=True)
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
        for stage in ("build", "solve"):
            stage_log = build / f"openroad.{stage}.log"
            try:
                with open(stage_log, "w") as handle:
                    result = subprocess.run(command, cwd=ROOT, env=dict(environment, IR_STAGE=stage),
                                            stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise CheckError(f"openroad ({stage}) timed out after {TIMEOUT_S} s")
            text = stage_log.read_text()
            errors = [line for line in text.splitlines() if re.match(r"\[ERROR|Error:", line)]
            if result.returncode != 0 or errors:
                raise CheckError(f"openroad ({stage}) failed: {errors[0] if errors else result.returncode} "
                                 f"(see {stage_log})")
        figures = dict(line.split() for line in (build / "figures.txt").read_text().splitlines())
        if figures.get("done") != "1":
            raise CheckError("the solver run did not finish (no 'done' figure)")
        if float(figures["unknown_cells"]) != 0:
            raise CheckError(f"{figures['unknown_cells']} cells of the power listing are not in the database")
        for net in ("VDD", "VSS"):
            for inst in PARTITIONS:
                if int(figures.get(f"sinks_{net}_{inst}", "0")) == 0:
                    raise CheckError(f"no sinks on {net} under {inst}")
        say(f"cells      {figures['powered_cells']} top cells with power, "
            f"{float(figures['top_cell_power_w']) * 1000:.2f} mW")
        say(f"sinks      " + ", ".join(f"{inst} {figures['sinks_VDD_' + inst]}/{figures['sinks_VSS_' + inst]}"
                                       for inst in PARTITIONS) + " (VDD/VSS vias onto M6)")
        say("")
        for net, ground in (("VDD", False), ("VSS", True)):
            partitions, cells = worst(build / f"{net.lower()}_voltage.csv", ground)
            if set(partitions) != set(PARTITIONS):
                raise CheckError(f"{net}: no voltage for {sorted(set(PARTITIONS) - set(partitions))}")
            cell_pct = 100.0 * (cells if ground else supply - cells) / supply
            item(f"{net} top cells", cell_pct <= shares["top"], f"{cell_pct:.2f}% (at most {shares['top']}%)")
            for inst, volts in partitions.items():
                top_pct = 100.0 * (volts if ground else supply - volts) / supply
                own = runs[PARTITIONS[inst]][1]
                item(f"{net} top at {inst} pins", top_pct <= shares["top"],
                     f"{top_pct:.2f}% (at most {shares['top']}%)")
                item(f"{net} sum at {inst}", top_pct + own <= shares["sum"],
                     f"{top_pct:.2f}% + own {own:.2f}% = {top_pct + own:.2f}% (at most {shares['sum']}%)")
    except CheckError as error:
        say(f"FAIL  {'check could not run':<30} {error}")
        failed.append("run")

    say("")
    say(f"RESULT {'FAIL' if failed else 'PASS'}" + (f" ({len(failed)} items)" if failed else ""))
    (build / "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
