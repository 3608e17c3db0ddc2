#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g\d+_[a-z0-9]+_\d+$")

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings.tcl"
OUTLINE = ROOT / "flow" / "outline.tcl"
BAD_CASE = ROOT / "tests" / "cases" / "floorplan_bad"

SNAPSHOT = ["u_snap0", "u_snap1", "u_snap2", "u_snap3"]
MACROS = SNAPSHOT + ["u_res", "u_hyp", "u_state"]
SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SIDES = {
    "west": ["smp_clk", "smp_rst_n", "smp_i[*]", "smp_q[*]", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"],
    "north": ["clk", "rst_n", "hyp_data[*]", "hyp_last", "hyp_valid", "hyp_ready"],
    "notch": ["tk_epoch", "tk_wake_req", "tk_wake_ack"],
    "south": ["rsd_data[*]", "rsd_last", "rsd_valid", "rsd_ready"],
}
SIGNAL_PIN_LAYERS = {"met2", "met3", "met4"}
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
KEPT_EDGES = {"west", "north", "notch"}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, ok, label, detail=""):
        if ok:
            self.passes += 1
            print(f"  pass  {label}")
        else:
            self.failures.append(f"{label}: {detail}")
            print(f"  FAIL  {label}: {detail}")


# Read the flow's settings as plain assignments
def read_settings(*paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"error: the settings give no value for {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise SystemExit(f"error: {name} is {settings[name]}, which is not a number")


# Read masters' sizes from LEF
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lef/{master}.lef" for master in SRAM_MASTERS]
    return lefs


# Read the parts of a DEF that the floorplan decides
class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.wires = []
        self.blocked = []
        text = Path(path).read_text()
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES") and len(words) >= 2 and words[1].isdigit():
                section = words[0]
                words = words[2:]
                if not words:
                    continue
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section in ("SPECIALNETS", "NETS"):
                self.net(words, section == "SPECIALNETS")
            elif section == "BLOCKAGES":
                self.blockage(words)

    def um(self, value):
        return int(value) / self.units

    def header(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
            self.die = [(self.um(x), self.um(y)) for x, y in points]
            if len(self.die) == 2:
                (x0, y0), (x1, y1) = self.die
                self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        elif words[0] == "ROW":
            x, y = self.um(words[3]), self.um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = self.um(words[11])
            self.rows.append((words[1], x, y, count_x, count_y, step_x))

    # Keep hard placement blockages and routing obstructions as boxes
    def blockage(self, words):
        if words[0] != "-" or "SOFT" in words or "PARTIAL" in words:
            return
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2] if words[1] == "LAYER" else None
        text = " ".join(words)
        for x0, y0, x1, y1 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            self.blocked.append((kind, (self.um(x0), self.um(y0), self.um(x1), self.um(y1))))

    def component(self, words):
        if words[0] != "-":
            return
        name, master = words[1].replace("\\", ""), words[2]
        placed = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5], word)
        self.components[name] = (master, placed)

    def pin(self, words):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        info = {"net": None, "use": "SIGNAL", "shapes": []}
        layer, box = None, None
        i = 2
        while i < len(words):
            word = words[i]
            if word == "NET":
                info["net"] = words[i + 1]
            elif word == "USE":
                info["use"] = words[i + 1]
            elif word == "LAYER":
                layer = words[i + 1]
                box = [self.um(words[i + 3]), self.um(words[i + 4]), self.um(words[i + 7]), self.um(words[i + 8])]
            elif word in ("PLACED", "FIXED", "COVER") and layer:
                x, y, orient = self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5]
                info["shapes"].append((layer, placed_box(box, x, y, orient)))
            i += 1
        self.pins[name] = info

    # Keep each routed segment as a box with its layer
    def net(self, words, special):
        if words[0] != "-":
            return
        name = words[1]
        text = " ".join(words)
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            width = 0.0
            at = 1
            if special and at < len(tokens) and re.match(r"^\d+$", tokens[at]):
                width = self.um(tokens[at])
                at += 1
            points = []
            last = None
            while at < len(tokens):
                if tokens[at] == "(":
                    x, y = tokens[at + 1], tokens[at + 2]
                    px = last[0] if x == "*" else self.um(x)
                    py = last[1] if y == "*" else self.um(y)
                    last = (px, py)
                    points.append(last)
                    at += 4 if tokens[at + 3] == ")" else 5
                elif tokens[at] == "+" and at + 1 < len(tokens) and tokens[at + 1] in ("SHAPE", "MASK", "STYLE"):
                    at += 3
                elif tokens[at] == "+":
                    break
                else:
                    at += 1
            half = width / 2
            for a, b in zip(points, points[1:] or points):
                box = (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
                self.wires.append((name, layer, box, special))


def placed_box(box, x, y, orient):
    x0, y0, x1, y1 = box
    turns = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
             "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    a, b, c, d = turns[orient]
    return (x + a, y + b, x + c, y + d)


def instance_box(placed, size):
    x, y, orient, _ = placed
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


# Geometry of the L from the settings
class Outline:
    def __init__(self, settings, die_bottom):
        self.width = number(settings, "die_width")
        self.height = number(settings, "die_height")
        self.inner_x = self.width - number(settings, "notch_width")
        self.inner_y = self.height - number(settings, "notch_height")
        self.bottom = die_bottom
        self.margin_x = number(settings, "core_margin_x")
        self.margin_y = number(settings, "core_margin_y")
        self.notch = (self.inner_x, self.inner_y, self.width, self.height)
        self.core_south = (self.margin_x, self.bottom + self.margin_y, self.width - self.margin_x, self.inner_y - self.margin_y)
        self.core_west = (self.margin_x, self.bottom + self.margin_y, self.inner_x - self.margin_x, self.height - self.margin_y)

    def core_area(self):
        return area(self.core_south) + area(self.core_west) - area((self.core_west[0], self.core_south[1], self.core_west[2], self.core_south[3]))

    def in_core(self, box):
        return inside(box, self.core_south) or inside(box, self.core_west)

    def edge_of(self, box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        near = 1.0
        if box[0] <= near:
            return "west"
        if box[3] >= self.height - near and x < self.inner_x:
            return "north"
        if abs(box[1] - self.bottom) <= near:
            return "south"
        if abs(box[2] - self.inner_x) <= near and y > self.inner_y:
            return "notch"
        if abs(box[3] - self.inner_y) <= near and x > self.inner_x:
            return "notch"
        if box[2] >= self.width - near:
            return "east"
        return "inside"


def same_polygon(a, b):
    def canonical(points):
        return sorted((round(x, 3), round(y, 3)) for x, y in points)
    return canonical(a) == canonical(b)


def check_outline(report, design, outline):
    box = [(0, outline.bottom), (outline.width, outline.bottom), (outline.width, outline.height), (0, outline.height)]
    report.expect(same_polygon(design.die, box), "die is the L's bounding box", f"DIEAREA {design.die}, planned {box}")
    hard = [rect for kind, rect in design.blocked if kind == "PLACEMENT"]
    report.expect(any(inside(outline.notch, rect) for rect in hard), "notch under a hard placement blockage",
                  f"{len(hard)} hard placement blockages, none over the notch")
    gap = 1.0
    core = (outline.notch[0] + gap, outline.notch[1] + gap, outline.notch[2], outline.notch[3])
    open_layers = [layer for layer in ROUTING_LAYERS
                   if not any(kind == layer and inside(core, rect) for kind, rect in design.blocked)]
    report.expect(not open_layers, "notch obstructed on met1 to met4",
                  f"no obstruction within {gap:g} um of the notch edges on {', '.join(open_layers)}")


# Read the cell masters of a gate-level netlist
def netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            masters.append(match.group(1))
    if not masters:
        raise SystemExit(f"error: {path} holds no cell of the kit")
    return masters


# Size the netlist as the outline sizing does: cells, flops at their scan twins' size, macros, and taps
def sized_utilization(masters, sizes, outline, settings):
    halo = number(settings, "macro_halo")
    cells = scan = macros = halo_area = 0.0
    for master in masters:
        if master not in sizes:
            raise SystemExit(f"error: the netlist uses {master}, which no LEF gives")
        width, height = sizes[master]
        if master in SRAM_MASTERS:
            macros += width * height
            halo_area += (width + 2 * halo) * (height + 2 * halo)
            continue
        cells += width * height
        flop = re.match(r"^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$", master)
        if flop:
            twin = f"sky130_fd_sc_hd__s{flop.group(1)}"
            if twin not in sizes:
                raise SystemExit(f"error: {master} has no scan twin {twin} in the LEF")
            scan += sizes[twin][0] * sizes[twin][1] - width * height
    tap_width, tap_height = sizes[settings["tap_master"]]
    tap_share = tap_width * tap_height / (2 * number(settings, "tap_distance") * number(settings, "row_height"))
    core = outline.core_area()
    used = cells + scan + macros + tap_share * (core - halo_area)
    return 100.0 * used / core, len(masters)


# Largest change of the sized figure that rounding the outline to sites, rows and five-row strip steps can give
def rounding_tolerance(outline, settings, percent, strip):
    core_width = outline.core_south[2] - outline.core_south[0]
    core_height = outline.core_west[3] - outline.core_west[1]
    if strip:
        step = 5 * number(settings, "row_height") * core_width
    else:
        step = number(settings, "site_width") * core_height + number(settings, "row_height") * core_width
    return percent * step / (2 * outline.core_area())


# An outline sized from this netlist gives the target; a kept outline may take a netlist that grew by a little
def sized_verdict(percent, target, tolerance, growth=None):
    if growth is None:
        return abs(percent - target) <= tolerance, f"sized utilization {target:g}% within {tolerance:.3f} points"
    return percent <= target + growth, f"sized utilization at most {target + growth:g}% in the kept outline"


def check_sized(report, netlist, outline, sizes, settings, target, strip, growth=None, spares=None):
    if not netlist:
        report.expect(False, f"sized utilization {target:g}%", "no synthesized netlist given")
        return
    percent, count = sized_utilization(netlist_masters(netlist), sizes, outline, settings)
    tolerance = rounding_tolerance(outline, settings, target, strip)
    print(f"  sized utilization {percent:.2f}% of the L core from {count} instances of {netlist}")
    if spares:
        percent += 100.0 * sum(sizes[master][0] * sizes[master][1] for master in spares) / outline.core_area()
        print(f"  sized utilization {percent:.2f}% with the layout's {len(spares)} spare cells")
    passed, label = sized_verdict(percent, target, tolerance, growth)
    report.expect(passed, label, f"{percent:.3f}%")


# Report the laid-out utilization beside the sized one, without holding it
def report_utilization(design, outline, sizes, classes):
    used = 0.0
    for name, (master, placed) in design.components.items():
        if master not in sizes:
            raise SystemExit(f"error: {name} is a {master}, which no LEF gives")
        if classes.get(master) in ("CORE", "BLOCK") and not master.startswith("sky130_fd_sc_hd__fill") \
                and not master.startswith("sky130_fd_sc_hd__decap"):
            used += sizes[master][0] * sizes[master][1]
    percent = 100.0 * used / outline.core_area()
    print(f"  laid-out utilization {percent:.2f}% of the L core ({used:.0f} of {outline.core_area():.0f} um2), reported only")


def check_notch(report, design, outline, sizes):
    notch = outline.notch
    cells = [name for name, (master, placed) in design.components.items()
             if placed and master in sizes and overlap(instance_box(placed, sizes[master]), notch)]
    report.expect(not cells, "no cell in the notch", f"{len(cells)} cells, first {cells[:3]}")
    rows = [row[0] for row in design.rows
            if overlap((row[1], row[2], row[1] + row[3] * row[5], row[2] + 2.72), notch)]
    report.expect(not rows, "no row in the notch", f"{len(rows)} rows, first {rows[:3]}")
    wires = [f"{name} on {layer}" for name, layer, box, special in design.wires if overlap(box, notch)]
    report.expect(not wires, "no wire in the notch", f"{len(wires)} wires, first {wires[:3]}")


def check_pins(report, design, outline, west_floor):
    for side, patterns in SIDES.items():
        for pattern in patterns:
            found = [name for name in design.pins if matches(name, [pattern])]
            report.expect(found, f"port {pattern} exists", "no such pin in the DEF")
    wrong, floor, layers = [], [], []
    for name, info in design.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            bad = [layer for layer, box in info["shapes"] if layer != "met5"]
            if bad:
                layers.append(f"{name} on {bad[0]}")
            continue
        if not info["shapes"]:
            wrong.append(f"{name} is not placed")
            continue
        layer, box = info["shapes"][0]
        if layer not in SIGNAL_PIN_LAYERS:
            layers.append(f"{name} on {layer}")
        edge = outline.edge_of(box)
        wanted = [side for side, patterns in SIDES.items() if matches(name, patterns)]
        if not wanted:
            wrong.append(f"{name} has no planned side")
        elif edge != wanted[0]:
            wrong.append(f"{name} on the {edge} edge, planned {wanted[0]}")
        if edge == "west" and box[1] < west_floor:
            floor.append(f"{name} at y {box[1]:.2f}")
    report.expect(not wrong, "every pin on its planned edge", "; ".join(wrong[:5]))
    report.expect(not floor, f"no west pin below {west_floor:g} um", "; ".join(floor[:5]))
    report.expect(not layers, "signal pins on met2 to met4, supply pins on met5", "; ".join(layers[:5]))


def check_macros(report, design, outline, sizes, clearance, channel, column_gap):
    boxes = {}
    for parent in MACROS:
        found = [(name, master, placed) for name, (master, placed) in design.components.items()
                 if master in SRAM_MASTERS and re.match(rf"^{parent}[./]", name)]
        if len(found) != 1 or not found[0][2]:
            report.expect(False, f"{parent} holds one placed SRAM", f"found {len(found)}")
            continue
        name, master, placed = found[0]
        boxes[parent] = (instance_box(placed, sizes[master]), placed[2])
    if len(boxes) != len(MACROS):
        return
    for parent, (box, orient) in boxes.items():
        report.expect(outline.in_core(box), f"{parent} inside the core", f"at {box}")
        report.expect(box[1] >= clearance - 1e-6, f"{parent} at least {clearance:g} um above the south edge",
                      f"bottom at {box[1]:.2f}")
    names = list(boxes)
    clashes = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a][0], boxes[b][0])]
    report.expect(not clashes, "no macros overlap", "; ".join(clashes))
    snapshot = sorted(SNAPSHOT, key=lambda parent: (boxes[parent][0][1], boxes[parent][0][0]))
    bottom, top = snapshot[:2], snapshot[2:]
    for parent in bottom:
        report.expect(boxes[parent][1] == "FS", f"{parent} in the bottom row is mirrored (MX)", f"orientation {boxes[parent][1]}")
    for parent in top + ["u_res", "u_hyp", "u_state"]:
        report.expect(boxes[parent][1] == "N", f"{parent} faces south (R0)", f"orientation {boxes[parent][1]}")
    gap = min(boxes[parent][0][1] for parent in top) - max(boxes[parent][0][3] for parent in bottom)
    report.expect(gap >= channel - 1e-6, f"snapshot channel at least {channel:g} um", f"{gap:.2f} um")
    west = sorted(SNAPSHOT, key=lambda parent: boxes[parent][0][0])
    columns = min(boxes[parent][0][0] for parent in west[2:]) - max(boxes[parent][0][2] for parent in west[:2])
    report.expect(columns >= column_gap - 1e-6, f"snapshot columns at least {column_gap:g} um apart", f"{columns:.2f} um")


