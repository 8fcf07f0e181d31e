#!/usr/bin/env python3
"""Open share of each gated clock group on the workload against the specification's limit."""

import argparse
import csv
import math
import re
import sys

TITLE = "Gated groups of release 4.1"
COLUMNS = ("Group", "Gate", "Open share (%)")
SET_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def table_lines(text):
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines)
              if re.fullmatch(r"\.\. csv-table:: " + re.escape(TITLE) + r"\s*", line)]
    if len(starts) != 1:
        raise ValueError(f"{len(starts)} tables titled '{TITLE}', expected one")

    # options up to the first blank line
    options, number = {}, starts[0] + 1
    while number < len(lines) and lines[number].strip():
        option = re.fullmatch(r"\s+:([\w-]+):\s*(.*)", lines[number])
        if not option:
            raise ValueError(f"line {number + 1}: option not understood: {lines[number].strip()}")
        options[option.group(1)] = option.group(2)
        number += 1
    if "header" not in options:
        raise ValueError("the table has no :header: option")

    # indented body
    body = []
    while number < len(lines) and (not lines[number].strip() or lines[number][:1].isspace()):
        body.append((number + 1, lines[number].strip()))
        number += 1
    return options["header"], [(line_number, line) for line_number, line in body if line]


def read_groups(path):
    header_text, body = table_lines(open(path).read())
    header = next(csv.reader([header_text], skipinitialspace=True))
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise ValueError(f"the header lacks {', '.join(missing)}")
    group_at, gate_at, share_at = (header.index(column) for column in COLUMNS)

    # A quoted cell may run over several lines, so the body is read as one block.
    groups = []
    reader = csv.reader([line for _, line in body], skipinitialspace=True, strict=True)
    try:
        for cells in reader:
            where = f"table row {len(groups) + 1}"
            if len(cells) != len(header):
                raise ValueError(f"{where} has {len(cells)} cells, the header {len(header)}")
            gate = re.fullmatch(r"``([\w.\[\]*]+)``", cells[gate_at].strip())
            if not gate:
                raise ValueError(f"{where}: gate not a path in double backquotes: {cells[gate_at]}")
            try:
                share = float(cells[share_at])
            except ValueError:
                raise ValueError(f"{where}: open share not a number: {cells[share_at]}") from None
            if not math.isfinite(share) or share < 0:
                raise ValueError(f"{where}: open share out of range: {cells[share_at]}")
            groups.append((cells[group_at].strip(), gate.group(1), share))
    except csv.Error as error:
        raise ValueError(f"table body: {error}") from None
    if not groups:
        raise ValueError("the table has no rows")
    return groups


def read_activity(path, with_duty=False):
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # Only the loop at the end of the file indents its set commands.
            if not line.startswith("set "):
                continue
            found = SET_LINE.fullmatch(line.rstrip())
            if not found:
                raise ValueError(f"{path}:{number}: set line not understood")
            # Tcl substitution in a quoted word drops each backslash.
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                rate, high = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise ValueError(f"{path}:{number}: activity not a number") from None
            if not (math.isfinite(rate) and math.isfinite(high)) or rate < 0:
                raise ValueError(f"{path}:{number}: activity out of range")
            if name in activity:
                raise ValueError(f"{path}:{number}: {name} given twice")
            activity[name] = (rate, high) if with_duty else rate
    if "clk" not in activity or (activity["clk"][0] if with_duty else activity["clk"]) <= 0:
        raise ValueError(f"{path} has no clk toggle rate")
    return activity


def gate_pins(gate, activity):
    pattern = re.compile(".*".join(map(re.escape, gate.split("*"))) + r"\.u_icg(_copy[1-9][0-9]*)?\.GCLK")
    return {name: rate for name, rate in activity.items() if pattern.fullmatch(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spec")
    parser.add_argument("activity")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.report, "w") as report:
        def say(text=""):
            print(text)
            report.write(text + "\n")

        try:
            groups = read_groups(args.spec)
            activity = read_activity(args.activity)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            say(f"cannot read: {error}")
            say("GATE SHARE FAIL")
            return 1

        clock = activity["clk"]
        say(f"Open share of the gated clocks, GCLK toggle rate over clk at {clock:g} per s")
        say(f"spec {args.spec}, table '{TITLE}', {len(groups)} groups")
        say(f"activity {args.activity}, {len(activity)} pins and ports")
        say()

        width = max(len("group"), *(len(group) for group, _, _ in groups))
        gate_width = max(len("gate"), *(len(gate) for _, gate, _ in groups))
        say(f"{'group':{width}s}  {'gate':{gate_width}s}  {'pins':>5s}  {'highest':>8s}  "
            f"{'lowest':>8s}  {'allowed':>8s}  verdict")
        failed, widest = 0, []
        for group, gate, allowed in groups:
            pins = gate_pins(gate, activity)
            if not pins:
                highest = lowest = "-"
                verdict = "FAIL no pins"
            else:
                shares = [100 * rate / clock for rate in pins.values()]
                highest, lowest = f"{max(shares):.3f}", f"{min(shares):.3f}"
                verdict = "FAIL over limit" if max(shares) > allowed else "PASS"
                if verdict != "PASS":
                    widest.append((gate, max(pins, key=pins.get)))
            failed += verdict != "PASS"
            say(f"{group:{width}s}  {gate:{gate_width}s}  {len(pins):5d}  {highest:>8s}  "
                f"{lowest:>8s}  {allowed:8.3f}  {verdict}")

        say()
        for gate, pin in widest:
            say(f"{gate} is widest open at {pin}")
        if widest:
            say()
        say(f"{len(groups) - failed} of {len(groups)} groups within their open share")
        say("GATE SHARE PASS" if not failed else "GATE SHARE FAIL")
        return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
