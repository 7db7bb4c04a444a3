#!/usr/bin/env python3
"""Holds the layout flow's results to the landing rules, against signoff/pending."""

import argparse
import re
import sys


def pending_keys(path):
    keys = {}
    with open(path) as rows:
        for line in rows:
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                keys[key] = reason.strip()
    return keys


def section(text, name):
    match = re.search(rf"GATE {name} begin\n(.*?)GATE {name} end", text, re.S)
    if not match:
        raise SystemExit(f"error: the {name} section is missing from the gate log")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="gate log at the slow corner")
    parser.add_argument("--fast", required=True, help="gate log at the fast corner")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    open_items = pending_keys(args.pending)
    findings = []

    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        text = open(path).read()
        figures = dict(re.findall(r"^GATE (\w+) (-?[\d.eE+-]+)$", text, re.M))
        for name in ("setup_wns", "hold_wns", "unrouted_nets", "floating_supply_pins"):
            if name not in figures:
                raise SystemExit(f"error: {name} missing from {path}")
        slack = "setup_wns" if corner == "slow" else "hold_wns"
        value = float(figures[slack])
        print(f"{corner:5} {slack} {value:.2f} ps")
        if value < 0:
            findings.append((f"flow_{slack}", f"{value:.1f} ps at the {corner} corner"))

        if corner == "slow":
            sdc = section(text, "sdc")
            unmatched = [line for line in sdc.splitlines() if re.search(r"(not found|matches nothing|no such)", line, re.I)]
            if unmatched:
                findings.append(("flow_sdc_unmatched", f"{len(unmatched)} constraint lines match nothing: {unmatched[0][:120]}"))
            check = section(text, "check_setup")
            unconstrained = [line for line in check.splitlines() if line.strip() and not line.startswith("[INFO")]
            if unconstrained:
                findings.append(("flow_unconstrained", f"{len(unconstrained)} lines from check_setup: {unconstrained[0][:120]}"))
            placement = section(text, "placement")
            if re.search(r"(violation|overlap|illegal|ERROR)", placement, re.I):
                findings.append(("flow_placement", placement.strip().splitlines()[0][:160]))
            if int(float(figures["unrouted_nets"])):
                findings.append(("flow_unrouted_nets", f"{figures['unrouted_nets']} nets without wires"))
            if int(float(figures["floating_supply_pins"])):
                findings.append(("flow_supply", f"{figures['floating_supply_pins']} supply pins on no net"))

    drc = open(args.drc).read()
    markers = len(re.findall(r"violation type", drc, re.I))
    print(f"router DRC markers {markers}")
    if markers:
        findings.append(("flow_router_drc", f"{markers} markers"))

    failed = 0
    for key, text in findings:
        if key in open_items:
            print(f"open   {key}: {text} (pending: {open_items[key]})")
        else:
            print(f"FAIL   {key}: {text}")
            failed += 1
    print("flow gate " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
