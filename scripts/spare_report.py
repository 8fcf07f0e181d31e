#!/usr/bin/env python3
"""Lists every spare cell of a layout with its place and, for the flops, its scan chain, and
after an ECO the function and net of each spare used."""
import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import Def, Lef, Netlist, cell_kind, group_label, merged_settings, mix_difference, spare_groups, spare_plan

COLUMNS = ("group", "instance", "master", "x_um", "y_um", "orient", "chain", "position")
ECO_COLUMNS = ("use", "net")


def read_functions(path):
    """The ECO's list of used spares: instance, function and output net, one a line."""
    functions = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected instance, function and net")
        functions[fields[0]] = (fields[1], fields[2])
    if not functions:
        raise ValueError(f"{path} lists no spare")
    return functions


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

    functions = read_functions(args.functions) if args.functions else None
    if functions:
        unknown = sorted(set(functions) - set(spares))
        if unknown:
            raise ValueError(f"{unknown[0]} is used by the ECO but is no spare")
        netlist = Netlist(layout, lef)
        for name, (_, net) in sorted(functions.items()):
            pins = [pin for (component, pin), found in netlist.net_of.items() if component == name and found == net]
            if not pins:
                raise ValueError(f"{name} does not reach net {net}")

    columns = COLUMNS + (ECO_COLUMNS if functions else ())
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
            row = (group_label(index), name, master, f"{x:.3f}", f"{y:.3f}", orient, str(chain), str(position))
            if functions:
                row += functions.get(name, ("spare", "-"))
            rows.append(row)

    widths = [max(len(row[k]) for row in rows + [columns]) for k in range(len(columns))]
    summary = f"# spare cells: {len(groups)} groups, {len(rows)} cells, {flops} flops, {area:.3f} um2"
    if functions:
        summary += f"; {len(functions)} used by the ECO, {len(rows) - len(functions)} left"
    lines = [summary, "# " + "  ".join(f"{c:<{w}}" for c, w in zip(columns, widths)).rstrip()]
    lines += ["  " + "  ".join(f"{c:<{w}}" for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--settings", action="append", required=True, help="settings file; a later one overrides an earlier one")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--functions", help="spares used by an ECO: instance, function and output net a line")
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
