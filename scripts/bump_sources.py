#!/usr/bin/env python3
"""Print the [power] sources of the sign-off configuration: one feed point a bump on the M9 straps."""

import argparse
import re
import sys

# Each rail has a bump every 50 um in both directions, and the two rails sit half a pitch
# apart in x and y. A bump feeds the M9 strap of its net nearest to it.
PITCH = 50.0
BUMP_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (0.0, 0.0)}
SUPPLY_VOLTS = {"VDD": 0.7, "VSS": 0.0}
SOURCE_SIZE = 1.6


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    straps = {}
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for x_start, x_end in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", block):
            if x_start == x_end:
                straps.setdefault(net, []).append(float(x_start) / units)
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--vsrc", metavar="FOLDER", help="also write NET.vsrc source files for the router's drop analysis")
    args = parser.parse_args()
    (left, bottom, right, top), straps = read_def(args.def_file)
    for net, (x_origin, y_origin) in BUMP_ORIGIN.items():
        if net not in straps:
            sys.exit(f"bump_sources: no vertical M9 strap on {net}")
        points = []
        y = bottom + y_origin
        while y <= top:
            x = left + x_origin
            while x <= right:
                strap = min(straps[net], key=lambda position: abs(position - x))
                points.append((strap, y))
                x += PITCH
            y += PITCH
        entries = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [{entries}]")
        if args.vsrc:
            with open(f"{args.vsrc}/{net}.vsrc", "w") as handle:
                for px, py in points:
                    handle.write(f"{px:.3f}, {py:.3f}, {SOURCE_SIZE}, {SUPPLY_VOLTS[net]}\n")


if __name__ == "__main__":
    main()
