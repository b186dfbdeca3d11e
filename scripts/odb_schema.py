#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# odb_schema.py : schema revision of an OpenROAD database
# -----------------------------------------------------------------------------
# An OpenROAD database (.odb) opens with an eight-byte magic, EHTABDAN, and
# the schema's major and minor revisions as little-endian 32-bit words. A
# reader refuses a database of a newer revision than its own, so the hand-off
# states it. Prints MAJOR.MINOR; fails on any other file.
import struct
import sys

MAGIC = b"EHTABDAN"


def schema(path):
    with open(path, "rb") as stream:
        head = stream.read(16)
    if len(head) < 16 or head[:8] != MAGIC:
        raise SystemExit(f"{path}: not an OpenROAD database (no {MAGIC.decode()} magic)")
    major, minor = struct.unpack("<II", head[8:16])
    return f"{major}.{minor}"


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: odb_schema.py DATABASE")
    print(schema(sys.argv[1]))
