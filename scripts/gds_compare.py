#!/usr/bin/env python3
"""Compare two GDSII streams record by record, with their dates left out.

A stream carries the time it was written in each BGNLIB and BGNSTR record,
so two streams of the same layout differ in bytes. This reads both files
record by record, blanks the twelve date words of those records, and
compares every other record byte for byte. Equal records mean equal cells,
shapes, layers, texts and placements in the same order, which is stricter
than a shape comparison. It prints GDS EQUAL and exits 0, or names the
first record that differs and exits 1; a file that can't be read as a
stream exits 2.
"""
import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
RECORD_NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
                0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
                0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
                0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x19: "STRING"}


class StreamError(Exception):
    pass


def records(path):
    """Yields (offset, record type, body with dates blanked) for each record."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            # a stream may be padded with zeros after ENDLIB
            if any(data[offset:]):
                raise StreamError(f"{path}: data after ENDLIB at byte {offset}")
            return
        if offset + 4 > len(data):
            raise StreamError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise StreamError(f"{path}: record of length {length} at byte {offset} runs past the file")
        body = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if len(body) != 24:
                raise StreamError(f"{path}: {RECORD_NAMES[kind]} at byte {offset} has {len(body)} bytes, not 24")
            body = bytes(24)
        yield offset, kind, data[offset + 3:offset + 4] + body
        if kind == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise StreamError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    counts = {}
    try:
        first = records(args.first)
        second = records(args.second)
        index = 0
        while True:
            a = next(first, None)
            b = next(second, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                shorter = args.first if a is None else args.second
                print(f"GDS DIFFER: {shorter} ends after {index} records, the other goes on")
                return 1
            if a[1] != b[1] or a[2] != b[2]:
                name = RECORD_NAMES.get(a[1], hex(a[1]))
                print(f"GDS DIFFER: record {index} ({name}) at bytes {a[0]} and {b[0]}")
                return 1
            counts[a[1]] = counts.get(a[1], 0) + 1
            index += 1
    except StreamError as error:
        print(f"error: {error}")
        return 2
    except OSError as error:
        print(f"error: {error}")
        return 2
    if not counts.get(ENDLIB):
        print("error: no records compared")
        return 2
    summary = ", ".join(f"{counts.get(k, 0):,} {RECORD_NAMES[k]}" for k in (BGNSTR, BOUNDARY_KIND, 0x09, 0x0A, 0x0C))
    print(f"GDS EQUAL: {index:,} records with dates left out ({summary})")
    return 0


BOUNDARY_KIND = 0x08

if __name__ == "__main__":
    sys.exit(main())
