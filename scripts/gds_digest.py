#!/usr/bin/env python3
import hashlib
import struct
import sys

# SHA-256 of a GDSII stream with the library and structure dates blanked, so
# that two streams of one layout written at different times compare equal
DATED_RECORDS = {0x01, 0x05}


def digest(path):
    data = open(path, "rb").read()
    summary = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"FAIL gds_digest: {path}: record header cut short at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"FAIL gds_digest: {path}: bad record length {length} at byte {position}")
        record = bytearray(data[position:position + length])
        if kind in DATED_RECORDS:
            record[4:] = bytes(len(record) - 4)
        summary.update(record)
        records += 1
        position += length
        if kind == 0x04:
            break
    if records == 0 or kind != 0x04:
        raise SystemExit(f"FAIL gds_digest: {path}: no end-of-library record")
    return summary.hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
