#!/usr/bin/env python3
"""Writes small floorplans and placed layouts with one fault of each kind the floorplan check looks for."""
import os
import sys

UNITS = 1000
WIDTH, HEIGHT = 120.0, 240.0
HERE = os.path.dirname(os.path.abspath(__file__))

# spare lattice and mix of flow/compact_settings.tcl
SPARE_PITCH = (21.654, 28.0)
SPARE_ORIGIN = (10.822, 3.870)
SPARE_MIX = [("tie_hi", "TIEHIx1_ASAP7_75t_R"), ("tie_lo", "TIELOx1_ASAP7_75t_R"), ("inv_0", "INVx2_ASAP7_75t_R"),
             ("inv_1", "INVx2_ASAP7_75t_R"), ("buf_0", "BUFx2_ASAP7_75t_R"), ("nand2_0", "NAND2x1_ASAP7_75t_R"),
             ("nor2_0", "NOR2x1_ASAP7_75t_R"), ("ao21_0", "AO21x1_ASAP7_75t_R"), ("oa21_0", "OA21x2_ASAP7_75t_R"),
             ("flop", "SDFHx1_ASAP7_75t_R")]
WIDTHS = {"TIEHIx1_ASAP7_75t_R": 0.162, "TIELOx1_ASAP7_75t_R": 0.162, "INVx2_ASAP7_75t_R": 0.216,
          "BUFx2_ASAP7_75t_R": 0.27, "NAND2x1_ASAP7_75t_R": 0.324, "NOR2x1_ASAP7_75t_R": 0.324,
          "AO21x1_ASAP7_75t_R": 0.324, "OA21x2_ASAP7_75t_R": 0.378, "SDFHx1_ASAP7_75t_R": 1.35}


def um(value):
    return int(round(value * UNITS))


def header(lines, design="apiary_mce"):
    lines += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
              f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(WIDTH)} {um(HEIGHT)} ) ;"]


class Case:
    def __init__(self):
        self.components = []   # name, master, x, y, orientation
        self.pins = []         # name, direction, layer, x, y
        self.nets = {}         # net: [(component, pin)]

    def port(self, name, direction, side, position, layer=None):
        layer = layer or {"west": "M6", "east": "M6", "north": "M7", "south": "M7"}[side]
        x, y = {"west": (0.0, position), "east": (WIDTH, position),
                "north": (position, HEIGHT), "south": (position, 0.0)}[side]
        self.pins.append((name, direction, layer, x, y))
        self.nets.setdefault(name, []).append(("PIN", name))

    def flop(self, name, clock, x, y):
        self.components.append((name, "SDFHx1_ASAP7_75t_R", x, y, "N"))
        self.nets.setdefault(clock, []).append((name, "CLK"))
        self.nets.setdefault("scan_en", []).append((name, "SE"))
        self.nets.setdefault(f"{name}_d", []).append((name, "D"))
        return name

    def stitch(self, chain, members):
        previous = f"scan_in[{chain}]"
        for member in members:
            self.nets.setdefault(previous, []).append((member, "SI"))
            previous = f"{member}_q"
            self.nets.setdefault(previous, []).append((member, "QN"))
        self.nets[previous].append(("PIN", f"scan_out[{chain}]"))

    def write(self, folder, stem):
        placed = []
        header(placed)
        placed.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orient in self.components:
            if x is None:
                placed.append(f"- {name} {master} ;")
                continue
            status = "FIXED" if master.startswith("fakeram") else "PLACED"
            placed.append(f"- {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
        placed.append("END COMPONENTS")
        placed.append(f"PINS {len(self.pins)} ;")
        for name, direction, layer, x, y in self.pins:
            placed.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER {layer} ( -16 -16 ) ( 16 16 ) "
                          f"+ PLACED ( {um(x)} {um(y)} ) N ;")
        placed.append("END PINS")
        placed.append(f"NETS {len(self.nets)} ;")
        for net, connections in self.nets.items():
            placed.append(f"- {net} " + " ".join(f"( {c} {p} )" for c, p in connections) + " ;")
        placed.append("END NETS")
        placed.append("END DESIGN")

        # the floorplan holds the macros and a few cells, far under the target utilization
        floorplan = []
        header(floorplan)
        floorplan.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, *_ in self.components:
            floorplan.append(f"- {name} {master} ;")
        floorplan.append("END COMPONENTS")
        floorplan.append("END DESIGN")

        with open(os.path.join(folder, f"{stem}_placed.def"), "w") as handle:
            handle.write("\n".join(placed) + "\n")
        with open(os.path.join(folder, f"{stem}_start.def"), "w") as handle:
            handle.write("\n".join(floorplan) + "\n")