def check_chains(report, design, chain_path, chains, sync_pattern):
    entries = {}
    for line in Path(chain_path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SystemExit(f"error: cannot read chain line: {line!r}")
        entries.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3].replace("\\", "")))
    report.expect(sorted(entries) == list(range(chains + 1)), f"{chains + 1} chains", f"chains {sorted(entries)}")
    for chain, flops in entries.items():
        flops.sort()
        report.expect([position for position, _, _ in flops] == list(range(len(flops))), f"chain {chain} positions run in order",
                      "gaps or repeats")
    sample = entries.get(chains, [])
    report.expect(sample and all(clock == "smp_clk" for _, clock, _ in sample), f"chain {chains} holds only smp_clk flops",
                  f"{sum(clock != 'smp_clk' for _, clock, _ in sample)} others of {len(sample)}")
    lengths = [len(entries.get(chain, [])) for chain in range(chains)]
    core_only = all(clock == "clk" for chain in range(chains) for _, clock, _ in entries.get(chain, []))
    report.expect(core_only, f"chains 0 to {chains - 1} hold only clk flops", "a chain holds another clock")
    balanced = min(lengths) > 0 and max(lengths) <= 1.02 * min(lengths)
    report.expect(balanced, "clk chains balanced within 2%", f"lengths {lengths}")
    names = [name for flops in entries.values() for _, _, name in flops]
    report.expect(len(names) == len(set(names)), "each flop in one chain only", f"{len(names) - len(set(names))} repeats")
    missing = [name for name in names if name not in design.components]
    report.expect(not missing, "every chain flop is in the layout", f"{len(missing)} missing, first {missing[:3]}")
    scan_flops = [name for name, (master, _) in design.components.items() if re.match(r"^sky130_fd_sc_hd__s(e?)df", master)
                  and not SPARE.match(name)]
    spare_flops = [name for name, (master, _) in design.components.items() if re.match(r"^sky130_fd_sc_hd__s(e?)df", master)
                   and SPARE.match(name)]
    report.expect(len(scan_flops) == len(names), "every scan flop but the spares is in a chain",
                  f"{len(scan_flops)} scan flops, {len(names)} in chains")
    in_chains = sorted(set(spare_flops) & set(names))
    report.expect(not in_chains, f"no spare flop in a chain ({len(spare_flops)} spare flops)",
                  f"{len(in_chains)} in chains, first {in_chains[:3]}")
    ends = [f"chain {chain} ends on {flops[-1][2]}" for chain, flops in entries.items()
            if flops and re.search(sync_pattern, flops[-1][2])]
    report.expect(not ends, "no chain ends on a synchronizer", "; ".join(ends))


