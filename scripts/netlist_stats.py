#!/usr/bin/env python3
"""Clock-gate coverage and threshold-flavour shares of a flat gate netlist."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CONSTANT = re.compile(r"^(1'b[01]|1'h[01]|'[01]|logic_[01]\w*)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def read(path):
    text = open(path).read()
    module = text.find("module ")
    if module < 0:
        raise SystemExit(f"error: {path} holds no module")
    cells = []
    for match in INSTANCE.finditer(text[module:]):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((master, name, dict(PIN.findall(body))))
    if not cells:
        raise SystemExit(f"error: no cell instances found in {path}")
    return cells


def tie_nets(cells):
    tied = set()
    for master, _, pins in cells:
        if master.startswith("TIE"):
            tied.update(pins.values())
    return tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-gated", type=float, default=None)
    parser.add_argument("--max-slvt", type=float, default=None)
    args = parser.parse_args()

    cells = read(args.netlist)
    tied = tie_nets(cells)
    driver = {}
    for master, name, pins in cells:
        output = "GCLK" if GATE.match(master) else ("Y" if REPEATER.match(master) else None)
        if output and output in pins:
            driver[pins[output]] = (master, pins)

    flops = [pins for master, _, pins in cells if FLOP.match(master)]
    gated = 0
    for pins in flops:
        net = pins.get("CLK")
        for _ in range(64):
            found = driver.get(net)
            if found is None:
                break
            master, source = found
            if GATE.match(master):
                enable = source.get("ENA", "")
                if enable and not CONSTANT.match(enable) and enable not in tied:
                    gated += 1
                break
            net = source.get("A")

    flavours = Counter()
    for master, _, _ in cells:
        found = FLAVOUR.search(master)
        if found:
            flavours[found.group(1)] += 1
    total = sum(flavours.values())
    if not flops or not total:
        raise SystemExit("error: no flip-flops or no kit cells found")

    gated_pct = 100.0 * gated / len(flops)
    slvt_pct = 100.0 * flavours["SL"] / total
    print(f"flops {len(flops)} gated {gated} gated_pct {gated_pct:.2f}")
    print(f"cells {total} " + " ".join(f"{key}:{value}" for key, value in sorted(flavours.items())) + f" slvt_pct {slvt_pct:.2f}")

    failed = False
    if args.min_gated is not None and gated_pct < args.min_gated:
        print(f"FAIL gated flops {gated_pct:.2f}% below {args.min_gated}%")
        failed = True
    if args.max_slvt is not None and slvt_pct > args.max_slvt:
        print(f"FAIL SLVT cells {slvt_pct:.2f}% above {args.max_slvt}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
