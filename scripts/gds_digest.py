#!/usr/bin/env python3
"""GDS digest without time stamps"""

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access times of the library and of each cell
DATED_RECORDS = {0x01, 0x05}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record of length {length} at byte {at}")
        record = data[at:at + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        at += length
        if kind == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of a GDS file with the dates of its library and cells set to zero.")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--check", help="list of digests and paths to compare with, as sha256sum writes it")
    arguments = parser.parse_args()

    if not arguments.check:
        for path in arguments.files:
            value, _ = digest(path)
            print(f"{value}  {path}")
        return 0

    failures = 0
    with open(arguments.check, encoding="utf-8") as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            expected, path = line.split(maxsplit=1)
            path = path.strip()
            try:
                value, records = digest(path)
            except (OSError, ValueError) as error:
                print(f"gds_digest: {path}: FAILED ({error})")
                failures += 1
                continue
            if value == expected:
                print(f"gds_digest: {path}: OK ({records} records)")
            else:
                print(f"gds_digest: {path}: FAILED, digest {value[:16]} against {expected[:16]}")
                failures += 1
    print(f"gds_digest: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
