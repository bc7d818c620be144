#!/usr/bin/env python3
"""SHA-256 digest of a GDSII stream without its timestamps.

The GDS writer stamps the library (BGNLIB) and every structure (BGNSTR) with the time of writing, so two
writes of the same layout differ in those records alone. This script reads the stream record by record,
sets the twelve date words of each BGNLIB and BGNSTR record to zero and prints the SHA-256 digest of the
result, followed by the number of records and of timestamps cleared. Two layouts whose digests are equal
hold the same records in the same order. A stream that ends inside a record, or that has no ENDLIB
record, is refused (exit 1).

Usage: gds_digest.py FILE [FILE ...]
"""

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    sha = hashlib.sha256()
    offset = 0
    records = 0
    cleared = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} has length {length}, beyond the stream")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: timestamp record at byte {offset} has length {length}")
            record[4:] = bytes(DATE_BYTES)
            cleared += 1
        sha.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records, cleared


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[-1])
        return 1
    status = 0
    for path in paths:
        try:
            value, records, cleared = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}")
            status = 1
            continue
        print(f"{value}  {path}  {records} records, {cleared} timestamps cleared")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
