#!/usr/bin/env python3
"""SHA-256 digest of a GDS file without its time stamps"""

import hashlib
import struct
import sys

# Records that carry modification and access times: BGNLIB and BGNSTR
STAMPED = {0x01, 0x05}


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        position += length
        records += 1
        if kind == 0x04:
            break
    return hasher.hexdigest(), records


def main():
    failed = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}")
            failed = 1
            continue
        print(f"{value}  {path} ({records} records)")
    return failed


if __name__ == "__main__":
    sys.exit(main())
