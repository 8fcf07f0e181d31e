#!/usr/bin/env python3
"""Writes a small floorplan and placed layout with one fault of each kind the floorplan check looks for."""
import os
import sys

UNITS = 1000
WIDTH, HEIGHT = 120.0, 240.0
HERE = os.path.dirname(os.path.abspath(__file__))


def um(value):
    return int(round(value * UNITS))


def header(lines, design="apiary_mce"):
    lines += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
              f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(WIDTH)} {um(HEIGHT)} ) ;"]


def main():
    components = []   # name, master, x, y, orientation
    pins = []         # name, direction, layer, x, y
    nets = {}         # net: [(component, pin)]

    # macros: the west buffer is left unmirrored, so its pins face the core edge
    components.append(("u_op1_buf0.u_macro", "fakeram7_64x256", 0.0, 140.0, "N"))
    components.append(("u_op1_buf1.u_macro", "fakeram7_64x256", WIDTH - 33.25, 140.0, "N"))
    components.append(("u_table_0.u_macro", "fakeram7_256x32", 20.0, 10.0, "N"))
    # a cell inside the halo of the east buffer
    components.append(("halo_cell", "BUFx2_ASAP7_75t_R", WIDTH - 33.8, 150.0, "N"))

    # ports on their sides, but for one command bit on the east edge and one TLB bit on M8
    def port(name, direction, side, position, layer=None):
        layer = layer or {"west": "M6", "east": "M6", "north": "M7", "south": "M7"}[side]
        x, y = {"west": (0.0, position), "east": (WIDTH, position),
                "north": (position, HEIGHT), "south": (position, 0.0)}[side]
        pins.append((name, direction, layer, x, y))
        nets.setdefault(name, []).append(("PIN", name))
    port("clk", "INPUT", "west", 120.0)
    port("reg_clk", "INPUT", "south", 80.0)
    port("scan_en", "INPUT", "south", 10.0)
    port("cmd_data[0]", "INPUT", "east", 180.0)
    port("tlb_req_vpn[0]", "OUTPUT", "north", 60.0, layer="M8")

    # sixteen chains of one flop, but chain 3 takes a reg_clk flop behind a clk flop,
    # and chain 5 ends on a synchronizer's first stage
    def flop(name, clock, x, y):
        components.append((name, "SDFHx1_ASAP7_75t_R", x, y, "N"))
        nets.setdefault(clock, []).append((name, "CLK"))
        nets.setdefault("scan_en", []).append((name, "SE"))
        nets.setdefault(f"{name}_d", []).append((name, "D"))
        return name
    for chain in range(16):
        port(f"scan_in[{chain}]", "INPUT", "south", 20.0 + chain)
        port(f"scan_out[{chain}]", "OUTPUT", "south", 40.0 + chain)
        members = [flop(f"chain{chain}_q", "reg_clk" if chain == 15 else "clk", 50.0, 20.0 + 4 * chain)]
        if chain == 3:
            members.append(flop("chain3_crossing_q", "reg_clk", 55.0, 32.0))
        previous = f"scan_in[{chain}]"
        for member in members:
            nets.setdefault(previous, []).append((member, "SI"))
            previous = f"{member}_q"
            nets.setdefault(previous, []).append((member, "QN"))
        nets[previous].append(("PIN", f"scan_out[{chain}]"))
    # chain 5's flop samples a reg_clk flop directly
    nets["chain15_q_q"].append(("chain5_q", "D"))
    del nets["chain5_q_d"]

    placed = []
    header(placed)
    placed.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        status = "FIXED" if master.startswith("fakeram") else "PLACED"
        placed.append(f"- {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    placed.append("END COMPONENTS")
    placed.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y in pins:
        placed.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER {layer} ( -16 -16 ) ( 16 16 ) "
                      f"+ PLACED ( {um(x)} {um(y)} ) N ;")
    placed.append("END PINS")
    placed.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        placed.append(f"- {net} " + " ".join(f"( {c} {p} )" for c, p in connections) + " ;")
    placed.append("END NETS")
    placed.append("END DESIGN")

    # the floorplan holds the macros and a few cells, far under the target utilization
    floorplan = []
    header(floorplan)
    floorplan.append(f"COMPONENTS {len(components)} ;")
    for name, master, *_ in components:
        floorplan.append(f"- {name} {master} ;")
    floorplan.append("END COMPONENTS")
    floorplan.append("END DESIGN")

    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    with open(os.path.join(folder, "floorplan_faults_placed.def"), "w") as handle:
        handle.write("\n".join(placed) + "\n")
    with open(os.path.join(folder, "floorplan_faults_start.def"), "w") as handle:
        handle.write("\n".join(floorplan) + "\n")


if __name__ == "__main__":
    main()
