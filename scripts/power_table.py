#!/usr/bin/env python3
"""Writes the power tables of the integration notes from the sign-off power runs of the three workloads."""

import argparse
import json
import sys
from pathlib import Path

from macro_access import AccessError, access_rates, macro_power_mw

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
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        return None, [f"{report} does not parse: {error}"]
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
        return None, problems
    return (values, check.get("notes", [])), problems


def percent(values):
    low, high = min(values), max(values)
    if high - low < 0.0005:
        return f"{sum(values) / len(values):.1%}"
    return f"{low:.1%} to {high:.1%}"


def print_table(header, rows):
    # a header cell may take two lines, the second one a continuation row
    depth = max(len(cell) for cell in header)
    header_lines = [[cell[line] if line < len(cell) else "" for cell in header] for line in range(depth)]
    widths = [max(len(row[column]) for row in header_lines + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    print(rule)
    for line in header_lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/signoff", help="folder that holds the power runs")
    args = parser.parse_args()

    problems = []
    notes = []
    results = {}
    for name, _ in RUNS:
        folder = Path(args.out) / FOLDERS[name]
        result, found = read_run(folder)
        problems += found
        if not result:
            continue
        values, run_notes = result
        notes += [note for note in run_notes if note not in notes]
        try:
            macros = access_rates(folder, values["workload_ns"])
        except (AccessError, OSError) as error:
            problems.append(str(error))
            continue
        results[name] = (values, macros)

    sets = {name: sorted(macro.name for macro in macros) for name, (_, macros) in results.items()}
    if len({tuple(names) for names in sets.values()}) > 1:
        problems.append("the power runs do not hold the same macros: "
                        + ", ".join(f"{name} {len(names)}" for name, names in sets.items()))

    for note in notes:
        print(f"note: {note}", file=sys.stderr)
    if problems or len(results) != len(RUNS):
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        sys.exit(1)

    # power by workload
    power_rows = []
    for name, workload in RUNS:
        values, macros = results[name]
        cells = values["power_mw"] - values["macro_power_mw"]
        by_access = sum(macro.power_mw for macro in macros)
        upper = sum(macro_power_mw(macro.upper_rate) for macro in macros)
        print(f"note: {name}: with every write in a cycle of its own the macros would draw {upper:.2f} mW, "
              f"{upper - by_access:.2f} mW more", file=sys.stderr)
        power_rows.append([name, f"``{workload}``", f"{cells:.2f}",
                           f"{values['macro_power_mw']:.2f} (e)", f"{values['power_mw']:.2f} (e)",
                           f"{by_access:.2f} (e)", f"{cells + by_access:.2f} (e)", f"{values['workload_ns']:g}"])
    print_table([["workload"], ["testbench"], ["standard", "cells (mW)"], ["macros,", "sign-off (mW)"],
                 ["total,", "sign-off (mW)"], ["macros by", "access (mW)"], ["total by", "access (mW)"],
                 ["window (ns)"]], power_rows)
    print()

    # access rates by macro group
    rate_rows = []
    for name, _ in RUNS:
        _, macros = results[name]
        for group in dict.fromkeys(macro.group for macro in macros):
            members = [macro for macro in macros if macro.group == group]
            rate_rows.append([name, f"{group} ({len(members)})", percent([macro.read for macro in members]),
                              percent([macro.write for macro in members]),
                              percent([macro.rate for macro in members])])
    print_table([["workload"], ["macros"], ["read"], ["write"], ["access rate"]], rate_rows)


if __name__ == "__main__":
    main()
