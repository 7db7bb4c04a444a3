#!/usr/bin/env python3
"""The DRC windows that hold a cell added by an ECO or a wire of a net it routed again.

The die is cut into the sign-off deck's grid: as many windows as 10 um
go into each side, of equal size.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the ECO's final DEF")
    parser.add_argument("--cells", required=True, help="the patch stage's list of added and removed cells")
    parser.add_argument("--nets", nargs="+", required=True, help="lists of the nets routed again")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    added = set()
    for line in open(args.cells):
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1])
    nets = set()
    for path in args.nets:
        nets.update(line.strip() for line in open(path) if line.strip())

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    escape = lambda name: name.replace("\\", "")
    columns = math.ceil(round(die[2] - die[0], 6) / WINDOW_UM)
    rows = math.ceil(round(die[3] - die[1], 6) / WINDOW_UM)
    pitch = ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows)

    def window(x, y):
        return (min(int((x - die[0]) / pitch[0]), columns - 1), min(int((y - die[1]) / pitch[1]), rows - 1))

    windows = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found_cells = 0
    for match in re.finditer(r"^\s*- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        if escape(match.group(1)) in added:
            found_cells += 1
            x, y = float(match.group(2)) / units, float(match.group(3)) / units
            windows.setdefault(window(x, y), set()).add("cell")
    if found_cells != len(added):
        sys.exit(f"error: {found_cells} of {len(added)} added cells found in {args.def_file}")

    section = text[text.index("\nNETS"):text.index("END NETS")]
    found_nets = 0
    for block in section.split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or escape(match.group(1)) not in nets:
            continue
        found_nets += 1
        for wire in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    # every window along the segment
                    steps = int(max(abs(x - last[0]), abs(y - last[1])) / 1.0) + 1
                    for step in range(steps + 1):
                        px = last[0] + (x - last[0]) * step / steps
                        py = last[1] + (y - last[1]) * step / steps
                        windows.setdefault(window(px, py), set()).add("wire")
                else:
                    windows.setdefault(window(x, y), set()).add("wire")
                last = (x, y)
    present = {escape(re.match(r"\s*- (\S+)", b).group(1)) for b in section.split(";") if re.match(r"\s*- (\S+)", b)}
    missing = sorted(n for n in nets if n not in present)
    print(f"{len(added)} added cells, {found_nets} rerouted nets with wires ({len(missing)} listed nets are gone: "
          f"{' '.join(missing[:8])})")
    with open(args.output, "w") as out:
        for column, row in sorted(windows):
            out.write(f"{column},{row} {'+'.join(sorted(windows[(column, row)]))}\n")
    print(f"{len(windows)} windows: " + " ".join(f"{c},{r}" for c, r in sorted(windows)))


if __name__ == "__main__":
    main()
