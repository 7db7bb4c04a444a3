#!/usr/bin/env python3
"""Union of the windows that the DRC deck ran on in several sign-off runs of one layout.

The runs' folders do not name their windows. Each drc/windowN.gds holds the
shapes that touch one window, so the window is found from the extent of its
small shapes, whose centre lies in exactly one window of the die's grid.
"""

import argparse
import concurrent.futures
import json
import math
import re
import struct
import sys
from pathlib import Path

WINDOW_UM = 10.0
SMALL_UM = 1.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

HEADER = struct.Struct(">HBB")
ENDLIB, UNITS, BOUNDARY, PATH, SREF, AREF, TEXT, WIDTH, XY, ENDEL, BOX = (
    0x04, 0x03, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0F, 0x10, 0x11, 0x2D)


class CoverageError(Exception):
    pass


def gds_real(raw):
    sign = -1.0 if raw[0] & 0x80 else 1.0
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / 2.0 ** 56
    return sign * mantissa * 16.0 ** exponent


def read_window(path):
    """Extent of all shapes and of the small ones, in um, of a flat window GDS."""
    data = path.read_bytes()
    um_per_unit = None
    element = None
    width = 0
    whole = [math.inf, math.inf, -math.inf, -math.inf]
    small = [math.inf, math.inf, -math.inf, -math.inf]
    shapes = 0
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind, _ = HEADER.unpack_from(data, position)
        if length < 4 or position + length > len(data):
            raise CoverageError(f"{path}: broken record at byte {position}")
        body = position + 4
        if kind == UNITS:
            um_per_unit = gds_real(data[body + 8:body + 16]) * 1e6
        elif kind in (BOUNDARY, PATH, BOX, TEXT):
            element = kind
            width = 0
        elif kind in (SREF, AREF):
            raise CoverageError(f"{path}: holds cell references, a flat window was expected")
        elif kind == WIDTH:
            width = abs(struct.unpack_from(">i", data, body)[0])
        elif kind == XY and element in (BOUNDARY, PATH, BOX):
            points = struct.unpack_from(f">{(length - 4) // 4}i", data, body)
            half = width // 2 if element == PATH else 0
            left, right = min(points[0::2]) - half, max(points[0::2]) + half
            bottom, top = min(points[1::2]) - half, max(points[1::2]) + half
            whole = [min(whole[0], left), min(whole[1], bottom), max(whole[2], right), max(whole[3], top)]
            if um_per_unit is None:
                raise CoverageError(f"{path}: shapes before the UNITS record")
            if (right - left) * um_per_unit <= SMALL_UM and (top - bottom) * um_per_unit <= SMALL_UM:
                small = [min(small[0], left), min(small[1], bottom), max(small[2], right), max(small[3], top)]
                shapes += 1
        elif kind == ENDEL:
            element = None
        elif kind == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        raise CoverageError(f"{path}: ends before ENDLIB")
    if shapes == 0:
        raise CoverageError(f"{path}: no shape of at most {SMALL_UM} um")
    return ([value * um_per_unit for value in whole], [value * um_per_unit for value in small])


def find_window(path, small, die):
    columns = math.ceil(round(die[2] - die[0], 6) / WINDOW_UM)
    rows = math.ceil(round(die[3] - die[1], 6) / WINDOW_UM)
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    x = ((small[0] + small[2]) / 2 - die[0]) / pitch_x
    y = ((small[1] + small[3]) / 2 - die[1]) / pitch_y
    column, row = int(x), int(y)

    # a centre near a window edge could belong to either window
    if not (0.1 < x - column < 0.9 and 0.1 < y - row < 0.9):
        raise CoverageError(f"{path}: centre of its shapes lies near a window edge ({x:.2f}, {y:.2f})")
    if not (0 <= column < columns and 0 <= row < rows):
        raise CoverageError(f"{path}: centre of its shapes lies off the die")
    return columns, rows, (column, row)


