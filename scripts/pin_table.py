#!/usr/bin/env python3
"""Writes the pins of a routed DEF as table rows by edge and layer, with the outline and the supply straps."""

import argparse
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ["north", "east", "south", "west"]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"error: {path} has no units, die area or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        found = PIN_START.match(entry)
        placed = PLACEMENT.search(entry)
        shapes = RECT.findall(entry)
        if not (found and placed and shapes):
            sys.exit(f"error: cannot read the pin '{entry[:100]}'")
        name, _, rest = found.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        if placed.group(4) != "N":
            sys.exit(f"error: pin {name} has orientation {placed.group(4)}, which this table does not turn")
        x, y = int(placed.group(2)) / scale, int(placed.group(3)) / scale
        rects = [(layer, x + int(x0) / scale, y + int(y0) / scale, x + int(x1) / scale, y + int(y1) / scale)
                 for layer, x0, y0, x1, y1 in shapes]
        pins.append({"name": name, "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "rects": rects})
    if len(pins) != int(section.group(1)):
        sys.exit(f"error: PINS declares {section.group(1)} pins, {len(pins)} read")
    return die, pins


def edge_of(rect, die, limit):
    _, x0, y0, x1, y1 = rect
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > limit:
        return None
    return edge


def along(rect, edge):
    _, x0, y0, x1, y1 = rect
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


def split_bit(name):
    found = BIT.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bus_label(names, widths):
    buses = defaultdict(list)
    for name in names:
        bus, bit = split_bit(name)
        buses[bus] += [] if bit is None else [bit]
    labels = []
    for bus in sorted(buses):
        bits = sorted(buses[bus])
        if not bits:
            labels.append(f"``{bus}``")
        elif len(bits) == widths[bus] or bits == list(range(bits[0], bits[-1] + 1)):
            labels.append(f"``{bus}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{bus}[{bits[0]}]``")
        else:
            labels.append(f"``{bus}`` ({len(bits)} of {widths[bus]})")
    return ", ".join(labels)


def grid_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--edge-limit", type=float, default=0.5, help="um from the die edge that a signal pin may stand")
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    groups = defaultdict(list)
    supplies = defaultdict(list)
    problems = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies[pin["name"]] += pin["rects"]
            continue
        if len(pin["rects"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['rects'])} shapes")
            continue
        rect = pin["rects"][0]
        edge = edge_of(rect, die, args.edge_limit)
        if edge is None:
            problems.append(f"{pin['name']} stands off every edge")
            continue
        prefix = re.sub(r"\[\d+\]$", "", pin["name"])
        prefix = re.match(r"^[a-z]+_?", prefix).group(0)
        groups[(edge, rect[0], prefix)].append((pin["name"], along(rect, edge), rect))

    widths = defaultdict(int)
    prefixes = defaultdict(int)
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            widths[split_bit(pin["name"])[0]] += 1
            prefixes[re.match(r"^[a-z]+_?", pin["name"]).group(0)] += 1

    print(f"outline: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} pins")
    print()
    rows = []
    for edge in EDGES:
        for (group_edge, layer, prefix) in sorted(key for key in groups if key[0] == edge):
            members = groups[(group_edge, layer, prefix)]
            positions = [position for _, position, _ in members]
            rect = members[0][2]
            size = f"{(rect[3] - rect[1]) * 1000:.0f} x {(rect[4] - rect[2]) * 1000:.0f} nm"
            names = [name for name, _, _ in members]
            label = bus_label(names, widths)
            if len(names) == prefixes[prefix] and label.count("``") > 6:
                label = f"every ``{prefix}`` port"
            rows.append([edge, layer, label, len(members),
                         f"{min(positions):.3f} to {max(positions):.3f}", size])
    print(grid_table(["edge", "layer", "ports", "pins", "span (um)", "shape"], rows))
    print()

    rows = []
    for net in sorted(supplies):
        by_layer = defaultdict(list)
        for rect in supplies[net]:
            by_layer[rect[0]].append(rect)
        for layer, rects in sorted(by_layer.items()):
            vertical = all(r[4] - r[2] > r[3] - r[1] for r in rects)
            centres = sorted(((r[1] + r[3]) / 2 if vertical else (r[2] + r[4]) / 2) for r in rects)
            widths = {round((r[3] - r[1]) if vertical else (r[4] - r[2]), 3) for r in rects}
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            lengths = {(round(r[2], 3), round(r[4], 3)) if vertical else (round(r[1], 3), round(r[3], 3)) for r in rects}
            extent = " / ".join(f"{low:.3f} to {high:.3f}" for low, high in sorted(lengths))
            rows.append([net, layer, "vertical" if vertical else "horizontal", len(rects),
                         "/".join(f"{width:g}" for width in sorted(widths)),
                         "/".join(f"{pitch:g}" for pitch in sorted(pitches)) or "-",
                         f"{centres[0]:.3f} to {centres[-1]:.3f}", extent])
    print(grid_table(["net", "layer", "straps", "count", "width (um)", "pitch (um)", "centres (um)", "extent (um)"],
                     rows))

    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    sys.exit(1 if problems or not groups or not supplies else 0)


if __name__ == "__main__":
    main()
