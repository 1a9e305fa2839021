"""Zero the creation and modification dates of a GDS file in place."""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def zero_dates(data):
    """Return the stream with every library and structure date set to zero."""
    out = bytearray(data)
    offset = 0
    dates = 0
    while offset < len(out):
        if offset + 4 > len(out):
            sys.exit(f"record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HH", out, offset)
        if length < 4 or offset + length > len(out):
            sys.exit(f"bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"date record of {length} bytes at byte {offset}")
            out[offset + 4:offset + 28] = bytes(24)
            dates += 1
        offset += length
        if kind == 0x0400:
            break
    if dates == 0:
        sys.exit("no library or structure record found")
    return bytes(out), dates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        with open(path, "rb") as handle:
            data = handle.read()
        zeroed, dates = zero_dates(data)
        if zeroed != data:
            with open(path, "wb") as handle:
                handle.write(zeroed)
        print(f"{path}: {dates} dates set to zero")


if __name__ == "__main__":
    main()
