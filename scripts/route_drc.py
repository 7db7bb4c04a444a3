#!/usr/bin/env python3
"""Violations left in a detailed router's DRC report (detailed_route -output_drc).

The report lists each violation as a 'violation type:' line, then its sources
and a 'bbox = (x1, y1) - (x2, y2) on Layer L' line. The check passes only on a
report that exists and lists none; a line of any other form fails it, so that
a report of another layout is not read as clean.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs: .*$")
BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's DRC report")
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        print(f"ROUTE DRC FAIL: {path} does not exist")
        return 1
    kinds = Counter()
    places = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = TYPE.match(line)
        if match:
            kinds[match.group(1)] += 1
            continue
        match = BOX.match(line)
        if match:
            places.append(f"({match.group(1)}, {match.group(2)}) on {match.group(5)}")
            continue
        if SOURCES.match(line):
            continue
        print(f"ROUTE DRC FAIL: {path}:{number}: unread line: {line.strip()}")
        return 1
    if len(places) != sum(kinds.values()):
        print(f"ROUTE DRC FAIL: {path}: {sum(kinds.values())} violations but {len(places)} places")
        return 1
    if kinds:
        print(f"ROUTE DRC FAIL: {sum(kinds.values())} violations in {path}: "
              + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()))
        for place in places[:10]:
            print(f"  {place}")
        return 1
    print(f"ROUTE DRC PASS: {path} lists no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
