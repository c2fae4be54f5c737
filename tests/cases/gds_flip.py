#!/usr/bin/env python3
"""Bad input for scripts/gds_digest.py: a copy of a GDS file with one coordinate bit of its first XY record flipped."""
import shutil
import struct
import sys

source, target = sys.argv[1], sys.argv[2]
shutil.copyfile(source, target)
with open(target, "r+b") as channel:
    data = channel.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if kind == 0x1003 and length > 4:
            position = offset + length - 1
            channel.seek(position)
            channel.write(bytes([data[position] ^ 1]))
            sys.exit(0)
        offset += length
sys.exit(f"{source} has no XY record")
