#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the time stamps of BGNLIB and BGNSTR set to zero.

Two streams written from the same layout at different times differ only in
those stamps, so equal digests mean equal streams otherwise. Exits non-zero
on a file that is not a complete GDSII stream.
"""
import hashlib
import struct
import sys

STAMPED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: two dates of six 16-bit fields
ENDLIB = 0x0400


def digest(path):
    data = bytearray(open(path, "rb").read())
    pos = 0
    ended = False
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {pos}")
        length, kind = struct.unpack_from(">HH", data, pos)
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {pos}")
        if kind in STAMPED:
            if length != 28:
                raise ValueError(f"{path}: stamp record of {length} bytes at byte {pos}")
            data[pos + 4:pos + 28] = bytes(24)
        pos += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    # Padding after ENDLIB must be zero bytes
    if any(data[pos:]):
        raise ValueError(f"{path}: data after ENDLIB")
    return hashlib.sha256(bytes(data[:pos])).hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py FILE.gds ...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
