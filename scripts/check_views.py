#!/usr/bin/env python3
"""Compare the Liberty model's setup and clock to output with flat timing, pin by pin."""

import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
STEP = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(.*)$")
TOTAL = re.compile(rf"^\s*{NUMBER}\s+(data arrival time|slack)\b")
EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)")


def sections(path):
    """The path report of each '## check pin' heading, in file order."""
    found = {}
    title = None
    with open(path) as report:
        for line in report:
            if line.startswith("## "):
                title = tuple(line[3:].split())
                found[title] = []
            elif title:
                found[title].append(line.rstrip("\n"))
    return found


def figure(check, lines):
    """Setup or clock to output in ps, or None where the report does not give it."""
    edges, external, uncertainty, totals = [], None, 0.0, {}
    for line in lines:
        total = TOTAL.match(line)
        if total:
            totals.setdefault(total.group(2), float(total.group(1)))
            continue
        step = STEP.match(line)
        if not step:
            continue
        delay, time, text = float(step.group(1)), float(step.group(2)), step.group(3)
        if EDGE.search(text):
            edges.append(time)
        elif "input external delay" in text:
            external = time
        elif "clock uncertainty" in text:
            uncertainty = -delay
    if check == "output":
        return totals.get("data arrival time")
    if len(edges) != 2 or external is None or "slack" not in totals:
        return None
    return edges[1] - totals["slack"] - external - uncertainty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="path report of the model in its wrapper")
    parser.add_argument("flat", help="path report of the flat routed netlist")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--slack", type=float, default=5.0, help="allowed difference in ps")
    parser.add_argument("--share", type=float, default=0.02, help="allowed difference as a share of the arc")
    args = parser.parse_args()

    model, flat = sections(args.model), sections(args.flat)
    titles = list(flat) + [title for title in model if title not in flat]
    if not titles:
        print(f"MISSING {args.corner}: no pins in {args.flat} or {args.model}")
        return 1

    print(f"{args.corner}: Liberty model against flat timing, limit {args.slack:g} ps or {args.share:.0%} of the arc")
    print(f"{'verdict':8} {'check':6} {'pin':18} {'model_ps':>9} {'flat_ps':>9} {'diff_ps':>8} {'limit_ps':>9}")
    failed = missing = 0
    for title in titles:
        check, pin = title
        values = [figure(check, side[title]) if title in side else None for side in (model, flat)]
        if None in values:
            missing += 1
            shown = ["-" if value is None else f"{value:.1f}" for value in values]
            print(f"{'MISSING':8} {check:6} {pin:18} {shown[0]:>9} {shown[1]:>9}")
            continue
        model_ps, flat_ps = values
        limit = max(args.slack, args.share * abs(flat_ps))
        difference = model_ps - flat_ps
        verdict = "PASS" if abs(difference) <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict:8} {check:6} {pin:18} {model_ps:9.1f} {flat_ps:9.1f} {difference:8.1f} {limit:9.1f}")
    print(f"{args.corner}: {len(titles)} pins, {failed} failed, {missing} not compared")
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
