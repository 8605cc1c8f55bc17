#!/usr/bin/env python3
# GDS digest with the timestamps cleared

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access times, twelve 2-byte integers
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    """Return the SHA-256 of a GDS stream with every library and structure timestamp set to zero."""
    hasher = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: cut short in a record header after {records} records")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: record {records} is cut short")
            if kind in DATED_RECORDS:
                if len(body) != 24:
                    raise ValueError(f"{path}: dated record {records} holds {len(body)} bytes, not 24")
                body = bytes(24)
                dated += 1
            hasher.update(header)
            hasher.update(body)
            records += 1
            if kind == 0x0400:
                break
    if records == 0 or dated == 0:
        raise ValueError(f"{path}: {records} records and {dated} dated ones, which is no GDS library")
    return hasher.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description="digest GDS files with their timestamps cleared")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        try:
            value, records, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds digest: ERROR: {error}", file=sys.stderr)
            return 2
        print(f"{value}  {path}  ({records} records, {dated} timestamps cleared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
