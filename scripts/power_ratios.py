#!/usr/bin/env python3
"""Standard-cell power at idle and quarter load as a share of full load, from three sign-off power runs."""

import argparse
import concurrent.futures
import json
import subprocess
import sys
from pathlib import Path

RUNS = [("workload", "test=workload"), ("quarter", "test=quarter"), ("idle", "test=idle")]
LIMITS = {"quarter": 40.0, "idle": 15.0}
FIGURES = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj"]


def read_report(folder, name):
    report = folder / "report.json"
    if not report.exists():
        return None, [f"{name}: no {report}"]
    check = json.loads(report.read_text()).get("checks", {}).get("power", {})
    problems = []
    for item in check.get("items", []):
        if item.get("status") != "pass":
            problems.append(f"{name}: {item.get('name')} {item.get('status')}: {item.get('text', '')}")
    figures = {name: entry["value"] if isinstance(entry, dict) else entry
               for name, entry in check.get("figures", {}).items()}
    missing = [figure for figure in ("power_mw", "macro_power_mw") if not isinstance(figures.get(figure), (int, float))]
    if missing:
        return None, problems + [f"{name}: {report} has no {', '.join(missing)}"]
    return (figures, check.get("notes", [])), problems


def run_power(config, folder, name, workload, timeout_s):
    command = ["signoff", "run", config, "--only", "power", "--out", str(folder), "-D", f"workload={workload}"]
    print(" ".join(command), flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        return [f"{name}: no result after {timeout_s} s"]
    if result.returncode != 0:
        output = (result.stdout + result.stderr).strip().splitlines()
        return [f"{name}: signoff exited with {result.returncode}: " + " | ".join(output[-3:])]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/rename_retire_1300.toml")
    parser.add_argument("--out", default="build/signoff")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--reuse", action="store_true", help="read the report of an earlier run where there is one")
    parser.add_argument("--plusargs", action="store_true",
                        help="give the workloads as plusargs, for a bench that runs them only chained with others")
    args = parser.parse_args()
    runs = [(name, "+" + workload if args.plusargs else workload) for name, workload in RUNS]

    results = {}
    problems = []
    # the three runs go side by side, each in its own folder
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        started = []
        for name, workload in runs:
            folder = Path(args.out) / f"power-{name}"
            if not (args.reuse and (folder / "report.json").exists()):
                started.append(pool.submit(run_power, args.config, folder, name, workload, args.timeout))
        for future in started:
            problems += future.result()
    for name, workload in runs:
        result, found = read_report(Path(args.out) / f"power-{name}", name)
        problems += found
        if result:
            results[name] = result

    print()
    print(f"{'run':<9} {'total mW':>11} {'macro mW':>11} {'cells mW':>9} {'clock mW':>9} {'leakage mW':>10} "
          f"{'share %':>8} {'limit %':>8}")
    full = results.get("workload")
    full_cells = full[0]["power_mw"] - full[0]["macro_power_mw"] if full else None
    for name, _ in RUNS:
        if name not in results:
            print(f"{name:<9} {'no result':>11}")
            continue
        figures, _ = results[name]
        cells = figures["power_mw"] - figures["macro_power_mw"]
        share = 100.0 * cells / full_cells if full_cells else None
        limit = LIMITS.get(name)
        mark = "e" if figures["macro_power_mw"] > 0 else " "
        print(f"{name:<9} {figures['power_mw']:>9.2f} {mark} {figures['macro_power_mw']:>9.2f} {mark} {cells:>9.2f} "
              f"{figures.get('clock_power_mw', float('nan')):>9.2f} {figures.get('leakage_power_mw', float('nan')):>10.3f} "
              f"{share if share is not None else float('nan'):>8.1f} {limit if limit else '':>8}")
        if limit is not None and share is not None and share > limit:
            problems.append(f"{name}: standard-cell power is {share:.1f}% of full load, above {limit:.0f}%")
    print("e: estimate, because it rests on the macro power of Liberty and power.macro_mw")

    notes = []
    for name, (figures, run_notes) in results.items():
        notes += [note for note in run_notes if note not in notes]
        print(f"{name}: " + ", ".join(f"{figure} {figures[figure]:.4g}" for figure in FIGURES if figure in figures))
    for note in notes:
        print(f"note: {note}")

    if full_cells is None or full_cells <= 0:
        problems.append("no standard-cell power at full load to compare against")
    for problem in problems:
        print(f"error: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
