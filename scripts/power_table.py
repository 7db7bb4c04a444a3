#!/usr/bin/env python3
"""Writes the power table rows of the integration notes from the sign-off power runs of the three workloads."""

import argparse
import json
import sys
from pathlib import Path

RUNS = [("idle", "test=idle"), ("quarter", "test=quarter"), ("full", "test=workload")]
FOLDERS = {"idle": "power-idle", "quarter": "power-quarter", "full": "power-workload"}


def figure(figures, name):
    entry = figures.get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    return value if isinstance(value, (int, float)) else None


def read_run(folder):
    report = folder / "report.json"
    if not report.exists():
        return None, [f"no {report}"]
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("power")
    if not check:
        return None, [f"{report} has no power check"]
    problems = [f"{report}: {item.get('name')} {item.get('status')}" for item in check.get("items", [])
                if item.get("status") != "pass"]
    figures = check.get("figures", {})
    values = {name: figure(figures, name) for name in ("power_mw", "macro_power_mw", "workload_ns")}
    missing = [name for name, value in values.items() if value is None]
    if missing:
        problems.append(f"{report} has no {', '.join(missing)}")
    return (values, check.get("notes", [])), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/signoff", help="folder that holds the power runs")
    args = parser.parse_args()

    problems = []
    rows = []
    notes = []
    for name, workload in RUNS:
        result, found = read_run(Path(args.out) / FOLDERS[name])
        problems += found
        if not result or found:
            continue
        values, run_notes = result
        cells = values["power_mw"] - values["macro_power_mw"]
        rows.append([name, f"``{workload}``", f"{cells:.2f}", f"{values['macro_power_mw']:.2f} (e)",
                     f"{values['power_mw']:.2f} (e)", f"{values['workload_ns']:g}"])
        notes += [note for note in run_notes if note not in notes]

    header = ["workload", "testbench", "standard cells (mW)", "macros (mW)", "total (mW)", "window (ns)"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    for note in notes:
        print(f"note: {note}", file=sys.stderr)
    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    sys.exit(1 if problems or len(rows) != len(RUNS) else 0)


if __name__ == "__main__":
    main()
