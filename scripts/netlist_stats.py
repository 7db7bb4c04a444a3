#!/usr/bin/env python3
"""Clock-gated share of the flip-flops and SLVT share of the standard cells of a flat netlist."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONSTANT = re.compile(r"^(1'b[01]|1'h[01]|'[01]|logic_[01]\w*)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
MACROS = ("fakeregfile_64x64",)


def read(path):
    try:
        text = re.sub(r"//[^\n]*", "", open(path).read())
    except OSError as error:
        raise SystemExit(f"error: cannot read {path}: {error}")
    module = text.find("module ")
    if module < 0:
        raise SystemExit(f"error: {path} holds no module")
    if "endmodule" not in text[module:]:
        raise SystemExit(f"error: {path} ends inside its module")
    cells = []
    for master, name, body in INSTANCE.findall(text[module:]):
        if master in KEYWORDS:
            continue
        cells.append((master, name.strip(), {pin: net.strip() for pin, net in PIN.findall(body)}))
    if not cells:
        raise SystemExit(f"error: no cell instances found in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-gated", type=float, default=None, help="percent of flip-flops behind a clock gate")
    parser.add_argument("--max-slvt", type=float, default=None, help="percent of standard cells in SLVT")
    args = parser.parse_args()

    cells = read(args.netlist)

    # classes of instances
    standard = []
    physical = Counter()
    macros = Counter()
    unknown = Counter()
    for master, name, pins in cells:
        if master in MACROS:
            macros[master] += 1
        elif not FLAVOUR.search(master):
            unknown[master] += 1
        elif PHYSICAL.match(master):
            physical[master] += 1
        else:
            standard.append((master, name, pins))
    if unknown:
        names = ", ".join(sorted(unknown)[:5])
        raise SystemExit(f"error: {sum(unknown.values())} instances of cells that are neither kit cells nor macros: {names}")

    # clock gates and the repeaters between them and the flops
    tied = {net for master, _, pins in standard if master.startswith("TIE") for net in pins.values()}
    driver = {}
    for master, _, pins in standard:
        output = "GCLK" if GATE.match(master) else ("Y" if REPEATER.match(master) else None)
        if output and pins.get(output):
            driver[pins[output]] = (master, pins)

    flops = [(name, pins) for master, name, pins in standard if FLIP_FLOP.match(master)]
    latches = sum(1 for master, _, _ in standard if LATCH.match(master))
    gated = 0
    constant_enable = 0
    ungated = Counter()
    for name, pins in flops:
        net = pins.get("CLK")
        found = None
        for _ in range(64):
            found = driver.get(net)
            if found is None or GATE.match(found[0]):
                break
            net = found[1].get("A")
        if found is not None and GATE.match(found[0]):
            enable = found[1].get("ENA", "")
            if enable and not CONSTANT.match(enable) and enable not in tied:
                gated += 1
                continue
            constant_enable += 1
        ungated[re.sub(r"(\[\d+\])*(\$\S*)?$", "", name.lstrip("\\"))] += 1

    flavours = Counter(FLAVOUR.search(master).group(1) for master, _, _ in standard)
    if not flops or not standard:
        raise SystemExit("error: no flip-flops or no standard cells found")

    gated_pct = 100.0 * gated / len(flops)
    slvt_pct = 100.0 * flavours["SL"] / len(standard)
    print(f"flops {len(flops)} gated {gated} gated_pct {gated_pct:.2f} (constant enable {constant_enable}, latches {latches})")
    print(f"cells {len(standard)} " + " ".join(f"{key}:{value}" for key, value in sorted(flavours.items()))
          + f" slvt_pct {slvt_pct:.2f}")
    print(f"not counted: {sum(physical.values())} physical-only cells, {sum(macros.values())} macros")
    for register, count in ungated.most_common(5):
        print(f"  ungated {count:6d}  {register}")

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
