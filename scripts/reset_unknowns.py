#!/usr/bin/env python3
"""Registers that are still unknown after reset, from the activity of a four-state reset run."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Signals that may stay unknown through a reset, by hierarchical name. Both
# have no reset by design, and everything else must be known.
ALLOWED = [
    (re.compile(r"(^|\.)snapshot_value(\[\d+\])?$"), "snapshot data register, loaded only on a new request"),
    (re.compile(r"\.u_bank\.(rename_data|retire_data|u_rename\.read_data|u_retire\.read_data)(\[\d+\])?$"),
     "macro read data, unknown until the first read"),
]

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FLOP = re.compile(r"^(DFF|SDF)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_activity(path, scope):
    """Unknown time of every net under scope, by hierarchical name below it."""
    try:
        return parse_activity(path, scope)
    except (IndexError, ValueError):
        raise SystemExit(f"error: {path} ends early or holds a malformed entry")


def parse_activity(path, scope):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"error: cannot read {path}: {error}")
    if not text.lstrip().startswith("(SAIFILE"):
        raise SystemExit(f"error: {path} is not an activity file")
    tokens = TOKEN.findall(text)
    duration = None
    nets = {}
    path_stack = []
    kinds = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            head = tokens[index + 1] if index + 1 < len(tokens) else ""
            if head == "DURATION":
                duration = int(tokens[index + 2])
                kinds.append("other")
                index += 3
                continue
            if head == "INSTANCE":
                names = []
                index += 2
                while tokens[index] != "(" and tokens[index] != ")":
                    names.append(tokens[index])
                    index += 1
                path_stack.append(unescape(names[-1]) if names else "")
                kinds.append("instance")
                continue
            if head == "NET" and kinds and kinds[-1] == "instance":
                kinds.append("net")
                index += 2
                continue
            if kinds and kinds[-1] == "net":
                name = unescape(head)
                times = {}
                index += 2
                while tokens[index] == "(":
                    key, value = tokens[index + 1], tokens[index + 2]
                    if tokens[index + 3] != ")":
                        raise SystemExit(f"error: cannot read the activity of {name}")
                    times[key] = int(value)
                    index += 4
                if tokens[index] != ")" or "TX" not in times:
                    raise SystemExit(f"error: cannot read the activity of {name}")
                index += 1
                if path_stack[:len(scope)] == scope:
                    nets[".".join(path_stack[len(scope):] + [name])] = times["TX"]
                continue
            kinds.append("other")
            index += 2
            continue
        if token == ")":
            if not kinds:
                raise SystemExit(f"error: unbalanced parentheses in {path}")
            if kinds.pop() == "instance":
                path_stack.pop()
        index += 1
    if kinds:
        raise SystemExit(f"error: {path} ends early")
    if not duration:
        raise SystemExit(f"error: {path} covers no time")
    if not nets:
        raise SystemExit(f"error: {path} holds no net under {'.'.join(scope)}")
    return duration, nets


def read_flops(path):
    """Output net of every flip-flop of a flat netlist, by instance name."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    start = text.find("module ")
    if start < 0:
        raise SystemExit(f"error: {path} holds no module")
    flops = {}
    for master, name, body in INSTANCE.findall(text[start:]):
        if not FLOP.match(master):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body) if net}
        output = pins.get("QN") or pins.get("Q")
        if not output:
            raise SystemExit(f"error: flop {name} has no output net")
        flops[unescape(name)] = output
    if not flops:
        raise SystemExit(f"error: no flip-flops found in {path}")
    return flops


def register(name):
    """Register of a signal or flop, without bit index and synthesis suffix."""
    name = re.sub(r"\$\S*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity file (SAIF) from the end of reset to the end of the run")
    parser.add_argument("--scope", default="rename_retire_reset_tb.dut", help="instance path of the design")
    parser.add_argument("--netlist", help="flat netlist of the run, to judge flip-flops rather than every signal")
    args = parser.parse_args()

    duration, nets = read_activity(args.activity, args.scope.split("."))
    if args.netlist:
        flops = read_flops(args.netlist)
        missing = sorted(name for name, net in flops.items() if net not in nets)
        if missing:
            print(f"error: {len(missing)} flop outputs are not in {args.activity}, first {missing[0]}")
            return 1
        signals = {name: nets[net] for name, net in flops.items()}
        kind = "flops"
    else:
        signals = nets
        kind = "signals"

    unknown = {name: time for name, time in signals.items() if time > 0}
    allowed = Counter()
    failing = Counter()
    for name in unknown:
        reason = next((reason for pattern, reason in ALLOWED if pattern.search(re.sub(r"\$\S*$", "", name))), None)
        if reason:
            allowed[reason] += 1
        else:
            failing[register(name)] += 1

    print(f"{len(signals)} {kind} over {duration / 1000:.1f} ns after reset, {len(unknown)} unknown at some time")
    for reason, count in sorted(allowed.items()):
        print(f"  allowed  {count:6d}  {reason}")
    for name, count in sorted(failing.items()):
        print(f"  unknown  {count:6d}  {name}")
    if failing:
        print(f"error: {sum(failing.values())} {kind} in {len(failing)} registers or signals stay unknown after reset")
        return 1
    print("no register is unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
