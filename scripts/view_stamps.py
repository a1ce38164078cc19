#!/usr/bin/env python3
# Time stamps of hand-off views

import re
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INTEGER_2 = 0x02
FIXED_DATE = '*DATE "Thu Jan 01 00:00:00 1970"'


# Zero the dates of the library and of every structure, as KLayout writes
# them without time stamps. Every other byte stays as written.
def clear_gds(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    structures = 0
    ended = False
    first = True
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        kind = data[position + 3]
        if length < 4 or position + length > len(data):
            sys.exit(f"view_stamps: {path}: bad record of {length} bytes at byte {position}")
        if first and record != HEADER:
            sys.exit(f"view_stamps: {path}: does not begin with a GDS header record")
        first = False
        if record in (BGNLIB, BGNSTR):
            if kind != INTEGER_2 or length != 28:
                sys.exit(f"view_stamps: {path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            structures += record == BGNSTR
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"view_stamps: {path}: no end-of-library record")
    open(path, "wb").write(data)
    print(f"view_stamps: {path}: dates cleared in the library and {structures} structures")


# Set the extraction's date line to a fixed date. The header holds exactly
# one, ahead of the first section.
def clear_spef(path):
    data = open(path, "rb").read()
    section = re.search(rb"^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|D_NET)\b", data, re.MULTILINE)
    if section is None:
        sys.exit(f"view_stamps: {path}: no section after the header")
    header = data[:section.start()]
    dates = re.findall(rb"^\*DATE .*$", header, re.MULTILINE)
    if len(dates) != 1:
        sys.exit(f"view_stamps: {path}: {len(dates)} date lines in the header")
    data = header.replace(dates[0], FIXED_DATE.encode(), 1) + data[section.start():]
    open(path, "wb").write(data)
    print(f"view_stamps: {path}: date line set to {FIXED_DATE[6:]}")


if len(sys.argv) < 2:
    sys.exit("usage: view_stamps.py FILE.gds|FILE.spef ...")
for name in sys.argv[1:]:
    if name.endswith(".gds"):
        clear_gds(name)
    elif name.endswith(".spef"):
        clear_spef(name)
    else:
        sys.exit(f"view_stamps: {name}: neither GDS nor SPEF")
