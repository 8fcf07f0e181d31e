#!/usr/bin/env python3
"""Derive the SRAM clock lead window from the worst paths into and out of each macro."""

import argparse
import math
import re
import sys

from check_floorplan import merged_settings
from check_targets import SKEW_LIMIT_PS

# A ps of lead moves a slack by up to 1.05 ps, the constraints' late derate.
DERATE = 1.05
COLUMNS = ("reg_min", "sram", "lead", "stage", "in_setup", "in_hold", "out_setup", "out_hold")


def read_paths(path, macros):
    text = open(path).read()
    period = re.search(r"clk period (\d+) ps", text)
    latest = re.search(r"latest clk flop (-?[\d.]+) ps", text)
    if not period or not latest:
        raise ValueError(f"{path} has no period or latest flop line")
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 1 + len(COLUMNS) and "u_macro" in words[0]:
            rows[words[0]] = dict(zip(COLUMNS, map(float, words[1:])))
    if len(rows) != macros:
        raise ValueError(f"{path} has {len(rows)} macro rows, expected {macros}")
    return int(period.group(1)), float(latest.group(1)), rows


def bounds(slow, fast, latest, stage_error):
    """Lowest and highest SS lead of one macro for each path kind, with the stage margin."""
    margin_slow = stage_error * slow["stage"]
    margin_fast = stage_error * fast["stage"]
    # The tap stage sets how far the FF lead moves with the SS lead.
    scale = fast["stage"] / slow["stage"]
    fast_low = fast["lead"] - fast["in_hold"] / DERATE + margin_fast
    fast_high = fast["lead"] + fast["out_hold"] / DERATE - margin_fast
    return {
        "low_hold_ss": slow["lead"] - slow["in_hold"] / DERATE + margin_slow,
        "low_hold_ff": slow["lead"] - (fast["lead"] - fast_low) / scale,
        "high_setup": slow["lead"] + slow["in_setup"] / DERATE - margin_slow,
        "high_out_hold": min(slow["lead"] + slow["out_hold"] / DERATE - margin_slow,
                             slow["lead"] + (fast_high - fast["lead"]) / scale),
        "high_skew": SKEW_LIMIT_PS - (latest - slow["reg_min"]) - margin_slow,
        "fast_low": fast_low,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of sram_lead_paths_slow.txt and _fast.txt")
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    try:
        settings = merged_settings(args.settings)
        stage_error = float(settings["sram_clock_stage_error"])
        window = [float(value) for value in settings["sram_clock_lead"].split()]
        macros = int(settings.get("sram_macros", 18))
        period, latest, slow = read_paths(f"{args.reports}/sram_lead_paths_slow.txt", macros)
        fast_period, _, fast = read_paths(f"{args.reports}/sram_lead_paths_fast.txt", macros)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL sram lead window: cannot read: {error}")
        return 1
    if fast_period != period or sorted(fast) != sorted(slow):
        print("FAIL sram lead window: the two corners differ in period or macros")
        return 1

    print(f"SRAM clock lead window at {period} ps, stage margin {stage_error:g} of the tap stage, "
          f"slack {DERATE:g} ps a ps of lead, skew limit {SKEW_LIMIT_PS:.0f} ps")
    print(f"{'macro':28s} {'lead_ss':>8s} {'lead_ff':>8s} {'low_ss':>8s} {'low_ff':>8s} "
          f"{'setup':>8s} {'out_hold':>8s} {'skew':>8s}")
    found = {}
    for name in sorted(slow):
        limits = bounds(slow[name], fast[name], latest, stage_error)
        found[name] = limits
        print(f"{name:28s} {slow[name]['lead']:8.1f} {fast[name]['lead']:8.1f} {limits['low_hold_ss']:8.1f} "
              f"{limits['low_hold_ff']:8.1f} {limits['high_setup']:8.1f} {limits['high_out_hold']:8.1f} "
              f"{limits['high_skew']:8.1f}")

    def extreme(key, pick):
        name = pick(found, key=lambda macro: found[macro][key])
        return found[name][key], name

    print()
    for key, text, pick in (("low_hold_ss", "input hold at SS", max), ("low_hold_ff", "input hold at FF", max),
                            ("high_setup", "input setup at SS", min), ("high_out_hold", "output hold", min),
                            ("high_skew", "skew at SS", min)):
        value, name = extreme(key, pick)
        print(f"{'lowest' if pick is max else 'highest'} lead for {text}: {value:.1f} ps ({name})")
    fast_low, fast_name = extreme("fast_low", max)
    print(f"least lead at FF for input hold: {fast_low:.1f} ps ({fast_name})")

    low = max(max(limits["low_hold_ss"], limits["low_hold_ff"]) for limits in found.values())
    high = min(min(limits["high_setup"], limits["high_out_hold"], limits["high_skew"]) for limits in found.values())
    print(f"window at {period} ps: {math.ceil(low)} to {math.floor(high)} ps at SS "
          f"(from {low:.1f} to {high:.1f}), settings give {window[0]:g} to {window[1]:g} ps")
    if math.ceil(low) > math.floor(high):
        print("FAIL sram lead window: no lead keeps every path")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
