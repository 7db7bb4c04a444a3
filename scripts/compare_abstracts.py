#!/usr/bin/env python3
"""Compares the outline and the pins of two abstracts of one block.

Obstructions follow the cells and wires inside, so they are counted but not
compared.
"""

import argparse
import re
import sys


def read(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"error: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    pins = dict(re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M))
    if not pins:
        sys.exit(f"error: {path} holds no pin")
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    header = [line.strip() for line in body.split("\n")
              if re.match(r"\s*(CLASS|ORIGIN|SIZE|SYMMETRY|SITE|FOREIGN)\b", line)]
    if not any(line.startswith("SIZE") for line in header):
        sys.exit(f"error: {path} gives no size")
    shapes = len(re.findall(r"RECT", obstructions.group(1))) if obstructions else 0
    return name, header, pins, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    name_a, header_a, pins_a, shapes_a = read(args.before)
    name_b, header_b, pins_b, shapes_b = read(args.after)
    differences = []
    if name_a != name_b:
        differences.append(f"macro {name_a} against {name_b}")
    if header_a != header_b:
        differences.append(f"outline {header_a} against {header_b}")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_a or pin not in pins_b:
            differences.append(f"pin {pin} only in {'after' if pin not in pins_a else 'before'}")
        elif pins_a[pin].split() != pins_b[pin].split():
            differences.append(f"pin {pin} differs")
    print(f"{name_a}: {' '.join(h for h in header_a if h.startswith('SIZE'))}")
    print(f"pins: {len(pins_a)} before, {len(pins_b)} after, {sum(1 for d in differences if d.startswith('pin'))} differ")
    print(f"obstruction rectangles: {shapes_a} before, {shapes_b} after (not compared)")
    for difference in differences[:20]:
        print("  " + difference)
    if differences:
        print("ABSTRACTS DIFFER")
        sys.exit(1)
    print("ABSTRACTS EQUAL")


if __name__ == "__main__":
    main()
