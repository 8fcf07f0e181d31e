#!/usr/bin/env python3
"""Draw the cells of the release 1.1 ECO over the table row of the routed DEF, as a PNG."""

import argparse
import re
import struct
import zlib

import numpy

COLOURS = {
    "background": (255, 255, 255),
    "macro": (90, 90, 110),
    "cell": (200, 200, 200),
    "eco": (220, 30, 30),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def components(def_path):
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            found = pattern.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="list of the ECO's cells, one name a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=8.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    eco = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    layers = {"macro": [], "cell": [], "eco": []}
    drawn = 0
    for name, master, x, y, orient in components(args.def_path):
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = "eco" if name in eco else "macro" if master.startswith("fakeram") else "cell"
        layers[kind].append((x, y, w, h))
        drawn += kind == "eco"
    if drawn < len(eco):
        raise SystemExit(f"eco1_picture: {len(eco) - drawn} of the ECO's cells are not in {args.def_path}")

    for kind in ("macro", "cell", "eco"):
        for x, y, w, h in layers[kind]:
            left = max(0, int((x - x0) * args.scale))
            right = min(width, int((x + w - x0) * args.scale) + 1)
            top = max(0, int((y1 - y - h) * args.scale))
            bottom = min(height, int((y1 - y) * args.scale) + 1)
            if left < right and top < bottom:
                image[top:bottom, left:right] = COLOURS[kind]
    write_png(args.out, image)
    print(f"{args.out}: {width} x {height} pixels, {drawn} ECO cells")


if __name__ == "__main__":
    main()