def release_one(folder):
    case = Case()
    components, nets = case.components, case.nets

    # macros: the west buffer is left unmirrored, so its pins face the core edge
    components.append(("u_op1_buf0.u_macro", "fakeram7_64x256", 0.0, 140.0, "N"))
    components.append(("u_op1_buf1.u_macro", "fakeram7_64x256", WIDTH - 33.25, 140.0, "N"))
    components.append(("u_table_0.u_macro", "fakeram7_256x32", 20.0, 10.0, "N"))
    # a cell inside the halo of the east buffer
    components.append(("halo_cell", "BUFx2_ASAP7_75t_R", WIDTH - 33.8, 150.0, "N"))

    # ports on their sides, but for one command bit on the east edge and one TLB bit on M8
    case.port("clk", "INPUT", "west", 120.0)
    case.port("reg_clk", "INPUT", "south", 80.0)
    case.port("scan_en", "INPUT", "south", 10.0)
    case.port("cmd_data[0]", "INPUT", "east", 180.0)
    case.port("tlb_req_vpn[0]", "OUTPUT", "north", 60.0, layer="M8")

    # sixteen chains of one flop, but chain 3 takes a reg_clk flop behind a clk flop,
    # and chain 5 ends on a synchronizer's first stage
    for chain in range(16):
        case.port(f"scan_in[{chain}]", "INPUT", "south", 20.0 + chain)
        case.port(f"scan_out[{chain}]", "OUTPUT", "south", 40.0 + chain)
        members = [case.flop(f"chain{chain}_q", "reg_clk" if chain == 15 else "clk", 50.0, 20.0 + 4 * chain)]
        if chain == 3:
            members.append(case.flop("chain3_crossing_q", "reg_clk", 55.0, 32.0))
        case.stitch(chain, members)
    # chain 5's flop samples a reg_clk flop directly
    nets["chain15_q_q"].append(("chain5_q", "D"))
    del nets["chain5_q_d"]

    case.write(folder, "floorplan_faults")


def spare_group(case, i, j, shift=(0.0, 0.0), leave_out=(), swap=None, unplaced=()):
    """One spare group in a row centred on its lattice point, and the name of its flop."""
    x = SPARE_ORIGIN[0] + i * SPARE_PITCH[0] + shift[0]
    y = SPARE_ORIGIN[1] + j * SPARE_PITCH[1] + shift[1] - 0.135
    cells = [(role, swap[1] if swap and role == swap[0] else master)
             for role, master in SPARE_MIX if role not in leave_out]
    x -= sum(WIDTHS[master] for _, master in cells) / 2
    for role, master in cells:
        name = f"spare_x{i}y{j:02d}_{role}"
        if role in unplaced:
            case.components.append((name, master, None, None, None))
        else:
            case.components.append((name, master, round(x, 3), round(y, 3), "N"))
        x += WIDTHS[master]
    flop, low = f"spare_x{i}y{j:02d}_flop", f"spare_x{i}y{j:02d}_tie_lo"
    case.nets.setdefault("clk", []).append((flop, "CLK"))
    case.nets.setdefault("scan_en", []).append((flop, "SE"))
    case.nets[f"{low}_net"] = [(low, "L"), (flop, "D")]
    return flop


def compact(folder):
    case = Case()

    # the outline and start utilization are still release 1.0's guesses
    case.components.append(("u_table_0.u_macro", "fakeram7_256x32", 50.0, 33.0, "N"))
    case.port("clk", "INPUT", "west", 120.0)
    case.port("reg_clk", "INPUT", "south", 80.0)
    case.port("scan_en", "INPUT", "south", 10.0)

    # Groups stand on the lattice from x0y0 to x3y4, but for x2y2 on the macro and x2y1,
    # nudged 2 um south out of its halo. Group x1y2 lacks its NOR2, x3y1 has a NAND2 in
    # its place, x3y4 lies 8 um east of its point and x0y3 has an unplaced inverter.
    faults = {(2, 1): {"shift": (0.0, -2.0)}, (1, 2): {"leave_out": ("nor2_0",)},
              (3, 1): {"swap": ("nor2_0", "NAND2x1_ASAP7_75t_R")}, (3, 4): {"shift": (8.0, 0.0)},
              (0, 3): {"unplaced": ("inv_1",)}}
    spare_flops = []
    for i in range(4):
        for j in range(5):
            if (i, j) != (2, 2):
                spare_flops.append(spare_group(case, i, j, **faults.get((i, j), {})))
    case.components.append(("spare_tie_hi_extra", "TIEHIx1_ASAP7_75t_R", 30.0, 100.0, "N"))

    # logic in reach of the groups, and one cell far up the die
    for number, (x, y) in enumerate([(5.0, 10.0), (25.0, 45.0), (45.0, 60.0), (65.0, 20.0), (70.0, 95.0),
                                     (15.0, 110.0), (40.0, 118.0), (62.0, 80.0)]):
        case.components.append((f"u_logic_{number}", "NAND2xp5_ASAP7_75t_R", x, y, "N"))
    case.components.append(("u_far_logic", "NAND2xp5_ASAP7_75t_R", 100.0, 200.0, "N"))

    # the spare flops join the clk chains after each chain's own flop
    for chain in range(16):
        case.port(f"scan_in[{chain}]", "INPUT", "south", 20.0 + chain)
        case.port(f"scan_out[{chain}]", "OUTPUT", "south", 40.0 + chain)
        members = [case.flop(f"chain{chain}_q", "reg_clk" if chain == 15 else "clk", 20.0, 20.0 + 4 * chain)]
        if chain < 15:
            members += spare_flops[chain::15]
        case.stitch(chain, members)

    case.write(folder, "floorplan_faults_compact")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    release_one(folder)
    compact(folder)


if __name__ == "__main__":
    main()
