#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

# Components of a DEF, with their master and lower-left corner in database units.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def read_def(path):
    cells = {}
    die = units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if die is None and (match := DIE.match(line)):
                die = tuple(int(value) for value in match.groups())
            elif units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := COMPONENT.match(line)):
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None or units is None or not cells:
        raise ValueError(f"{path}: no die area, units or placed components")
    return die, units, cells


def main():
    parser = argparse.ArgumentParser(description="Map of the cells that a layout adds to its start layout.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER=WIDTH,HEIGHT in um")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--out", required=True, help="PPM file")
    args = parser.parse_args()
    try:
        _, _, start = read_def(args.start)
        die, units, final = read_def(args.final)
    except ValueError as error:
        print(error, file=sys.stderr)
        return 1
    sizes = {}
    for item in args.macro:
        master, size = item.split("=")
        sizes[master] = tuple(float(value) for value in size.split(","))

    scale = units * args.pixel_um
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    added = np.zeros((height, width), dtype=np.int32)
    for name, (master, x, y) in final.items():
        column = int((x - die[0]) / scale)
        row = height - 1 - int((y - die[1]) / scale)
        if master in sizes:
            w = int(sizes[master][0] * units / scale)
            h = int(sizes[master][1] * units / scale)
            image[max(row - h, 0):row + 1, column:column + w] = (150, 150, 150)
        elif name not in start and not master.startswith("FILLER"):
            added[row, column] += 1
    # One added cell draws a light red pixel, three or more a full red one.
    strength = 0.4 + 0.6 * (np.clip(added, 1, 3) - 1) / 2.0
    mask = added > 0
    image[mask, 1] = (200 * (1 - strength[mask])).astype(np.uint8)
    image[mask, 2] = (200 * (1 - strength[mask])).astype(np.uint8)
    image[mask, 0] = 255
    with open(args.out, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(image.tobytes())
    print(f"{args.out}: {int(added.sum())} added cells, {width} x {height} pixels of {args.pixel_um} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
