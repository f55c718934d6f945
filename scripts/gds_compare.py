#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# record types whose payload is the library's or a structure's creation and modification dates
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    data = Path(path).read_bytes()
    found = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} has a length of {length}")
        payload = b"" if kind in DATED else data[offset + 4:offset + length]
        found.append((kind, payload))
        offset += length
        if kind == 0x0400:
            break
    if not found or found[-1][0] != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files record by record, apart from their dates.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--fault", action="store_true", help="move one point of the second file's last XY record by one unit first")
    arguments = parser.parse_args()
    try:
        first = records(arguments.first)
        second = records(arguments.second)
    except (OSError, ValueError) as error:
        print(f"FAIL gds_compare could not run: {error}")
        return 1
    if arguments.fault:
        index = max(index for index, (kind, _) in enumerate(second) if kind == 0x1003)
        payload = bytearray(second[index][1])
        payload[3] ^= 1
        second[index] = (0x1003, bytes(payload))
    for index, (one, other) in enumerate(zip(first, second)):
        if one != other:
            print(f"FAIL gds_compare: record {index} differs (type 0x{one[0]:04x} against 0x{other[0]:04x})")
            return 1
    if len(first) != len(second):
        print(f"FAIL gds_compare: {len(first)} records against {len(second)}")
        return 1
    dated = sum(1 for kind, _ in first if kind in DATED)
    print(f"PASS gds_compare: {len(first)} records equal, the dates of {dated} BGNLIB and BGNSTR records aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
