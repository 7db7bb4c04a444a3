#!/usr/bin/env python3
"""Decides whether the ECO's timing asks for repair.

The patch passes where every path through its new cells meets setup and
hold at both corners, and neither worst slack of the design falls below
that of the start database (or below zero where the start met it).
"""

import argparse
import re
import sys

WORST = re.compile(r"^eco: (\w+) worst setup slack (\S+), worst hold slack (\S+)$")
THROUGH = re.compile(r"^eco: (\w+) (setup|hold) slack through the new cells (\S+)$")


def read(path, through):
    worst = {}
    new = {}
    for line in open(path):
        line = line.strip()
        found = WORST.match(line)
        if found:
            worst = {"setup": float(found.group(2)), "hold": float(found.group(3))}
        found = THROUGH.match(line)
        if found:
            new[found.group(2)] = None if found.group(3) == "none" else float(found.group(3))
    if not worst:
        sys.exit(f"error: {path} gives no worst slack")
    if through and set(new) != {"setup", "hold"}:
        sys.exit(f"error: {path} gives no slack through the new cells")
    return worst, new


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--eco", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps of noise allowed against the start")
    args = parser.parse_args()

    failed = []
    for corner, start_log, eco_log in zip(("slow", "fast"), args.start, args.eco):
        start, _ = read(start_log, False)
        eco, new = read(eco_log, True)
        for check in ("setup", "hold"):
            floor = min(start[check], 0.0) - args.tolerance
            state = "met" if eco[check] >= floor else "WORSE"
            print(f"{corner} {check}: worst {eco[check]:.2f} ps against {start[check]:.2f} ps at the start, {state}")
            if state != "met":
                failed.append(f"{corner} {check} worst")
            if new[check] is None:
                print(f"{corner} {check}: no timed path through the new cells")
            else:
                state = "met" if new[check] >= 0 else "MISSED"
                print(f"{corner} {check}: {new[check]:.2f} ps through the new cells, {state}")
                if state != "met":
                    failed.append(f"{corner} {check} through the new cells")
    if failed:
        print("ECO TIMING asks for repair: " + ", ".join(failed))
        sys.exit(1)
    print("ECO TIMING PASS")


if __name__ == "__main__":
    main()
