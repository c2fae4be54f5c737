#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure records left out."""
import hashlib
import struct
import sys

# BGNLIB and BGNSTR hold two dates each (modified, accessed) that the writer
# sets to the time of the run; every other record counts as it stands.
DATED = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        data = channel.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        sha.update(struct.pack(">HH", length, kind))
        if kind not in DATED:
            sha.update(body)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if records == 0 or kind != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE...")
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
