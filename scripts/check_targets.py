#!/usr/bin/env python3
"""Hold the routed design to the targets that sign-off does not measure."""

import argparse
import os
import re
import sys

from check_floorplan import cell_kind, merged_settings

HOLD_AREA_SHARE = 0.10
SLVT_SHARE = 0.28
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
START_TOLERANCE = 0.01
PLANNED_CELLS = 48000
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class Check:
    def __init__(self):
        self.failures = 0

    def line(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = re.findall(r"^\s*- (\S+) (\S+)", section, re.M)
    return die, components


def check_cells(check, def_path, lef_paths, settings):
    sizes = read_lef_sizes(lef_paths)
    (left, bottom, right, top), components = read_def(def_path)
    core = (right - left) * (top - bottom)
    spare_prefix = settings.get("spare_prefix")
    cell_area = macro_area = hold_area = physical_area = spare_area = 0.0
    cells = slvt = hold = spares = spare_flops = 0
    for name, master in components:
        if master not in sizes:
            check.line(False, "cells", f"{master} of {name} has no LEF size")
            return
        width, height = sizes[master]
        area = width * height
        if master.startswith("fakeram"):
            macro_area += area
        elif spare_prefix and name.startswith(spare_prefix):
            spares += 1
            spare_area += area
            if cell_kind(master) in ("scan", "flop"):
                spare_flops += 1
        elif PHYSICAL.match(master):
            if master.startswith("TAPCELL"):
                physical_area += area
        else:
            cells += 1
            cell_area += area
            if master.endswith("_SL"):
                slvt += 1
            if name.startswith("hold"):
                hold += 1
                hold_area += area
    check.line(hold_area <= HOLD_AREA_SHARE * cell_area, "hold buffers",
               f"{hold} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 ({100 * hold_area / cell_area:.2f}%, limit {100 * HOLD_AREA_SHARE:.0f}%)")
    check.line(slvt <= SLVT_SHARE * cells, "slvt",
               f"{slvt} of {cells} cells ({100 * slvt / cells:.1f}%, limit {100 * SLVT_SHARE:.0f}%)")
    print(f"INFO cells: {cells}{' without spares' if spare_prefix else ''}, "
          f"{100 * (cells / PLANNED_CELLS - 1):+.1f}% against the planned {PLANNED_CELLS:,}")
    if spare_prefix:
        print(f"INFO spares: {spares} cells ({spare_flops} flops) of {spare_area:.1f} um2, "
              f"left out of the cell, SLVT and hold buffer figures")
    utilization = (cell_area + spare_area + macro_area + physical_area) / core
    print(f"INFO utilization: {100 * utilization:.1f}% of the {core:.0f} um2 core after routing "
          f"(cells {cell_area:.0f}, {f'spares {spare_area:.0f}, ' if spare_prefix else ''}taps {physical_area:.0f}, macros {macro_area:.0f} um2)")


def check_start_utilization(check, floorplan_log, settings):
    target = float(settings["utilization"])
    found = re.search(r"utilization ([\d.]+)%", open(floorplan_log).read())
    if not found:
        check.line(False, "utilization", f"no utilization in {floorplan_log}")
        return
    start = float(found.group(1)) / 100
    check.line(abs(start - target) <= START_TOLERANCE, "utilization",
               f"{100 * start:.2f}% at the floorplan (target {100 * target:.0f}%)")


def lead_window(settings):
    """SS lead window of the SRAM clocks from the layout settings, low and high in ps."""
    low, high = (float(value) for value in settings["sram_clock_lead"].split())
    if low > high:
        raise ValueError(f"sram_clock_lead {settings['sram_clock_lead']} runs backwards")
    return low, high


def check_clocks(check, corner, table_path, summary_path, window):
    arrivals = {}
    with open(table_path) as table:
        next(table)
        for line in table:
            clock, kind, pin, arrival = line.rstrip("\n").split("\t")
            arrivals.setdefault(clock, []).append(float(arrival))
    if not arrivals.get("clk"):
        check.line(False, f"clock {corner}", f"no clk sinks in {table_path}")
        return
    for clock, values in sorted(arrivals.items()):
        latest = max(values)
        skew = latest - min(values)
        check.line(latest <= INSERTION_LIMIT_PS, f"insertion {clock} {corner}",
                   f"{latest:.1f} ps at the latest of {len(values)} sinks (limit {INSERTION_LIMIT_PS:.0f} ps)")
        check.line(skew <= SKEW_LIMIT_PS, f"skew {clock} {corner}",
                   f"{skew:.1f} ps over {len(values)} sinks (limit {SKEW_LIMIT_PS:.0f} ps)")

    # SRAM clocks lead the registers that drive their inputs, never follow them.
    leads = {}
    for line in open(summary_path):
        words = line.split()
        if len(words) == 6 and "u_macro" in words[0]:
            leads[words[0]] = float(words[5])
    if not leads:
        check.line(False, f"sram lead {corner}", f"no SRAM rows in {summary_path}")
        return
    if isinstance(window, str):
        check.line(False, f"sram lead {corner}", window)
        return
    low, high = window
    if corner == "slow":
        outside = {name: lead for name, lead in leads.items() if not low <= lead <= high}
        text = f"{len(leads)} macros lead by {min(leads.values()):.1f} to {max(leads.values()):.1f} ps (window {low:g} to {high:g} ps)"
    else:
        outside = {name: lead for name, lead in leads.items() if lead < 0}
        text = f"{len(leads)} macros lead by {min(leads.values()):.1f} to {max(leads.values()):.1f} ps (never after)"
    if outside:
        text += "; outside: " + ", ".join(f"{name} {lead:.1f}" for name, lead in sorted(outside.items()))
    check.line(not outside, f"sram lead {corner}", text)


PORTS_TITLE = re.compile(r"Port paths of \S+ at (\w+) \((SS|FF)\) against clk_outside at (-?[\d.]+) ps "
                         r"of source latency \((.+)\), \d+ port delays$")
PORTS_ROW = re.compile(r"\S+\*\s+(in|out)\s+-?[\d.]+ \S+>\S+\s+-?[\d.]+ \S+>\S+\s+\S.*$")
PORTS_WORST = re.compile(r"worst setup (-?[\d.]+) ps \((\S+ (?:in|out)), (\S+)\), "
                         r"worst hold (-?[\d.]+) ps \((\S+ (?:in|out)), (\S+)\)$")


def check_ports(check, corner, path):
    lines = open(path).read().splitlines()
    title = PORTS_TITLE.match(lines[0]) if lines else None
    worst = PORTS_WORST.match(lines[-1]) if lines else None
    unparsed = [line for line in lines[2:-1] if not PORTS_ROW.match(line)]
    if not title or title.group(1) != corner or not worst or len(lines) < 4 or unparsed:
        check.line(False, f"ports {corner}", f"cannot parse {path}" + (f" at '{unparsed[0]}'" if unparsed else ""))
        return
    latency = float(title.group(3))
    setup, hold = float(worst.group(1)), float(worst.group(4))
    check.line(setup >= 0 and hold >= 0, f"ports {corner}",
               f"against clk_outside at {latency:.1f} ps ({title.group(4)}), "
               f"setup {setup:.1f} ps at {worst.group(2)} ({worst.group(3)}), "
               f"hold {hold:.1f} ps at {worst.group(5)} ({worst.group(6)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--reports", required=True, help="folder of clock_CORNER.tsv/.txt and ports_CORNER.txt")
    parser.add_argument("--settings", action="append",
                        help="layout settings, a later file overriding an earlier one (default flow/settings.tcl)")
    args = parser.parse_args()

    check = Check()
    # Without --settings the block's own settings are read.
    paths = args.settings or [os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")]
    try:
        settings = merged_settings(paths)
    except OSError as error:
        check.line(False, "settings", f"cannot read: {error}")
        settings = {}
    for name, step in (("cells", lambda: check_cells(check, args.def_file, args.lef, settings)),
                       ("utilization", lambda: check_start_utilization(check, args.floorplan_log, settings))):
        try:
            step()
        except (OSError, ValueError, AttributeError, KeyError, ZeroDivisionError) as error:
            check.line(False, name, f"cannot read: {error}")
    try:
        window = lead_window(settings)
    except (KeyError, ValueError) as error:
        window = f"no lead window in the settings: {error}"
    for corner in ("slow", "fast"):
        try:
            check_clocks(check, corner, f"{args.reports}/clock_{corner}.tsv", f"{args.reports}/clock_{corner}.txt", window)
        except (OSError, ValueError, StopIteration) as error:
            check.line(False, f"clock {corner}", f"cannot read: {error}")
        try:
            check_ports(check, corner, f"{args.reports}/ports_{corner}.txt")
        except OSError as error:
            check.line(False, f"ports {corner}", f"cannot read: {error}")
    print(f"targets: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
