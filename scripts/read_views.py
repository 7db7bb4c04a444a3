#!/usr/bin/env python3
"""Compares the timing models in a top with the block's own timing, and checks the annotation and the abstract."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["dec_", "dis_", "exe_", "cmt_", "ring_", "scan_", "core_rst_n"]
CLOCKS = ["core_clk", "ring_clk"]
NUMBER = r"(-?\d+(?:\.\d+)?)"

NETLIST_LINES = {
    "annotation": re.compile(r"^annotation (unannotated|partially_unannotated) (\d+)$"),
    "listed": re.compile(r"^annotation listed (\d+) unloaded (\d+)$"),
    "loaded": re.compile(r"^loaded_unannotated (\S+)$"),
    "latency": re.compile(rf"^latency (\S+) mean {NUMBER} least {NUMBER} most {NUMBER} registers (\d+)$"),
    "reference": re.compile(rf"^reference (\S+) (\S+) early {NUMBER} late {NUMBER}$"),
    "internal": re.compile(rf"^internal (\S+) {NUMBER}$"),
    "slack": re.compile(rf"^slack (\S+) (max|min) (?:none|{NUMBER} (\S+))$"),
}
TOP_LINES = {
    "class": re.compile(rf"^lef class (\S+) size {NUMBER} {NUMBER}$"),
    "pins": re.compile(r"^pins lef (\d+) liberty (\d+) only_lef (\d+) only_liberty (\d+)$"),
    "unmatched": re.compile(r"^unmatched (\S+)$"),
    "slack": NETLIST_LINES["slack"],
    "period": re.compile(rf"^period u_block/(\S+) {NUMBER}$"),
}


def read_log(path, patterns, problems):
    found = {key: [] for key in patterns}
    if not path.exists():
        problems.append(f"no {path}")
        return found
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("VIEWS "):
            continue
        text = line[len("VIEWS "):]
        for key, pattern in patterns.items():
            match = pattern.match(text)
            if match:
                found[key].append(match.groups())
                break
        else:
            problems.append(f"{path.name}: cannot read '{line}'")
    return found


def slacks(rows):
    return {(group, side): (float(value) if value is not None else None, port)
            for group, side, value, port in rows}


def read_outline(path, problems):
    """Die size and placement blockages of the routed DEF, in um."""
    if not path.exists():
        problems.append(f"no {path}")
        return None, []
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not (units and die):
        problems.append(f"{path}: no units or die area")
        return None, []
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    keepouts = []
    for box in re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          section.group(1) if section else ""):
        keepouts.append(tuple(int(value) / scale for value in box))
    return (x1 - x0, y1 - y0), keepouts


def abstract_shapes(path, problems):
    """Obstruction and pin rectangles of the LEF macro by layer, in um."""
    if not path.exists():
        problems.append(f"no {path}")
        return {}
    shapes = {}
    layer = None
    for line in path.read_text().splitlines():
        found = re.match(r"^\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return shapes


def check_session(name, netlist, top, die, problems):
    counts = dict(netlist["annotation"])
    if set(counts) != {"unannotated", "partially_unannotated"} or len(netlist["listed"]) != 1:
        problems.append(f"{name}: no annotation report")
    else:
        listed, unloaded = (int(value) for value in netlist["listed"][0])
        if int(counts["partially_unannotated"]):
            problems.append(f"{name}: {counts['partially_unannotated']} partially unannotated drivers")
        if listed != int(counts["unannotated"]):
            problems.append(f"{name}: {counts['unannotated']} unannotated drivers reported, {listed} listed")
        if unloaded != listed:
            problems.append(f"{name}: {listed - unloaded} unannotated drivers have loads")
        print(f"{name}: {counts['unannotated']} drivers unannotated, {unloaded} of them without a load, "
              f"{counts['partially_unannotated']} partially annotated")
    for (pin,) in netlist["loaded"]:
        problems.append(f"{name}: unannotated driver with loads: {pin}")

    if len(top["class"]) != 1 or len(top["pins"]) != 1:
        problems.append(f"{name}: no abstract report in the top")
    else:
        kind, width, height = top["class"][0]
        lef_pins, liberty_pins, only_lef, only_liberty = (int(value) for value in top["pins"][0])
        print(f"{name}: abstract {kind} {float(width):.3f} x {float(height):.3f} um, {lef_pins} pins, "
              f"model {liberty_pins} pins")
        if kind != "BLOCK":
            problems.append(f"{name}: the abstract is of class {kind}")
        if only_lef or only_liberty or lef_pins != liberty_pins:
            problems.append(f"{name}: pins differ, {only_lef} only in the LEF and {only_liberty} only in the model")
        if die and (abs(float(width) - die[0]) > 0.001 or abs(float(height) - die[1]) > 0.001):
            problems.append(f"{name}: abstract {width} x {height} um, die {die[0]:.3f} x {die[1]:.3f} um")
    for (pin,) in top["unmatched"]:
        problems.append(f"{name}: pin in one view only: {pin}")

    latencies = {row[0]: row[1:] for row in netlist["latency"]}
    references = {row[0]: row[1:] for row in netlist["reference"]}
    for clock in CLOCKS:
        if clock not in latencies or clock not in references:
            problems.append(f"{name}: no register arrivals for {clock}")
            continue
        mean, least, most, count = latencies[clock]
        pin, early, late = references[clock]
        print(f"{name}: {clock} registers {count}, arrival mean {float(mean):.1f} ps, {float(least):.1f} to "
              f"{float(most):.1f}, reference {pin} early {float(early):.1f} late {float(late):.1f}")

    rows = []
    block = slacks(netlist["slack"])
    model = slacks(top["slack"])
    for group in GROUPS:
        for side in ("max", "min"):
            key = (group, side)
            if key not in block or key not in model or block[key][0] is None or model[key][0] is None:
                problems.append(f"{name}: no {side} slack for {group} in both sessions")
                continue
            rows.append([group, "setup" if side == "max" else "hold", block[key][0], model[key][0],
                         block[key][1], model[key][1]])
    internal = {clock: float(value) for clock, value in netlist["internal"]}
    periods = {clock: float(value) for clock, value in top["period"]}
    for clock in CLOCKS:
        if clock not in internal or clock not in periods:
            problems.append(f"{name}: no internal slack or minimum period for {clock}")
            continue
        rows.append([clock, "period", internal[clock], periods[clock], "registers", "minimum_period"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="folder of the read-back logs")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the outline and the keep-out")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--open-layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5"],
                        help="layers that the abstract leaves open over the keep-out")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--band", nargs=3, action="append", metavar=("CONDITION", "LOW", "HIGH"),
                        help="ps that the model's slack may lie below and above the block's, for each condition")
    parser.add_argument("--rst", action="store_true", help="also write the rows of the integration notes' table")
    args = parser.parse_args()
    bands = {condition: (float(low), float(high)) for condition, low, high in
             (args.band or [["budgets", "-15", "2"], ["bare", "-7", "2"]])}

    folder = Path(args.check)
    problems = []
    die, keepouts = read_outline(Path(args.def_file), problems)
    shapes = abstract_shapes(Path(args.lef), problems)
    if not keepouts:
        problems.append(f"{args.def_file} has no placement blockage for the keep-out")
    for x0, y0, x1, y1 in keepouts:
        covered = {}
        for layer in args.open_layers:
            inside = [rect for rect in shapes.get(layer, [])
                      if rect[0] < x1 and rect[2] > x0 and rect[1] < y1 and rect[3] > y0]
            if inside:
                covered[layer] = len(inside)
                problems.append(f"the abstract has {len(inside)} {layer} shapes over the keep-out, the first {inside[0]}")
        print(f"keep-out ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: "
              + (", ".join(f"{count} {layer} shapes" for layer, count in covered.items()) or
                 f"open in the abstract on {' '.join(args.open_layers)}"))

    results = {}
    for corner in args.corners:
        for condition in bands:
            name = f"{corner}_{condition}"
            netlist = read_log(folder / f"netlist_{name}.log", NETLIST_LINES, problems)
            top = read_log(folder / f"top_{name}.log", TOP_LINES, problems)
            for group, check, block_slack, model_slack, block_port, model_port in \
                    check_session(name, netlist, top, die, problems):
                results[(corner, condition, group, check)] = (block_slack, model_slack, block_port, model_port)

    print()
    print(f"{'corner':<6} {'condition':<9} {'group':<11} {'check':<6} {'block ps':>9} {'model ps':>9} {'diff':>7}  "
          f"{'worst port, block':<26} {'worst port, model':<26} state")
    for (corner, condition, group, check), (block_slack, model_slack, block_port, model_port) in results.items():
        low, high = bands[condition]
        difference = model_slack - block_slack
        state = "ok" if low <= difference <= high else "MISS"
        print(f"{corner:<6} {condition:<9} {group:<11} {check:<6} {block_slack:>9.2f} {model_slack:>9.2f} "
              f"{difference:>+7.2f}  {block_port:<26} {model_port:<26} {state}")
        if state != "ok":
            problems.append(f"{corner} {condition}: {group} {check} model {model_slack:.2f} ps against block "
                            f"{block_slack:.2f} ps, outside {low:+g} to {high:+g} ps")
    print("bands: " + ", ".join(f"{condition} {low:+g} to {high:+g} ps" for condition, (low, high) in bands.items()))

    if args.rst:
        labels = {"slow": "SS", "fast": "FF"}
        header = ["group", "check"]
        for corner in args.corners:
            label = labels.get(corner, corner)
            header += [f"{label} block", f"{label} model", f"{label} bare"]
        widths = [10, 6] + [max(9, len(cell)) for cell in header[2:]]
        rule = "  ".join("=" * width for width in widths)
        print()
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        keys = [(group, check) for (corner, condition, group, check) in results
                if corner == args.corners[0] and condition == "budgets"]
        for group, check in keys:
            cells = [group.replace("_", "\\_") if group.endswith("_") else group, check]
            for corner in args.corners:
                budgets = results.get((corner, "budgets", group, check))
                bare = results.get((corner, "bare", group, check))
                cells += [f"{budgets[0]:.1f}", f"{budgets[1]:.1f}"] if budgets else ["-", "-"]
                cells += [f"{bare[1] - bare[0]:+.1f}"] if bare else ["-"]
            print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        print(rule)
        print()

    for problem in problems:
        print(f"error: {problem}")
    print("VIEWS CHECK " + ("FAIL" if problems or not results else "PASS"))
    sys.exit(1 if problems or not results else 0)


if __name__ == "__main__":
    main()
