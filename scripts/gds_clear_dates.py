#!/usr/bin/env python3
import argparse
import sys

# The library and every structure carry a modification and an access date, which make the stream
# differ between two writes of one layout. They are set to zero, as a writer without time stamps does.

BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24


def clear_dates(data):
    out = bytearray(data)
    cleared = 0
    position = 0
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f"record header cut off at byte {position}")
        length = int.from_bytes(out[position:position + 2], "big")
        kind = out[position + 2]
        if length < 4 or position + length > len(out):
            raise ValueError(f"bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            out[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        if kind == 0x04:   # ENDLIB
            break
    return bytes(out), cleared


def main():
    parser = argparse.ArgumentParser(description="Clear the dates of a GDS stream in place.")
    parser.add_argument("gds")
    args = parser.parse_args()
    with open(args.gds, "rb") as handle:
        data = handle.read()
    try:
        cleared, count = clear_dates(data)
    except ValueError as error:
        print(f"{args.gds}: {error}", file=sys.stderr)
        return 1
    if count == 0:
        print(f"{args.gds}: no library or structure record found", file=sys.stderr)
        return 1
    with open(args.gds, "wb") as handle:
        handle.write(cleared)
    print(f"{args.gds}: dates cleared in {count} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
