"""Clear the dates of a GDS file, so that one database always gives the same bytes."""

import argparse
import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED = (BGNLIB, BGNSTR)

# Both records hold two dates of six 2-byte words (modified, accessed).
DATE_BYTES = 24


def records(data, path):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        yield position, length, kind
        if kind == ENDLIB:
            return
        position += length
    raise ValueError(f"{path}: no end of library record")


def clear_dates(data, path):
    cleared = 0
    dated = 0
    first = True
    for position, length, kind in records(data, path):
        if first and kind != HEADER:
            raise ValueError(f"{path}: not a GDS file")
        first = False
        if kind in DATED:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: date record of {length} bytes at byte {position}")
            body = slice(position + 4, position + length)
            if any(data[body]):
                dated += 1
                data[body] = bytes(DATE_BYTES)
            cleared += 1
    return cleared, dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", help="write the cleared copy here")
    parser.add_argument("--check", action="store_true", help="fail if any date is set")
    options = parser.parse_args()
    if not options.out and not options.check:
        parser.error("give --out or --check")

    with open(options.gds, "rb") as handle:
        data = bytearray(handle.read())
    try:
        records_seen, dated = clear_dates(data, options.gds)
    except ValueError as error:
        print(f"FAIL gds dates: {error}")
        return 1

    if options.check:
        if dated:
            print(f"FAIL gds dates: {options.gds}: {dated} of {records_seen} library and structure records dated")
            return 1
        print(f"PASS gds dates: {options.gds}: {records_seen} records, none dated")
        return 0

    # Written beside the target and renamed, so that a failed write leaves no newer partial file.
    partial = options.out + ".partial"
    with open(partial, "wb") as handle:
        handle.write(data)
    os.replace(partial, options.out)
    print(f"gds dates: {options.out}: {dated} of {records_seen} library and structure records cleared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
