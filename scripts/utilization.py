#!/usr/bin/env python3
"""Utilization of the core outside the north-east keep-out, for the netlist that entered layout and for placed or routed DEF."""

import argparse
import re
import sys

KEEPOUT_UM = 30.0
TARGET_PCT = 63.0
# the outline is rounded up to whole rows and sites, which costs a fraction of a point
TOLERANCE_PCT = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def read_lef(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "SIZE" and (macro or site):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    else:
                        sites[site] = size
                elif words[0] == "CLASS" and macro:
                    classes[macro] = " ".join(words[1:])
    if not sizes:
        raise SystemExit("error: the LEF files define no cells")
    return sizes, classes, sites


def kind(master, classes):
    found = classes.get(master, "")
    if found.startswith("BLOCK"):
        return "macro"
    if found.startswith(PHYSICAL_CLASSES):
        return "physical"
    return "cell"


def read_def(path, sites):
    """Core box from the rows, die box, and the placed components, in microns."""
    units = None
    die = None
    rows = []
    components = []
    with open(path) as text:
        statement = []
        in_components = False
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    site = words[2]
                    if site not in sites:
                        raise SystemExit(f"error: row site {site} of {path} is not in the LEF files")
                    x, y = int(words[3]), int(words[4])
                    count = int(words[words.index("DO") + 1]) * int(words[words.index("BY") + 1])
                    step = int(words[words.index("STEP") + 1])
                    rows.append((x, y, x + count * step, y + round(sites[site][1] * units)))
                elif words[0] == "COMPONENTS":
                    in_components = True
                    expected = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise SystemExit(f"error: cannot read the component statement {' '.join(statement[:6])}")
            name, master = statement[1], statement[2]
            place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                components.append((name, master, None))
            else:
                components.append((name, master, (int(statement[place + 2]), int(statement[place + 3]))))
            statement = []
        else:
            raise SystemExit(f"error: {path} has no complete COMPONENTS section")
    with open(path, "rb") as text:
        text.seek(0, 2)
        text.seek(max(0, text.tell() - 200))
        if b"END DESIGN" not in text.read():
            raise SystemExit(f"error: {path} does not end with END DESIGN")
    if units is None or die is None or not rows:
        raise SystemExit(f"error: {path} lacks UNITS, DIEAREA or ROW statements")
    if len(components) != expected:
        raise SystemExit(f"error: {path} announces {expected} components and holds {len(components)}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    scale = 1.0 / units
    return (tuple(v * scale for v in core), tuple(v * scale for v in die),
            [(name, master, (xy[0] * scale, xy[1] * scale) if xy else None) for name, master, xy in components])


def read_netlist(path):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    text = open(path).read()
    masters = [match.group(1) for match in pattern.finditer(text)
               if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg")]
    if not masters:
        raise SystemExit(f"error: no cell instances found in {path}")
    return masters


def area_of(masters, sizes, classes, source):
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise SystemExit(f"error: {source} uses cells without a LEF size: {', '.join(unknown[:5])}")
    totals = {"cell": 0.0, "macro": 0.0, "physical": 0.0}
    counts = {"cell": 0, "macro": 0, "physical": 0}
    for master in masters:
        group = kind(master, classes)
        totals[group] += sizes[master][0] * sizes[master][1]
        counts[group] += 1
    return totals, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="placed or routed DEF files")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist that entered layout")
    args = parser.parse_args()

    sizes, classes, sites = read_lef(args.lef)
    start, start_counts = area_of(read_netlist(args.netlist), sizes, classes, args.netlist)
    problems = []

    print(f"{'layout':<28} {'core um':>16} {'ratio':>6} {'free um2':>9} {'cells um2':>10} {'macros um2':>10} "
          f"{'start %':>8} {'layout %':>8}")
    for path in args.layouts:
        core, die, components = read_def(path, sites)
        name = path.split("/")[-1]
        width, height = core[2] - core[0], core[3] - core[1]
        free = width * height - KEEPOUT_UM * KEEPOUT_UM
        keepout = (core[2] - KEEPOUT_UM, core[3] - KEEPOUT_UM, core[2], core[3])

        unplaced = [component for component, _, xy in components if xy is None]
        if unplaced:
            problems.append(f"{name}: {len(unplaced)} components are not placed, first {unplaced[0]}")
        placed, _ = area_of([master for _, master, _ in components], sizes, classes, path)

        inside = []
        for component, master, xy in components:
            if xy is None:
                continue
            box = (xy[0], xy[1], xy[0] + sizes[master][0], xy[1] + sizes[master][1])
            if box[0] < keepout[2] - 1e-6 and box[2] > keepout[0] + 1e-6 and box[1] < keepout[3] - 1e-6 \
                    and box[3] > keepout[1] + 1e-6:
                inside.append(component)
        if inside:
            problems.append(f"{name}: {len(inside)} instances lie in the keep-out, first {inside[0]}")

        starting = 100.0 * (start["cell"] + start["macro"]) / free
        layout = 100.0 * (placed["cell"] + placed["macro"]) / free
        ratio = width / height
        print(f"{name:<28} {width:>7.2f} x {height:>6.2f} {ratio:>6.3f} {free:>9.1f} {placed['cell']:>10.1f} "
              f"{placed['macro']:>10.1f} {starting:>8.2f} {layout:>8.2f}")

        if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
            problems.append(f"{name}: the core is {ratio:.3f}:1, not {ASPECT}:1")
        if not TARGET_PCT - TOLERANCE_PCT <= starting <= TARGET_PCT:
            problems.append(f"{name}: starting utilization {starting:.2f}% is not within {TOLERANCE_PCT} points "
                            f"below {TARGET_PCT}%")
        if placed["macro"] != start["macro"]:
            problems.append(f"{name}: {placed['macro']:.1f} um2 of macros against {start['macro']:.1f} um2 in the netlist")
        if not (die[0] <= core[0] and core[2] <= die[2] and die[1] <= core[1] and core[3] <= die[3]):
            problems.append(f"{name}: the core does not lie inside the die")

    print(f"start: {start_counts['cell']} cells of {start['cell']:.1f} um2 and {start_counts['macro']} macros "
          f"of {start['macro']:.1f} um2 in {args.netlist}")
    print("layout %: standard cells and macros of the layout, without taps, fillers and decaps")
    for problem in problems:
        print(f"error: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
