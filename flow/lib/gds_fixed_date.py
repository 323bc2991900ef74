#!/usr/bin/env python3
"""Fixed dates in a GDS file, so that a rebuild gives the same bytes."""
import mmap
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
# the stream writer stamps the time of writing into BGNLIB and BGNSTR
FIXED = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def fix(path):
    changed = 0
    with open(path, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        offset = 0
        size = len(data)
        while offset + 4 <= size:
            length, record = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > size:
                raise SystemExit(f"{path}: bad record of {length} bytes at {offset}")
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"{path}: date record of {length} bytes at {offset}")
                data[offset + 4:offset + 28] = FIXED
                changed += 1
            offset += length
            if record == 0x0400:  # ENDLIB
                break
        else:
            raise SystemExit(f"{path}: no ENDLIB record")
        data.flush()
        data.close()
    if changed == 0:
        raise SystemExit(f"{path}: no BGNLIB record")
    print(f"gds: {changed} dates fixed in {path}")


for name in sys.argv[1:]:
    fix(name)