def check_layers(report, design, settings):
    top = settings.get("max_signal_layer")
    report.expect(top == "met4", "highest signal layer is met4", f"max_signal_layer is {top}")
    signal = settings.get("signal_layers", "")
    report.expect(signal.endswith("-met4"), "signal layer range ends at met4", f"signal_layers is {signal}")
    high = [f"{name} on {layer}" for name, layer, box, special in design.wires if not special and layer == "met5"]
    report.expect(not high, "no signal wire on met5", "; ".join(high[:3]))


def check_kept_pins(report, design, reference):
    base = Def(reference)
    moved, order = [], []
    for name, info in base.pins.items():
        if info["use"] in ("POWER", "GROUND") or name not in design.pins:
            continue
        side = [side for side, patterns in SIDES.items() if matches(name, patterns)]
        if side and side[0] in KEPT_EDGES and base.pins[name]["shapes"] != design.pins[name]["shapes"]:
            moved.append(name)
    report.expect(not moved, "kept edges' pins match the base outline", f"{len(moved)} moved, first {moved[:3]}")

    def south_order(layout):
        pins = [(info["shapes"][0][1][0], name) for name, info in layout.pins.items()
                if info["shapes"] and matches(name, SIDES["south"])]
        return [name for _, name in sorted(pins)]
    report.expect(south_order(base) == south_order(design), "south pins keep their order", "the order differs")


