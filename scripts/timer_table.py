#!/usr/bin/env python3
"""Compares sign-off's slack on its reported paths with the flow timer's slack at the same ends.

With --list, writes the end pins of sign-off's setup and hold reports for
end_slacks.tcl. With --flow, reads that script's log and prints the table.
"""

import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s.*?\s([\^v])\s(\S+)\s\(")
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_report(path, check):
    ends = []
    last_pin = None
    taken = True
    for number, line in enumerate(open(path), 1):
        if line.startswith("Startpoint:"):
            last_pin = None
            taken = False
        match = PIN_LINE.match(line)
        if match:
            last_pin = match.group(2)
        if "data arrival time" in line and not taken:
            if last_pin is None:
                sys.exit(f"error: {path}:{number}: a path without its end pin")
            ends.append([check, last_pin, None])
            taken = True
        slack = SLACK_LINE.match(line)
        if slack:
            if not ends or ends[-1][2] is not None:
                sys.exit(f"error: {path}:{number}: a slack without its path")
            ends[-1][2] = float(slack.group(1)) * 1000.0
    if not ends or any(end[2] is None for end in ends):
        sys.exit(f"error: {path} gives no complete path")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", required=True, help="sign-off's setup report at one corner")
    parser.add_argument("--hold", required=True, help="sign-off's hold report at one corner")
    parser.add_argument("--list", help="write the end list here")
    parser.add_argument("--flow", help="log of end_slacks.tcl")
    args = parser.parse_args()

    ends = read_report(args.setup, "setup") + read_report(args.hold, "hold")
    if args.list:
        with open(args.list, "w") as out:
            for check, pin, _ in ends:
                out.write(f"{check}\t{pin}\n")
        print(f"{args.list}: {len(ends)} ends")
    if args.flow:
        flow = {}
        for line in open(args.flow):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "ENDS" and len(fields) == 4:
                try:
                    flow[(fields[1], fields[2])] = float(fields[3])
                except ValueError:
                    sys.exit(f"error: {args.flow}: slack {fields[3]!r} is no number")
        missing = [pin for check, pin, _ in ends if (check, pin) not in flow]
        if missing:
            sys.exit(f"error: {args.flow} lacks {len(missing)} ends, such as {missing[0]}")
        print(f"{'check':6s} {'sign-off':>9s} {'flow':>9s} {'flow-s/o':>9s}  end")
        for check, pin, slack in ends:
            print(f"{check:6s} {slack:9.1f} {flow[(check, pin)]:9.1f} {flow[(check, pin)] - slack:9.1f}  {pin}")


if __name__ == "__main__":
    main()
