#!/usr/bin/env python3
import argparse
import mmap
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX",
    0x30: "BGNEXTN", 0x31: "ENDEXTN",
}
BGNLIB = 0x01
BGNSTR = 0x05
STRNAME = 0x06
ENDLIB = 0x04


class StreamError(Exception):
    pass


def records(path, data):
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise StreamError(f"{path}: ends at byte {offset} without ENDLIB")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or length % 2:
            raise StreamError(f"{path}: record at byte {offset} has length {length}")
        if offset + length > len(data):
            raise StreamError(f"{path}: {RECORD_NAMES.get(kind, hex(kind))} record at byte {offset} "
                              f"is cut off ({length} bytes, {len(data) - offset} left)")
        yield offset, length, kind
        offset += length
        if kind == ENDLIB:
            yield offset, None, None
            return


def compare(first_path, first, second_path, second):
    structure = "(library)"
    pairs = zip(records(first_path, first), records(second_path, second))
    for (offset, length, kind), (other_offset, other_length, other_kind) in pairs:
        if kind is None or other_kind is None:
            if kind is None and other_kind is None and first[offset:] == second[other_offset:]:
                return None
            return offset, "bytes after ENDLIB" if kind is None else RECORD_NAMES.get(kind, hex(kind)), structure
        record = first[offset:offset + length]
        other = second[other_offset:other_offset + other_length]
        # the dates are the whole body of BGNLIB and BGNSTR, so only the headers are compared
        same = record[:4] == other[:4] if kind in (BGNLIB, BGNSTR) else record == other
        if not same:
            return offset, RECORD_NAMES.get(kind, hex(kind)), structure
        if kind == STRNAME:
            structure = record[4:].rstrip(b"\0").decode("ascii", "replace")
    return None


def load(path):
    try:
        with open(path, "rb") as stream:
            return mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
    except ValueError:
        raise StreamError(f"{path} is empty")
    except OSError as error:
        raise StreamError(f"{path} cannot be read: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    try:
        first = load(arguments.first)
        second = load(arguments.second)
        difference = compare(arguments.first, first, arguments.second, second)
        # a stream that is cut off further on still makes the comparison fail as unreadable
        if difference:
            for _record in records(arguments.first, first):
                pass
            for _record in records(arguments.second, second):
                pass
    except StreamError as error:
        print(f"FAIL inputs: {error}")
        return 2

    if difference:
        offset, record, structure = difference
        print(f"DIFFERENT at byte {offset}: {record} record in structure {structure}")
        return 1
    print(f"SAME: {arguments.first} and {arguments.second} differ at most in their BGNLIB and BGNSTR dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
