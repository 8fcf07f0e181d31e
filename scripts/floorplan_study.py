#!/usr/bin/env python3
"""Cell area of each unit by region of a placed layout, for the floorplan study."""

import argparse
import collections
import re
import sys

from check_targets import read_lef_sizes

REGIONS = ["north", "op1 channel", "op2 channel", "st channel", "gap", "table row", "south"]
PHYSICAL = ("fakeram", "TAPCELL", "FILLER", "DECAP")
# Nets of more pins than this (clocks, resets, enables) say nothing about a gate's unit.
SMALL_NET = 16


def read_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = [(name, master, int(x) / units, int(y) / units) for name, master, x, y in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M)]
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = [[c for c, _ in re.findall(r"\( (\S+) (\S+) \)", block) if c != "PIN"] for block in section.split(";")]
    return components, nets


def unit_of(name):
    top = name.replace("\\", "").split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", top) if top.startswith("u_") else None


# Synthesis flattens the gates under generic names, so each takes the unit that most of
# its neighbours on small nets belong to, starting from the registers, which keep theirs.
def attribute(components, nets):
    label = {name: unit_of(name) for name, *_ in components if unit_of(name)}
    neighbours = collections.defaultdict(list)
    for cells in nets:
        if 2 <= len(cells) <= SMALL_NET:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)
    for _ in range(12):
        found = {}
        for name, master, *_ in components:
            if name in label or master.startswith(PHYSICAL):
                continue
            votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
    return label


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--congestion", help="congestion report of global routing, counted by region")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    components, nets = read_layout(args.layout)
    rows = {}
    table_bottom = None
    channel = [None, None]
    for name, master, x, y in components:
        found = re.search(r"u_(op1|op2|st)_buf([01])", name)
        if found and master.startswith("fakeram"):
            rows[found.group(1)] = (y, y + sizes[master][1])
            if found.group(2) == "0":
                channel[0] = x + sizes[master][0]
            else:
                channel[1] = x
        elif "table" in name and master.startswith("fakeram"):
            table_bottom = y if table_bottom is None else min(table_bottom, y)
    if len(rows) != 3 or table_bottom is None or None in channel:
        sys.exit("floorplan study: macro rows not found")
    table_top = table_bottom + 42.0

    def region(x, y):
        for row in ("op1", "op2", "st"):
            low, high = rows[row]
            if low <= y < high:
                return f"{row} channel" if channel[0] <= x < channel[1] else None
        if y >= rows["op1"][1]:
            return "north"
        if y >= table_top:
            return "gap"
        return "table row" if y >= table_bottom else "south"

    label = attribute(components, nets)
    area = collections.defaultdict(float)
    total = collections.defaultdict(float)
    for name, master, x, y in components:
        if master.startswith(PHYSICAL) or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        unit = label.get(name, "other")
        where = region(x + width / 2, y + height / 2) or "beside macros"
        area[(unit, where)] += width * height
        total[unit] += width * height

    columns = REGIONS + ["beside macros"]
    print(f"# channel {channel[1] - channel[0]:.2f} um wide ({channel[1] - channel[0] - 2 * args.halo:.2f} between halos), "
          f"rows op1 {rows['op1'][0]:.2f}, op2 {rows['op2'][0]:.2f}, st {rows['st'][0]:.2f}, table {table_bottom:.2f} um")
    print("unit\ttotal\t" + "\t".join(columns))
    for unit in sorted(total, key=lambda u: -total[u]):
        print(f"{unit}\t{total[unit]:.0f}\t" + "\t".join(f"{area[(unit, c)]:.0f}" for c in columns))
    print(f"all\t{sum(total.values()):.0f}\t" + "\t".join(f"{sum(area[(u, c)] for u in total):.0f}" for c in columns))
    free_width = channel[1] - channel[0] - 2 * args.halo
    for row in ("op1", "op2", "st"):
        low, high = rows[row]
        used = sum(area[(u, f"{row} channel")] for u in total)
        print(f"# {row} channel: {used:.0f} um2 of cells on {free_width * (high - low):.0f} um2 between halos, density {used / (free_width * (high - low)):.2f}")

    if args.congestion:
        edges = collections.Counter()
        over = collections.Counter()
        text = open(args.congestion).read()
        for capacity, usage, x, y in re.findall(r"capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", text):
            where = region(float(x), float(y)) or "beside macros"
            edges[where] += 1
            over[where] += max(0, int(usage) - int(capacity))
        print("# congested gcells by region (count, tracks over capacity): " +
              ", ".join(f"{where} {edges[where]} ({over[where]})" for where in columns if edges[where]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
