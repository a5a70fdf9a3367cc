#!/usr/bin/env python3
"""Writes a short excerpt of a signoff run's report.json for a run record:
one line a check, the verdict and the recorded figures.

    python3 runs/report_excerpt.py build/signoff/NAME/report.json RECORD > runs/reports/signoff_RECORD_NAME.txt

RECORD is the run record's number, named in the excerpt's first line. Fails
on a report without a verdict or without checks.
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: report_excerpt.py REPORT_JSON RECORD")
    path, record = sys.argv[1], sys.argv[2]
    report = json.load(open(path))
    if "verdict" not in report or not report.get("checks"):
        sys.exit(f"{path}: no verdict or no checks")
    print(f"# Written by runs/report_excerpt.py from {path} of run record {record}")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = {"pass": "PASS", "fail": "FAIL", "open": "OPEN", "n/a": "N/A"}.get(
            check.get("status"), str(check.get("status")).upper())
        print(f"{status:5} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") != "pass":
                print(f"      {item.get('status')} {item.get('name')}: {item.get('text', '')}")
    print(f"verdict {report['verdict']}")
    figures = []
    for check in report["checks"].values():
        for key, figure in (check.get("figures") or {}).items():
            if isinstance(figure, dict) and figure.get("recorded"):
                figures.append(f"{key}={figure['value']:g}")
    print("figures: " + " ".join(figures))


if __name__ == "__main__":
    main()
