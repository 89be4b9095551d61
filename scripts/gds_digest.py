#!/usr/bin/env python3
# ==============================================================
# gds_digest.py  GDS digest without the write dates
# ==============================================================
"""Print an MD5 digest of each GDS file with the dates of its library and
cell headers (BGNLIB, BGNSTR) taken as zero, so that two streams of one
layout compare equal whatever day they were written."""

import argparse
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("record header cut short at byte %d" % offset)
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError("record of %d bytes at byte %d runs past the end" % (length, offset))
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        md5.update(record)
        offset += length
        records += 1
        if kind == 0x0400:
            break
    else:
        raise ValueError("no ENDLIB record")
    return md5.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print("FAIL gds_digest: %s: %s" % (path, error))
            status = 1
            continue
        print("%s  %s  (%d records)" % (value, path, records))
    return status


if __name__ == "__main__":
    sys.exit(main())
