#!/usr/bin/env python3
"""Overflow map of a global route, with the macros outlined, as a PPM image."""

import re
import sys

import numpy

SCALE = 8  # pixels a micron


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    units = 1000.0
    macros = []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                found = re.match(r"\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", line)
                if found and found.group(1) in sizes:
                    width, height = sizes[found.group(1)]
                    if found.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = float(found.group(2)) / units
                    y = float(found.group(3)) / units
                    macros.append((x, y, x + width, y + height))
    return die, macros


def main():
    report, def_path, out_path = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    die, macros = read_def(def_path, sizes)
    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    overflow = numpy.zeros((height, width))

    # Each marker is one gcell over capacity in one direction
    excess = 0
    with open(report) as markers:
        for line in markers:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                excess = int(found.group(2)) - int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and excess > 0:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                overflow[int(y0 * SCALE):int(y1 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] += excess

    # White where nothing overflows, through yellow to red at the worst gcell
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    if overflow.max() > 0:
        share = overflow / overflow.max()
        hot = overflow > 0
        image[hot, 0] = 255
        image[hot, 1] = (230 * (1 - share[hot])).astype(numpy.uint8)
        image[hot, 2] = 0
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 * SCALE), min(int(x1 * SCALE), width - 1)
        bottom, top = int(y0 * SCALE), min(int(y1 * SCALE), height - 1)
        image[bottom:top + 1, left:left + 2] = (40, 60, 160)
        image[bottom:top + 1, right - 1:right + 1] = (40, 60, 160)
        image[bottom:bottom + 2, left:right + 1] = (40, 60, 160)
        image[top - 1:top + 1, left:right + 1] = (40, 60, 160)
    image = image[::-1]

    with open(out_path, "wb") as picture:
        picture.write(b"P6 %d %d 255\n" % (width, height))
        picture.write(image.tobytes())


if __name__ == "__main__":
    main()
