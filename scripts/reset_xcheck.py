#!/usr/bin/env python3
"""Four-state reset check: no control output unknown after both resets.

  reset_xcheck.py prepare FOLDER [--root DIR] [--design JSON] [--netlist NETLIST] [--unknown page|address]
  reset_xcheck.py judge FOLDER

prepare writes the file list of the RTL (read from DIR, the checkout by default)
or of a netlist, with the harness from DIR, and judge reads the simulation log and prints PASS or FAIL. The
simulation runs between the two steps (mk/checks.mk). --unknown gives the
harness a faulty input that must fail: an unknown page number from its TLB, or
an unknown high byte of the MVC's destination address.
"""

import argparse
import os
import re
import sys

from sim_files import ROOT, netlist_sources, rtl_sources, write_list



def prepare(folder, root, netlist, unknown, design=None):
    os.makedirs(folder, exist_ok=True)
    if netlist:
        text = open(netlist).read()
        cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
        sources = netlist_sources(netlist, cells, folder)
    else:
        sources = rtl_sources(root, design, folder)
    plusargs = [f"+unknown={unknown}"] if unknown else []
    harness = os.path.join(root, "tests", "reset", "reset_tb.sv")
    if not os.path.isfile(harness):
        raise ValueError(f"no harness at {harness}")
    write_list(os.path.join(folder, "files.f"), sources + [harness] + plusargs)
    print(f"reset check of {netlist or os.path.join(root, 'rtl')}: {os.path.join(folder, 'files.f')}")


def judge(folder):
    log = os.path.join(folder, "reset.log")
    text = open(log).read() if os.path.exists(log) else ""
    match = re.search(r"^RESET XCHECK (PASS|FAIL).*$", text, re.M)
    if match and match.group(1) == "PASS":
        print(f"PASS reset check: {match.group(0)[len('RESET XCHECK PASS: '):]}")
        return 0
    reasons = re.findall(r"^(cycle \d+ after the release: .*|no status.*|MVC after the release.*|ID read.*)$",
                         text, re.M)
    print(f"FAIL reset check: {reasons[0] if reasons else 'no verdict'}, see {log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("folder")
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--design", help="a release's design description, whose RTL files are taken as listed")
    parser.add_argument("--netlist")
    parser.add_argument("--unknown", choices=["page", "address"])
    options = parser.parse_args()
    if options.step == "judge":
        return judge(options.folder)
    try:
        prepare(options.folder, options.root, options.netlist, options.unknown, options.design)
    except (ValueError, OSError) as error:
        print(f"FAIL reset check: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
