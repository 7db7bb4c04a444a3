#!/usr/bin/env python3
"""Outline of rename_retire, frozen at RTL freeze, and its utilization.

At the freeze the core held the cells and macros at 63% utilization outside
the north-east keep-out, so core area = (cells + macros) / 0.63 + 900 um2,
at a width to height ratio of 1.6. That gave a core of 194.40 x 121.50 um,
which stands since; a later netlist only changes the utilization.
"""

import argparse
import gzip
import math
import re
import sys

UTILIZATION = 0.63
KEEPOUT = 30.0
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# the core edge stays on the macro grid (8 rows), so that macros flush with
# the south edge keep their M4 pins on track
MARGIN = 2.16

# core outline at RTL freeze
FROZEN_WIDTH = 194.40
FROZEN_HEIGHT = 121.50


def read_sizes(lef_files):
    sizes = {}
    kinds = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    kinds[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return sizes, kinds


def count_cells(netlist, sizes, kinds):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    cells = 0
    cell_area = 0.0
    macros = 0
    macro_area = 0.0
    unknown = set()
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            if master not in sizes:
                unknown.add(master)
                continue
            if kinds.get(master) == "BLOCK":
                macros += 1
                macro_area += sizes[master]
            else:
                cells += 1
                cell_area += sizes[master]
    return cells, cell_area, macros, macro_area, unknown


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True, help="make include with DIE_AREA and CORE_AREA")
    args = parser.parse_args()

    sizes, kinds = read_sizes(args.lef)
    cells, cell_area, macros, macro_area, unknown = count_cells(args.netlist, sizes, kinds)
    if unknown:
        sys.exit("floorplan: cells without a LEF size: " + " ".join(sorted(unknown)))
    if macros != 16:
        sys.exit(f"floorplan: expected 16 macros, found {macros}")

    core_area = (cell_area + macro_area) / UTILIZATION + KEEPOUT * KEEPOUT
    fitted_height = snap_up(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    fitted_width = snap_up(fitted_height * ASPECT, SITE_WIDTH)
    width = FROZEN_WIDTH
    height = FROZEN_HEIGHT
    die_width = round(width + 2 * MARGIN, 3)
    die_height = round(height + 2 * MARGIN, 3)
    utilization = (cell_area + macro_area) / (width * height - KEEPOUT * KEEPOUT)

    print(f"cells            {cells:10d}   {cell_area:10.1f} um2")
    print(f"macros           {macros:10d}   {macro_area:10.1f} um2")
    print(f"core target                  {core_area:10.1f} um2, {fitted_width:.3f} x {fitted_height:.3f} um at 63%")
    print(f"core             {width:.3f} x {height:.3f} um  ({width * height:.1f} um2, ratio {width / height:.3f})")
    print(f"die              {die_width:.3f} x {die_height:.3f} um")
    print(f"utilization      {100 * utilization:.2f} % of the core outside the keep-out")

    with open(args.output, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {MARGIN} {MARGIN} {round(MARGIN + width, 3)} {round(MARGIN + height, 3)}\n")


if __name__ == "__main__":
    main()
