#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers
set to zero, so that two streams of one layout compare equal."""
import hashlib
import struct
import sys

HEADERS_WITH_DATES = (0x0102, 0x0502)


def digest(path):
    data = open(path, 'rb').read()
    sha = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f'gds_digest: {path}: truncated record at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4:
            break
        record = data[offset:offset + length]
        if kind in HEADERS_WITH_DATES:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
    return sha.hexdigest()


if __name__ == '__main__':
    if len(sys.argv) < 2:
        raise SystemExit('usage: gds_digest.py FILE.gds ...')
    for name in sys.argv[1:]:
        print(digest(name), name)
