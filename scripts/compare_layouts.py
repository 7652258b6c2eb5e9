#!/usr/bin/env python3
"""Compare a level's rebuilt layout files with another build's."""

import argparse
import pathlib
import struct
import sys

# GDS records whose data holds the time a library or cell was written
TIME_RECORDS = {0x0102, 0x0502}
FILES = ["route/{level}.def", "route/{level}.v", "route/{level}.gds", "views/{level}.lef",
         "views/{level}.SS.lib", "views/{level}.TT.lib", "views/{level}.FF.lib"]


def gds_records(data):
    """Yield each GDS record as (type, data), with the time stamps blanked."""
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, bytes(len(body)) if kind in TIME_RECORDS else body
        offset += length


def same_gds(first, second):
    """Tell whether two GDS files hold the same records but for their time stamps."""
    left = list(gds_records(first.read_bytes()))
    right = list(gds_records(second.read_bytes()))
    if len(left) != len(right):
        return False, f"{len(left)} records against {len(right)}"
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return False, f"record {index} differs (type {a[0]:#06x})"
    return True, f"{len(left)} records equal, time stamps aside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="level to compare, such as ldpc_engine")
    parser.add_argument("--build", required=True, help="this build folder")
    parser.add_argument("--other", required=True, help="the other build folder")
    args = parser.parse_args()

    failed = 0
    for level in args.level:
        for pattern in FILES:
            name = pattern.format(level=level)
            mine = pathlib.Path(args.build) / level / name
            theirs = pathlib.Path(args.other) / level / name
            if not mine.is_file() or not theirs.is_file():
                print(f"compare {level} {name}: FAIL (missing {mine if not mine.is_file() else theirs})")
                failed += 1
                continue
            if mine.read_bytes() == theirs.read_bytes():
                print(f"compare {level} {name}: PASS (byte for byte)")
            elif name.endswith(".gds"):
                try:
                    equal, detail = same_gds(mine, theirs)
                except ValueError as error:
                    equal, detail = False, str(error)
                print(f"compare {level} {name}: {'PASS' if equal else 'FAIL'} ({detail})")
                failed += not equal
            else:
                print(f"compare {level} {name}: FAIL (the files differ)")
                failed += 1
    print(f"{len(args.level) * len(FILES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