def read_run(folder, jobs):
    if not folder.is_dir():
        raise CoverageError(f"{folder}: no such folder")
    try:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
        notes = check["notes"]
        figures = check["figures"]
        status = check["status"]
        if not isinstance(notes, list) or not isinstance(figures, dict):
            raise TypeError("notes or figures of another form")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CoverageError(f"{folder}: cannot read the drc check of report.json ({error!r})")
    drawn = [match for match in map(NOTE.search, map(str, notes)) if match]
    if len(drawn) != 1:
        raise CoverageError(f"{folder}: the drc notes do not give the windows drawn")
    count, total = int(drawn[0].group(1)), int(drawn[0].group(2))
    if count == 0:
        raise CoverageError(f"{folder}: the deck ran on no window")

    paths = sorted((folder / "drc").glob("window*.gds"))
    if len(paths) != count:
        raise CoverageError(f"{folder}: {len(paths)} window GDS files, the report says {count}")
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        extents = list(pool.map(read_window, paths))

    # every window of a run carries the die's boundary
    dies = {tuple(round(value, 3) for value in whole) for whole, _ in extents}
    if len(dies) != 1:
        raise CoverageError(f"{folder}: the window GDS files disagree on the die: {sorted(dies)}")
    die = dies.pop()
    windows = set()
    for path, (_, small) in zip(paths, extents):
        columns, rows, window = find_window(path, small, die)
        if columns * rows != total:
            raise CoverageError(f"{folder}: a grid of {columns} x {rows} windows, the report says {total}")
        if window in windows:
            raise CoverageError(f"{path}: window {window} is drawn twice")
        windows.add(window)

    def value(name):
        entry = figures.get(name)
        return entry.get("value") if isinstance(entry, dict) else entry

    return {"folder": str(folder), "status": status, "violations": value("drc_violations"),
            "stock_markers": value("drc_stock_markers"), "die": die, "total": total,
            "grid": (columns, rows), "windows": sorted(windows)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="--out folders of sign-off runs with the drc check")
    parser.add_argument("--json", help="write the runs and the union here")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    parser.add_argument("--need", help="windows that must be drawn, 'column,row' first on each line")
    args = parser.parse_args()

    runs = []
    try:
        for folder in args.folders:
            runs.append(read_run(Path(folder), args.jobs))
    except CoverageError as error:
        print(f"error: {error}")
        return 1
    if len({(run["die"], run["grid"]) for run in runs}) != 1:
        print("error: the runs are not of one die")
        return 1

    columns, rows = runs[0]["grid"]
    total = runs[0]["total"]
    union = set()
    for run in runs:
        new = set(run["windows"]) - union
        union |= new
        print(f"{run['folder']}: drc {run['status']}, {len(run['windows'])} windows ({len(new)} new), "
              f"{run['violations']} violations, {run['stock_markers']} stock markers")
        print("  " + " ".join(f"{column},{row}" for column, row in run["windows"]))

    missed = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in union]
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), "
          f"grid {columns} x {rows} of {runs[0]['die'][2] / columns:.3f} x {runs[0]['die'][3] / rows:.3f} um")
    print("not covered: " + (" ".join(f"{column},{row}" for column, row in missed) or "none"))
    if args.json:
        Path(args.json).write_text(json.dumps({"runs": runs, "union": sorted(union), "missed": missed}, indent=1))
    if args.need:
        needed = []
        for line in open(args.need):
            if line.strip():
                column, row = line.split()[0].split(",")
                needed.append((int(column), int(row)))
        if not needed:
            print(f"error: {args.need} names no window")
            return 1
        open_windows = [window for window in needed if window not in union]
        print(f"needed: {len(needed) - len(open_windows)} of {len(needed)} drawn; not drawn: "
              + (" ".join(f"{column},{row}" for column, row in open_windows) or "none"))
        return 1 if open_windows else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
