#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist.

  scan_shift.py prepare NETLIST FOLDER   trace the chains, write the file list
  scan_shift.py judge FOLDER             read the simulation log, print PASS or FAIL

The simulation itself runs between the two steps (mk/checks.mk).
"""

import argparse
import os
import re
import sys

from sim_files import ROOT, netlist_sources, write_list

CHAINS = 16
HARNESS = os.path.join(ROOT, "tests", "scan", "scan_tb.sv")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    """Instances of the top module as {name: (cell, {pin: net})}, and the nets that
    each net drives through assign statements."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    assigned = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            target, source = (side.strip() for side in statement[len("assign"):].split("=", 1))
            assigned.setdefault(source, []).append(target)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins + " ")})
    return instances, assigned


def is_repeater(cell):
    return re.match(r"(BUF|INV|HB|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


class Netlist:
    def __init__(self, path):
        self.instances, self.assigned = read_netlist(path)
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))

    def reach(self, net):
        """Scan inputs and scan outputs that net reaches through repeaters alone.

        Returns a list of (flop, inversions) and a list of (scan_out bit, inversions).
        """
        flops, ports = [], []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                ports.append((int(port.group(1)), inversions))
            pending.extend((target, inversions) for target in self.assigned.get(net, []))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if is_scan_flop(cell) and pin == "SI":
                    flops.append((name, inversions))
                elif is_repeater(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + int(cell.startswith(("INV", "CKINV")))))
        return flops, ports

    def trace(self, chain):
        """Flops of a chain from scan_in to scan_out, and whether the chain inverts."""
        members = []
        inversions = 0
        net = f"scan_in[{chain}]"
        limit = sum(is_scan_flop(cell) for cell, _ in self.instances.values())
        while True:
            flops, ports = self.reach(net)
            if len(flops) + len(ports) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                found = [name for name, _ in flops] + [f"scan_out[{bit}]" for bit, _ in ports]
                raise ValueError(f"chain {chain}: after {where} the scan path reaches "
                                 f"{', '.join(found) if found else 'no scan input or scan_out'}")
            if ports:
                bit, extra = ports[0]
                if bit != chain:
                    raise ValueError(f"chain {chain}: ends at scan_out[{bit}]")
                return members, (inversions + extra) % 2
            name, extra = flops[0]
            if name in members or len(members) > limit:
                raise ValueError(f"chain {chain}: the scan path loops at {name}")
            members.append(name)
            inversions += extra + 1
            net = self.instances[name][1].get("QN")
            if net is None:
                raise ValueError(f"chain {chain}: {name} has no QN connection")


def prepare(netlist_path, folder):
    netlist = Netlist(netlist_path)
    os.makedirs(folder, exist_ok=True)
    flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
    on_chains = set()
    table = []
    for chain in range(CHAINS):
        members, inverts = netlist.trace(chain)
        on_chains.update(members)
        table.append((chain, len(members), inverts, members[0], members[-1]))
    missing = flops - on_chains
    if missing:
        raise ValueError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    with open(os.path.join(folder, "chains.txt"), "w") as out:
        for row in table:
            out.write("chain {} length {} inverts {} first {} last {}\n".format(*row))

    cells = {cell for cell, _ in netlist.instances.values()}
    plusargs = [f"+length{chain}={length} +inverts{chain}={inverts}" for chain, length, inverts, _, _ in table]
    write_list(os.path.join(folder, "files.f"), netlist_sources(netlist_path, cells, folder) + [HARNESS] + plusargs)

    print(f"{len(on_chains)} scan flops on {CHAINS} chains of {min(row[1] for row in table)} "
          f"to {max(row[1] for row in table)} flops, from {netlist_path}")


def judge(folder):
    log = os.path.join(folder, "shift.log")
    chains = {}
    text = open(log).read() if os.path.exists(log) else ""
    for match in re.finditer(r"^SCAN chain (\d+) (\w+)", text, re.M):
        chains[int(match.group(1))] = match.group(2)
    passed = len(chains) == CHAINS and all(verdict == "ok" for verdict in chains.values()) \
        and re.search(r"^SCAN SHIFT PASS", text, re.M) is not None
    if passed:
        print(f"PASS scan shift: {CHAINS} chains")
        return 0
    failed = [chain for chain in range(CHAINS) if chains.get(chain) != "ok"]
    print(f"FAIL scan shift: chains {', '.join(map(str, failed)) or 'none'} failed or did not report, see {log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("paths", nargs="+")
    options = parser.parse_args()
    if options.step == "prepare":
        if len(options.paths) != 2:
            parser.error("prepare takes NETLIST FOLDER")
        try:
            prepare(*options.paths)
        except (ValueError, OSError) as error:
            print(f"FAIL scan shift: {error}")
            return 1
        return 0
    return judge(options.paths[0])


if __name__ == "__main__":
    sys.exit(main())
