#!/usr/bin/env python3
"""Lists every spare cell of a layout with its place and, for the flops, its scan chain."""
import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import Def, Lef, Netlist, cell_kind, group_label, merged_settings, mix_difference, spare_groups, spare_plan

COLUMNS = ("group", "instance", "master", "x_um", "y_um", "orient", "chain", "position")


def trace_chains(netlist, layout):
    """Chain and position of every scan flop reached from a scan_in port."""
    place = {}
    ports = sorted((int(m.group(1)), name) for name in layout.pins if (m := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    for chain, port in ports:
        net, position, seen = netlist.net_of.get(("PIN", port)), 0, set()
        while net is not None and net not in seen:
            seen.add(net)
            successors = netlist.scan_successor(net)
            if len(successors) != 1 or successors[0][0] == "PIN":
                break
            component = successors[0][0]
            place.setdefault(component, (chain, position))
            position += 1
            net = netlist.net_of.get((component, "QN"))
    return place


def report(args):
    """The table's lines, or raises ValueError with the reason the spares are refused."""
    settings = merged_settings(args.settings)
    missing = [key for key in ("spare_prefix", "spare_pitch", "spare_origin", "spare_reach", "spare_mix") if key not in settings]
    if missing:
        raise ValueError(f"the settings lack {', '.join(missing)}")
    plan = spare_plan(settings)
    lef = Lef()
    for path in args.lef:
        lef.read(path)
    layout = Def(args.layout)

    groups, misnamed = spare_groups(layout, plan["prefix"])
    if not groups and not misnamed:
        raise ValueError(f"no component named {plan['prefix']}* in {args.layout}")
    spares = sorted(name for names in groups.values() for name in names)
    problems = [f"{name} is not placed" for name in spares if layout.components[name][1] is None]
    for index, names in sorted(groups.items()):
        difference = mix_difference(Counter(layout.components[name][0] for name in names), plan["mix"])
        if difference:
            problems.append(f"group {group_label(index)} {difference}")
    problems += [f"{name} does not follow {plan['prefix']}x<i>y<j>_<role>" for name in misnamed]
    masters = {layout.components[name][0] for name in spares}
    problems += [f"no LEF size for {master}" for master in sorted(masters - set(lef.size))]

    chains = trace_chains(Netlist(layout, lef), layout)
    problems += [f"spare flop {name} is in no scan chain" for name in spares
                 if cell_kind(layout.components[name][0]) in ("scan", "flop") and name not in chains]
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        raise ValueError(problems[0] + more)

    rows, area, flops = [], 0.0, 0
    for index, names in sorted(groups.items()):
        for name in sorted(names):
            master, x, y, orient = layout.components[name]
            width, height = lef.size[master]
            area += width * height
            chain = position = "-"
            if cell_kind(master) in ("scan", "flop"):
                flops += 1
                chain, position = chains[name]
            rows.append((group_label(index), name, master, f"{x:.3f}", f"{y:.3f}", orient, str(chain), str(position)))

    widths = [max(len(row[k]) for row in rows + [COLUMNS]) for k in range(len(COLUMNS))]
    lines = [f"# spare cells: {len(groups)} groups, {len(rows)} cells, {flops} flops, {area:.3f} um2",
             "# " + "  ".join(f"{c:<{w}}" for c, w in zip(COLUMNS, widths)).rstrip()]
    lines += ["  " + "  ".join(f"{c:<{w}}" for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--settings", action="append", required=True, help="settings file; a later one overrides an earlier one")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = report(args)
    except (OSError, KeyError, ValueError, IndexError) as error:
        # A stale table must not outlive a refused layout.
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"spare report: FAIL: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare report: {lines[0][2:]}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
