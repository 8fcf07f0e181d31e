#!/usr/bin/env python3
"""Draw the spares used by the release 2.1 ECO and its routed nets over the layout, as a PNG."""

import argparse
import re

import numpy

from eco1_picture import components, lef_sizes, write_png

COLOURS = {
    "background": (255, 255, 255),
    "macro": (90, 90, 110),
    "cell": (215, 215, 215),
    "spare": (120, 170, 230),
    "used": (220, 30, 30),
    "M1": (240, 150, 0),
    "M2": (0, 150, 60),
    "M3": (150, 0, 170),
    "M4": (0, 120, 200),
}


def routes(def_path, nets):
    """Centre-line segments of the named nets' regular routes, in microns, by layer."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for entry in re.finditer(r"^    - (\S+) (.*?);\n", section, re.M | re.S):
        name = entry.group(1).replace("\\", "")
        if name not in nets:
            continue
        segments = []
        for layer, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (M\d) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+)", entry.group(2)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
        found[name] = segments
    missing = sorted(nets - set(found))
    if missing:
        raise SystemExit(f"eco2_picture: {len(missing)} nets are not in {def_path}, {missing[0]} first")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the ECO's spares: instance, function and net a line")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = {line.split()[0] for line in open(args.spares) if line.strip()}
    nets = {line.strip() for line in open(args.nets) if line.strip()}
    text = open(args.def_path).read(20000)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def fill(x, y, w, h, colour, grow=0):
        left = max(0, int((x - x0) * args.scale) - grow)
        right = min(width, int((x + w - x0) * args.scale) + 1 + grow)
        bottom = max(0, int((y - y0) * args.scale) - grow)
        top = min(height, int((y + h - y0) * args.scale) + 1 + grow)
        image[height - top:height - bottom, left:right] = COLOURS[colour]

    layers = {"macro": [], "cell": [], "spare": [], "used": []}
    for name, master, x, y, orient in components(args.def_path):
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = ("used" if name in used else "spare" if name.startswith(args.prefix)
                else "macro" if master.startswith("fakeram") else "cell")
        layers[kind].append((x, y, w, h))
    if len(layers["used"]) != len(used):
        raise SystemExit(f"eco2_picture: {len(used) - len(layers['used'])} used spares are not in {args.def_path}")

    for kind in ("macro", "cell", "spare"):
        for box in layers[kind]:
            fill(*box, kind)
    for segments in routes(args.def_path, nets).values():
        for layer, ax, ay, bx, by in segments:
            fill(min(ax, bx), min(ay, by), abs(bx - ax), abs(by - ay), layer if layer in COLOURS else "M4")
    for box in layers["used"]:
        fill(*box, "used", grow=2)

    write_png(args.out, image)
    print(f"eco2_picture: {len(used)} spares and {len(nets)} nets drawn, {width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
