#!/usr/bin/env python3
"""Sorts failing path ends by class and prints the worst of each.

Reads the table of scripts/path_ends.tcl (slack, start, end, ...). A path
takes the first class whose start and end patterns both match.
"""

import argparse
import re
import sys

# class, start pattern, end pattern
CLASSES = [
    ("clock-gate enable", r".", r"/ENA$"),
    ("decode input", r"^dec_", r"."),
    ("dispatch output", r".", r"^dis_"),
    ("commit output", r".", r"^cmt_"),
    ("completion input", r"^exe_", r"."),
    ("macro read", r"u_bank\.u_(rename|retire)\.", r"."),
    ("macro write", r".", r"u_bank\.u_(rename|retire)\."),
    ("walk loop", r"u_recovery_walk\.", r"."),
    ("walk loop", r".", r"u_recovery_walk\."),
    ("completion fan-out", r"u_completion_input\.", r"u_rob_state\."),
    ("busy-table read", r".", r"u_rename_output\..*busy"),
    ("busy-table read", r"u_busy_table\.", r"."),
    ("map-table loop", r".", r"u_map_table\."),
    ("map-table loop", r"u_map_table\.", r"."),
    ("free list", r".", r"u_free_list\."),
    ("retire", r".", r"u_retire_control\.|u_rob_state\."),
    ("rename output", r".", r"u_rename_output\."),
    ("ring and counters", r"u_ring\.|u_counters\.|^ring_", r"."),
    ("other", r".", r"."),
]


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack", "start", "end"]:
            sys.exit(f"error: {path} does not start with slack, start, end")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"error: {path}:{number}: {len(fields)} fields, not {len(header)}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"error: {path}:{number}: slack {fields[0]!r} is no number")
            rows.append((slack, fields[1], fields[2]))
    return rows


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--examples", type=int, default=2, help="worst paths printed per class")
    args = parser.parse_args()

    rows = read(args.table)
    classes = {}
    for slack, start, end in rows:
        classes.setdefault(classify(start, end), []).append((slack, start, end))

    print(f"{'class':20s} {'ends':>6s} {'worst ps':>9s} {'total ps':>10s}")
    for name, paths in sorted(classes.items(), key=lambda item: min(path[0] for path in item[1])):
        paths.sort()
        print(f"{name:20s} {len(paths):6d} {paths[0][0]:9.1f} {sum(min(path[0], 0) for path in paths):10.1f}")
        for slack, start, end in paths[:args.examples]:
            print(f"    {slack:7.1f}  {start} -> {end}")
    print(f"{len(rows)} ends read")


if __name__ == "__main__":
    main()
