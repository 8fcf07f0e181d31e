#!/usr/bin/env python3
"""Put the routes of the ECO's nets from the scratch routing into the logic stage's DEF."""
import argparse
import re
import sys


def net_entries(text):
    """NETS section bounds and each entry's (start, end) by net name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[start:end], re.M | re.S):
        entries[match.group(1).replace("\\", "")] = (start + match.start(), start + match.end())
    return start, end, entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logic", required=True, help="DEF of the logic stage, the ECO's nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    logic = open(args.logic).read()
    routed = open(args.routed).read()
    _, _, logic_entries = net_entries(logic)
    _, _, routed_entries = net_entries(routed)

    problems = []
    replacements = []
    for name in names:
        if name not in logic_entries or name not in routed_entries:
            problems.append(f"{name}: missing from a DEF")
            continue
        old_start, old_end = logic_entries[name]
        new_start, new_end = routed_entries[name]
        old = logic[old_start:old_end]
        new = routed[new_start:new_end]
        if "+ ROUTED" in old:
            problems.append(f"{name}: already routed in the logic DEF")
        if "+ ROUTED" not in new:
            problems.append(f"{name}: not routed")
        if connections(old) != connections(new):
            problems.append(f"{name}: connections differ")
        replacements.append((old_start, old_end, new))
    if problems:
        for problem in problems:
            print("eco2 splice: " + problem)
        sys.exit(1)

    parts = []
    position = 0
    for start, end, new in sorted(replacements):
        parts.append(logic[position:start])
        parts.append(new)
        position = end
    parts.append(logic[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(parts))
    print(f"eco2 splice: {len(replacements)} nets routed into {args.out}")


if __name__ == "__main__":
    main()
