#!/usr/bin/env python3
# GDS digest without time stamps
# Prints the sha256 of a GDSII stream with the modification and access times of the library and of
# every structure set to zero, so that two writes of the same layout at different times compare equal.

import hashlib
import struct
import sys

STAMPED = {0x0102, 0x0502}


def digest(path):
    hasher = hashlib.sha256()
    records = 0
    stamped = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds_digest: FAIL {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds_digest: FAIL {path} has a record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in STAMPED and length == 28:
            record = record[:4] + bytes(24)
            stamped += 1
        hasher.update(record)
        records += 1
        position += length
        if kind == 0x0400:
            break
    if stamped == 0:
        raise SystemExit(f"gds_digest: FAIL {path} has no library or structure header")
    return hasher.hexdigest(), records, stamped


for path in sys.argv[1:]:
    value, records, stamped = digest(path)
    print(f"gds_digest: {value}  {path} ({records} records, {stamped} time stamps cleared)")
if len(sys.argv) < 2:
    raise SystemExit("gds_digest: FAIL name one or more GDS files")
