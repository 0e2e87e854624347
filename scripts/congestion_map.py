#!/usr/bin/env python3
"""Cell density of a placed DEF as a picture, with the global router's overflowing gcells."""
import argparse
import re
import struct
import sys
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    inside = False
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    cells.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    if die is None or not cells:
        sys.exit(f"congestion_map: no die area or no placed cells in {path}")
    return die, cells


def read_overflow(path):
    boxes = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                boxes.append([float(value) for value in match.groups()])
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = read_def(args.layout)
    width = int((die[2] - die[0]) / args.bin) + 1
    height = int((die[3] - die[1]) / args.bin) + 1
    density = numpy.zeros((height, width))
    macros = numpy.zeros((height, width), dtype=bool)
    missing = set()
    for master, x, y in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
            continue
        x0, y0 = int((x - die[0]) / args.bin), int((y - die[1]) / args.bin)
        if cell_width * cell_height > 20 * args.bin * args.bin:
            x1 = int((x + cell_width - die[0]) / args.bin)
            y1 = int((y + cell_height - die[1]) / args.bin)
            macros[y0:y1 + 1, x0:x1 + 1] = True
            continue
        density[min(y0, height - 1), min(x0, width - 1)] += cell_width * cell_height
    if missing:
        sys.exit("congestion_map: no LEF size for " + ", ".join(sorted(missing)[:5]))
    density /= args.bin * args.bin
    shade = numpy.clip(density / 0.9, 0.0, 1.0)
    pixels = numpy.zeros((height, width, 3))
    pixels[..., 0] = 255 * shade
    pixels[..., 1] = 255 * shade * 0.85
    pixels[..., 2] = 255 * (1.0 - shade) * 0.25
    pixels[macros] = (90, 90, 110)
    if args.congestion:
        for x0, y0, x1, y1 in read_overflow(args.congestion):
            column0, row0 = int((x0 - die[0]) / args.bin), int((y0 - die[1]) / args.bin)
            column1, row1 = int((x1 - die[0]) / args.bin), int((y1 - die[1]) / args.bin)
            pixels[max(row0 - 1, 0):row1 + 2, max(column0 - 1, 0):column1 + 2] = (255, 0, 40)
    write_png(args.out, pixels[::-1])
    print(f"congestion_map: {len(cells)} cells, peak bin density {density.max():.2f}, wrote {args.out}")


if __name__ == "__main__":
    main()