# Hold the sized figure of both outlines to their targets, before any layout exists
def run_sized(args):
    settings = read_settings(args.settings, args.outline)
    sizes, classes = read_lef_sizes(args.lef or default_lefs())
    report = Report()
    for name, bottom in (("base", 0.0), ("strip", number(settings, "strip_height"))):
        print(f"Sizing {args.netlist} in the {name} outline of {args.outline}")
        outline = Outline(settings, bottom)
        check_sized(report, args.netlist, outline, sizes, settings, number(settings, f"utilization_{name}"), name == "strip")
    print(f"{report.passes} passed, {len(report.failures)} failed")
    return report


def run(args):
    settings = read_settings(args.settings, args.outline)
    design = Def(args.def_file)
    sizes, classes = read_lef_sizes(args.lef or default_lefs())
    strip = number(settings, "strip_height")
    die_bottom = min(y for x, y in design.die) if design.die else 0.0
    outline_name = "strip" if abs(die_bottom - strip) < 0.01 and strip > 0 else "base"
    outline = Outline(settings, die_bottom)
    target = number(settings, f"utilization_{outline_name}")
    report = Report()
    print(f"Checking {args.def_file} against the {outline_name} outline")
    check_outline(report, design, outline)
    spares = [master for name, (master, _) in design.components.items() if SPARE.match(name)]
    check_sized(report, args.netlist, outline, sizes, settings, target, outline_name == "strip", args.kept_outline, spares)
    report_utilization(design, outline, sizes, classes)
    check_notch(report, design, outline, sizes)
    check_pins(report, design, outline, number(settings, "west_pin_floor"))
    check_macros(report, design, outline, sizes, number(settings, "macro_south_clearance"),
                 number(settings, "snapshot_channel"), number(settings, "snapshot_column_gap"))
    if args.chains:
        check_chains(report, design, args.chains, int(number(settings, "scan_chains")), settings["sync_flop_pattern"])
    else:
        report.expect(False, "scan chains", "no chain file given")
    check_layers(report, design, settings)
    if args.base_def:
        check_kept_pins(report, design, args.base_def)
    print(f"{report.passes} passed, {len(report.failures)} failed")
    return report


