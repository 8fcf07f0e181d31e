#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""
import argparse
import math
import re
import sys
from collections import Counter

# interface sides of the specification, by port prefix
SIDES = [("cmd_", "west"), ("sts_", "west"), ("clk", "west"), ("rst_n", "west"),
         ("fr_", "east"), ("rt_", "east"), ("st_", "east"),
         ("tlb_", "north"), ("reg_", "south"), ("scan_", "south")]
SIDE_LAYERS = {"west": {"M6"}, "east": {"M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_PORTS = ("clk", "reg_clk")
REGISTER_CLOCK = "reg_clk"
EDGE_TOLERANCE = 0.5
# The start utilization may differ from the target by the rounding of the outline to
# whole sites and row pairs, which stays well under this.
UTILIZATION_TOLERANCE = 0.01
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE_NAME = r"x(\d+)y(\d+)_(\w+)"


class Lef:
    def __init__(self):
        self.size = {}
        self.block = set()
        self.pins = {}
        self.pin_edge = {}

    def read(self, path):
        macro = pin = None
        direction = None
        shapes = []
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                if words[1] == "BLOCK":
                    self.block.add(macro)
            elif macro and words[0] == "PIN":
                pin, direction = words[1], "INPUT"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                if words[1] in ("POWER", "GROUND"):
                    direction = words[1]
            elif pin and words[0] == "RECT" and macro in self.block and direction in ("INPUT", "OUTPUT"):
                shapes.append(tuple(float(w) for w in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                self.pins[macro][pin] = direction
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                if shapes:
                    self.pin_edge[macro] = signal_edge(shapes, self.size[macro])
                macro, shapes = None, []


def signal_edge(shapes, size):
    """The edge of an unrotated macro that holds all its signal pins."""
    width, height = size
    for edge, test in (("west", lambda r: r[0] <= 0.001), ("east", lambda r: r[2] >= width - 0.001),
                       ("south", lambda r: r[1] <= 0.001), ("north", lambda r: r[3] >= height - 0.001)):
        if all(test(r) for r in shapes):
            return edge
    return None


ORIENTED = {  # where an unrotated edge goes under each DEF orientation
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
}


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        text = open(path).read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _entries(body):
        """Each '- NAME ...' statement of a section, as its name, words and text."""
        for entry in body.split(";"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                yield unescape(words[1]), words, entry

    def _components(self, body):
        found = {}
        for name, words, entry in self._entries(body):
            master = words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                found[name] = (master, int(place.group(2)) / self.units, int(place.group(3)) / self.units,
                               place.group(4))
            else:
                found[name] = (master, None, None, None)
        return found

    def _pins(self, body):
        found = {}
        for name, _, entry in self._entries(body):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            if name in found and not layer:
                continue
            found[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
            }
        return found

    def _nets(self, body):
        found = {}
        for name, _, entry in self._entries(body):
            head = entry.split("+")[0]
            found[name] = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)
            if routed:
                found[name].append(("LAYERS", tuple(routed)))
        return found

    def core(self, margin):
        return (self.die[0] + margin, self.die[1] + margin, self.die[2] - margin, self.die[3] - margin)


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def merged_settings(paths):
    """Settings of several files, a later file overriding the keys of an earlier one."""
    settings = {}
    for path in paths:
        settings.update(read_settings(path))
    return settings


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, group, text):
        self.failures.append(f"{group}: {text}")

    def note(self, group, text):
        self.notes.append(f"{group}: {text}")


def box_of(lef, master, x, y, orient):
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(check, layout, settings):
    width, height = float(settings["die_width"]), float(settings["die_height"])
    for name, die in (("floorplan", layout[0].die), ("placed layout", layout[1].die)):
        size = (die[2] - die[0], die[3] - die[1])
        if die[0] != 0 or die[1] != 0 or abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
            check.fail("outline", f"{name} die is {size[0]:.3f} x {size[1]:.3f} um at ({die[0]:g}, {die[1]:g}), frozen at {width:.3f} x {height:.3f} um")
    check.note("outline", f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2")


def check_start(check, floorplan, lef, settings):
    target = float(settings["utilization"])
    tolerance = UTILIZATION_TOLERANCE
    core = floorplan.core(float(settings["core_margin"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, *_ in floorplan.components.values():
        if master not in lef.size:
            check.fail("utilization", f"no LEF size for {master}")
            continue
        width, height = lef.size[master]
        area += width * height
    utilization = area / core_area
    check.note("utilization", f"{100 * utilization:.2f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core at the start")
    if abs(utilization - target) > tolerance:
        check.fail("utilization", f"{100 * utilization:.2f}% at the start, target {100 * target:.0f}% within {100 * tolerance:.0f} points")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    if abs(aspect - float(settings["aspect_ratio"])) > 0.05 * float(settings["aspect_ratio"]):
        check.fail("utilization", f"height over width is {aspect:.3f}, target {settings['aspect_ratio']}")


def macro_boxes(layout, lef):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        if master in lef.block:
            if x is None:
                boxes[name] = None
            else:
                boxes[name] = (master, orient, box_of(lef, master, x, y, orient))
    return boxes


def check_keepouts(check, layout, lef, settings):
    halo_x, halo_y = (float(v) for v in settings["macro_halo"].split())
    macros = macro_boxes(layout, lef)
    zones = []
    for name, entry in macros.items():
        if entry is None:
            check.fail("keep-out", f"macro {name} is not placed")
            continue
        box = entry[2]
        zones.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    inside = 0
    for name, (master, x, y, orient) in layout.components.items():
        if master in lef.block or x is None:
            continue
        if master not in lef.size:
            check.fail("keep-out", f"no LEF size for {master}")
            continue
        box = box_of(lef, master, x, y, orient)
        for macro, zone in zones:
            if overlaps(box, zone):
                inside += 1
                if inside <= 5:
                    check.fail("keep-out", f"{name} ({master}) lies inside the halo of {macro}")
                break
    if inside > 5:
        check.fail("keep-out", f"{inside} cells in all lie inside macro halos")
    check.note("keep-out", f"{len(zones)} macros with a {halo_x} x {halo_y} um halo")


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else None


def check_pins(check, layout):
    die = layout.die
    counts = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        expected = next((side for prefix, side in SIDES if base == prefix or (prefix.endswith("_") and base.startswith(prefix))), None)
        if expected is None:
            check.fail("pins", f"{name} belongs to no interface")
            continue
        if pin["x"] is None:
            check.fail("pins", f"{name} is not placed")
            continue
        side = side_of(pin, die)
        if side != expected:
            check.fail("pins", f"{name} is on the {side or 'inside'} edge, its interface is on the {expected}")
        if pin["layer"] not in SIDE_LAYERS[expected]:
            check.fail("pins", f"{name} is on {pin['layer']}, the {expected} edge takes {'/'.join(sorted(SIDE_LAYERS[expected]))}")
        counts[expected] = counts.get(expected, 0) + 1
    middle = (die[1] + die[3]) / 2
    for name in ("clk", "rst_n"):
        if name in layout.pins and layout.pins[name]["y"] is not None:
            if abs(layout.pins[name]["y"] - middle) > 0.05 * (die[3] - die[1]):
                check.fail("pins", f"{name} is {layout.pins[name]['y'] - middle:+.1f} um from the middle of the west edge")
    check.note("pins", ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_macros(check, layout, lef, settings):
    core = layout.core(float(settings["core_margin"]))
    centre_x = (core[0] + core[2]) / 2
    clearance = 2 * float(settings["macro_halo"].split()[0])
    macros = macro_boxes(layout, lef)
    placed = {n: e for n, e in macros.items() if e is not None}
    for name, (master, orient, box) in placed.items():
        edge = lef.pin_edge.get(master)
        if edge is None:
            check.fail("orientation", f"{master} has no single pin edge in its LEF")
            continue
        if orient not in ORIENTED:
            check.fail("orientation", f"{name} is turned ({orient}); only mirror images keep the pins upright")
            continue
        facing = ORIENTED[orient][edge]
        front = {"west": (box[0] - clearance, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + clearance, box[3]),
                 "south": (box[0], box[1] - clearance, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + clearance)}[facing]
        if front[0] < core[0] - 1e-6 or front[2] > core[2] + 1e-6 or front[1] < core[1] - 1e-6 or front[3] > core[3] + 1e-6:
            check.fail("orientation", f"{name} has its pins against the core edge ({facing})")
        for other, (_, _, other_box) in placed.items():
            if other != name and overlaps(front, other_box):
                check.fail("orientation", f"{name} has its pins against {other}")
        if master == "fakeram7_64x256":
            west_column = (box[0] + box[2]) / 2 < centre_x
            if facing != ("east" if west_column else "west"):
                check.fail("orientation", f"{name} faces {facing}, away from the central channel")
            flush = abs(box[0] - core[0]) < 0.01 if west_column else abs(box[2] - core[2]) < 0.01
            if not flush:
                check.fail("orientation", f"{name} is not flush with the {'west' if west_column else 'east'} core edge")
    check.note("orientation", f"{len(placed)} macros")


def cell_kind(master):
    if master.startswith("SDF"):
        return "scan"
    if master.startswith(("DFF", "ASYNC", "DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffer"
    return "logic"


class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, pins in layout.nets.items():
            for component, pin in pins:
                if component == "LAYERS":
                    continue
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    direction = layout.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = layout.components.get(component, (None,))[0]
                direction = lef.pins.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.layout.components[component][0]

    def clock_root(self, net, depth=0):
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return None
        component, pin = driver
        if component == "PIN":
            return pin
        kind = cell_kind(self.master(component))
        source = {"gate": "CLK", "buffer": "A"}.get(kind)
        if source is None:
            return None
        return self.clock_root(self.net_of.get((component, source)), depth + 1)

    def source_flops(self, net, depth):
        """The flops in the fan-in of a net, up to depth gates back."""
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return []
        component = driver[0]
        master = self.master(component)
        if cell_kind(master) in ("scan", "flop"):
            return [component]
        if depth == 0:
            return []
        found = []
        for pin, direction in self.lef.pins.get(master, {}).items():
            if direction == "INPUT":
                found += self.source_flops(self.net_of.get((component, pin)), depth - 1)
        return found

    def scan_successor(self, net):
        """The scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                kind = cell_kind(self.master(component))
                if kind == "scan" and pin == "SI":
                    found.append((component, pin))
                elif kind == "buffer" and pin == "A":
                    queue.append(self.net_of.get((component, "Y")))
        return found


def check_scan(check, layout, lef, settings):
    netlist = Netlist(layout, lef)
    chains_wanted = int(settings["scan_chains"])
    register_chain = int(settings["scan_register_chain"])
    flops = [c for c, (m, *_) in layout.components.items() if cell_kind(m) == "scan"]
    plain = [c for c, (m, *_) in layout.components.items() if cell_kind(m) == "flop"]
    domain = {f: netlist.clock_root(netlist.net_of.get((f, "CLK"))) for f in flops}
    for flop, root in domain.items():
        if root not in CLOCK_PORTS:
            check.fail("scan", f"{flop} is clocked from {root}")
    depth = int(settings["scan_crossing_depth"])
    first_stage = set()
    for flop in flops:
        for source in netlist.source_flops(netlist.net_of.get((flop, "D")), depth):
            if source in domain and domain[source] != domain[flop]:
                first_stage.add(flop)

    in_chain = {}
    register_chains = 0
    for chain in range(chains_wanted):
        port = f"scan_in[{chain}]"
        net = netlist.net_of.get(("PIN", port))
        if net is None:
            check.fail("scan", f"{port} is not connected")
            continue
        members, ended = [], None
        while True:
            successors = netlist.scan_successor(net)
            if len(successors) != 1:
                check.fail("scan", f"chain {chain} forks or breaks after {members[-1] if members else port} ({len(successors)} successors)")
                break
            component, pin = successors[0]
            if component == "PIN":
                ended = pin
                break
            if component in in_chain:
                check.fail("scan", f"{component} is in chains {in_chain[component]} and {chain}")
                break
            in_chain[component] = chain
            members.append(component)
            net = netlist.net_of.get((component, "QN"))
        if ended is None:
            continue
        if ended != f"scan_out[{chain}]":
            check.fail("scan", f"chain {chain} ends at {ended}")
        if not members:
            check.fail("scan", f"chain {chain} is empty")
            continue
        domains = {domain[m] for m in members}
        if len(domains) > 1:
            check.fail("scan", f"chain {chain} crosses from {' to '.join(sorted(str(d) for d in domains))}")
        if domains == {REGISTER_CLOCK}:
            register_chains += 1
            if chain != register_chain:
                check.fail("scan", f"the reg_clk chain is {chain}, the settings name {register_chain}")
        if members[-1] in first_stage:
            check.fail("scan", f"chain {chain} ends on the synchronizer first stage {members[-1]}")
    missing = [f for f in flops if f not in in_chain]
    if missing:
        check.fail("scan", f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    if register_chains != 1:
        check.fail("scan", f"{register_chains} chains hold the reg_clk flops, one must")
    check.note("scan", f"{len(in_chain)} flops in {chains_wanted} chains, {len(plain)} flops without scan, "
                       f"{len(first_stage)} synchronizer first stages")


def spare_plan(settings):
    pitch = tuple(float(v) for v in settings["spare_pitch"].split())
    origin = tuple(float(v) for v in settings["spare_origin"].split())
    words = settings["spare_mix"].split()
    mix = Counter({master: int(count) for master, count in zip(words[0::2], words[1::2])})
    if len(pitch) != 2 or len(origin) != 2 or len(words) % 2 or not mix:
        raise ValueError("spare_pitch and spare_origin take x and y, spare_mix takes master and count pairs")
    return {"prefix": settings["spare_prefix"], "pitch": pitch, "origin": origin,
            "reach": float(settings["spare_reach"]), "mix": mix}


def spare_groups(layout, prefix):
    """Spare cells by lattice index, and the spare names that give no index."""
    pattern = re.compile(re.escape(prefix) + SPARE_NAME + "$")
    groups, misnamed = {}, []
    for name in layout.components:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if match:
            groups.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
        else:
            misnamed.append(name)
    return groups, misnamed


def group_label(index):
    return f"x{index[0]}y{index[1]}"


# The spare flop is left free for the tree builder, so repair may size it or change its
# threshold flavour. Any scan flop stands for the one in the mix.
def mix_family(counter):
    family = Counter()
    for master, count in counter.items():
        family["a scan flop" if cell_kind(master) == "scan" else master] += count
    return family


def mix_difference(masters, mix):
    """How a group's masters differ from the planned mix, or an empty text."""
    def listed(counter):
        return ", ".join(f"{count} {master}" if count > 1 else master for master, count in sorted(counter.items()))
    masters, mix = mix_family(masters), mix_family(mix)
    missing, extra = mix - masters, masters - mix
    parts = []
    if missing:
        parts.append(f"lacks {listed(missing)}")
    if extra:
        parts.append(f"has an extra {listed(extra)}")
    return " and ".join(parts)


def cell_centre(lef, master, x, y, orient):
    box = box_of(lef, master, x, y, orient)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def fail_some(check, group, lines, summary):
    for line in lines[:5]:
        check.fail(group, line)
    if len(lines) > 5:
        check.fail(group, f"{len(lines)} {summary} in all")


def check_spares(check, layout, lef, settings):
    if "spare_pitch" not in settings:
        check.note("spares", "none planned")
        return
    plan = spare_plan(settings)
    prefix, mix, reach = plan["prefix"], plan["mix"], plan["reach"]
    groups, misnamed = spare_groups(layout, prefix)
    if not groups and not misnamed:
        check.fail("spares", f"no component named {prefix}* in the layout")
        return
    for name in misnamed:
        check.fail("spares", f"{name} does not follow {prefix}x<i>y<j>_<role>")

    # groups: mix, place and distance from the lattice point
    limit = min(plan["pitch"]) / 4
    centres = {}
    wrong_mix, off_point = [], []
    worst_offset = 0.0
    for index, names in sorted(groups.items()):
        label = group_label(index)
        masters = Counter(layout.components[name][0] for name in names)
        difference = mix_difference(masters, mix)
        if difference:
            wrong_mix.append(f"group {label} {difference}")
        points = []
        for name in names:
            master, x, y, orient = layout.components[name]
            if x is None:
                check.fail("spares", f"{name} is not placed")
            elif master not in lef.size:
                check.fail("spares", f"no LEF size for {master}")
            else:
                points.append(cell_centre(lef, master, x, y, orient))
        if not points:
            continue
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centres[index] = centre
        point = (plan["origin"][0] + index[0] * plan["pitch"][0], plan["origin"][1] + index[1] * plan["pitch"][1])
        offset = math.dist(centre, point)
        worst_offset = max(worst_offset, offset)
        if offset > limit:
            off_point.append(f"group {label} centre ({centre[0]:.3f}, {centre[1]:.3f}) is {offset:.2f} um from its "
                             f"lattice point ({point[0]:.3f}, {point[1]:.3f}), limit {limit:.2f} um")
    fail_some(check, "spares", wrong_mix, "groups differ from spare_mix")
    fail_some(check, "spares", off_point, "groups lie off their lattice points")

    # The flop's connections are judged here because a spare flop on reg_clk or with a
    # floating D would still pass the scan group.
    netlist = Netlist(layout, lef)
    for index, names in sorted(groups.items()):
        low = [n for n in names if layout.components[n][0].startswith("TIELO")]
        for name in names:
            if cell_kind(layout.components[name][0]) not in ("scan", "flop"):
                continue
            root = netlist.clock_root(netlist.net_of.get((name, "CLK")))
            if root != "clk":
                check.fail("spares", f"{name} is clocked from {root}, not clk")
            driver = netlist.driver.get(netlist.net_of.get((name, "D")))
            if driver is None or driver[0] not in low:
                check.fail("spares", f"{name} has D on {driver[0] if driver else 'no driver'}, not on the tie-low cell of group {group_label(index)}")

    # reach of every other placed cell
    spares = sum(len(names) for names in groups.values())
    far, worst, cells = [], 0.0, 0
    for name, (master, x, y, orient) in layout.components.items():
        if x is None or name.startswith(prefix) or master in lef.block or PHYSICAL.match(master):
            continue
        if master not in lef.size:
            check.fail("spares", f"no LEF size for {master}")
            continue
        cells += 1
        centre = cell_centre(lef, master, x, y, orient)
        nearest = min((math.dist(centre, c) for c in centres.values()), default=math.inf)
        worst = max(worst, nearest)
        if nearest > reach:
            far.append(name)
    if far:
        check.fail("spares", f"{len(far)} cells lie farther than {reach:g} um from every spare group, up to "
                             f"{worst:.2f} um: {', '.join(far[:5])}")
    check.note("spares", f"{len(groups)} groups of {spares} cells on a {plan['pitch'][0]:g} x {plan['pitch'][1]:g} um "
                         f"lattice, worst group {worst_offset:.2f} um off its point, the farthest of {cells} other cells "
                         f"{worst:.2f} um from a group (reach {reach:g} um)")


def check_layers(check, layout, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if high not in SIGNAL_LAYERS or low not in SIGNAL_LAYERS:
            check.fail("layers", f"{key} {settings[key]} reaches beyond M1 to M7")
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            check.fail("layers", f"signal pin {name} is on {pin['layer']}")
    for net, pins in layout.nets.items():
        for component, layers in pins:
            if component == "LAYERS":
                outside = sorted(set(layers) - set(SIGNAL_LAYERS))
                if outside:
                    check.fail("layers", f"net {net} is routed on {', '.join(outside)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before any cell is added")
    parser.add_argument("--settings", action="append", required=True, help="settings file; a later one overrides an earlier one")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unstitched", action="store_true", help="the layout has no chains yet; scan is not judged")
    args = parser.parse_args()

    check = Checker()
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        settings = merged_settings(args.settings)
        layout = Def(args.layout)
        floorplan = Def(args.floorplan)
        check_outline(check, (floorplan, layout), settings)
        check_start(check, floorplan, lef, settings)
        check_keepouts(check, layout, lef, settings)
        check_pins(check, layout)
        check_macros(check, layout, lef, settings)
        if args.unstitched:
            check.note("scan", "not judged: the layout is not stitched")
        else:
            check_scan(check, layout, lef, settings)
        check_layers(check, layout, settings)
        check_spares(check, layout, lef, settings)
    except (OSError, KeyError, ValueError, IndexError) as error:
        check.fail("input", f"{type(error).__name__}: {error}")

    for line in check.notes:
        print("note", line)
    for line in check.failures:
        print("FAIL", line)
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