# Run the check on the bad case and require each expected failure
def selftest():
    case = BAD_CASE
    expected = [line for line in (case / "expected.txt").read_text().splitlines() if line and not line.startswith("#")]
    command = [sys.executable, __file__, "--def", str(case / "placed.def"), "--chains", str(case / "scan_chains.txt"),
               "--netlist", str(case / "netlist.v"),
               "--settings", str(case / "settings.tcl"), "--outline", str(case / "outline.tcl"),
               "--base-def", str(case / "base.def")]
    print("Running the check on", case)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    missing = [text for text in expected if text not in result.stdout]
    if result.returncode == 0:
        print("selftest: the check passed a bad floorplan")
        return 1
    if missing:
        print("selftest: the check missed", missing)
        return 1
    print(f"selftest: the check failed as expected on {len(expected)} faults")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--chains", help="chain file of the scan stitch")
    parser.add_argument("--netlist", help="synthesized netlist, whose sized utilization the outline must give")
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--outline", default=str(OUTLINE))
    parser.add_argument("--lef", action="append", help="LEF with the masters' sizes (repeatable; default the kit's)")
    parser.add_argument("--base-def", help="the base outline's DEF, to hold the kept edges' pins of the strip outline")
    parser.add_argument("--kept-outline", type=float, metavar="POINTS",
                        help="the outline was sized for an earlier netlist: this one may fill it by POINTS more")
    parser.add_argument("--sized-only", action="store_true", help="hold only the sized utilization of both outlines")
    parser.add_argument("--selftest", action="store_true", help="run on the bad case in tests/cases/floorplan_bad")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if args.sized_only:
        if not args.netlist:
            parser.error("--sized-only needs --netlist")
        for path in [args.netlist, args.settings, args.outline]:
            if not Path(path).is_file():
                print(f"error: {path} does not exist")
                return 2
        return 1 if run_sized(args).failures else 0
    if not args.def_file:
        parser.error("--def is required")
    for path in [args.def_file, args.chains, args.netlist, args.settings, args.outline, args.base_def] + (args.lef or default_lefs()):
        if path and not Path(path).is_file():
            print(f"error: {path} does not exist")
            return 2
    report = run(args)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
