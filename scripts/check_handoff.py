#!/usr/bin/env python3
# Hand-off read-back check

import argparse
import csv
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
TIMING_SCRIPT = ROOT / "scripts" / "check_handoff_timing.tcl"
OUTLINE = ROOT / "flow" / "outline.tcl"
FUNC_SDC = "constraints/acq_func.sdc"
BAD_CASE = ROOT / "tests" / "cases" / "handoff_bad" / "moved_pin.txt"

REVISIONS = {"base": "layout", "strip": "layout_strip", "eco": "layout_eco", "lp": "layout_lp",
             "lp_eco": "layout_lp_eco", "lp_eco2": "layout_lp_eco2", "lp_eco3": "layout_lp_eco3"}
# Models of the core reset's assertion, which carry arcs from rst_n to the handshake ports
# Release 2.1 has them beside its corner models. Release 2.2's functional constraints follow the clear arcs, so its
# corner models are its reset models, and so are release 2.3's.
RESET_MODELS = {"lp_eco": "acq_reset_{corner}.lib", "lp_eco2": "acq_{corner}.lib", "lp_eco3": "acq_{corner}.lib"}
RESET_PORTS = ["hyp_ready", "rsd_valid", "tk_wake_ack"]
# Functional constraints of a revision that has its own copy, in the build folder
OWN_FUNC_SDC = {"lp_eco2": Path("lp_eco2", "src", "constraints", "acq_func.sdc"),
                "lp_eco3": Path("lp_eco3", "src", "constraints", "acq_func.sdc")}
# Budget of rst_n in the constraints that time it as a clocked input: clock, then -max and -min delay in ns
RESET_BUDGET = ("clk", 1.0, 0.0)
# Releases 2.2 and 2.3 are ECOs on the routed layouts of releases 2.1 and 2.2, which they are compared with
ECO_OF = {"lp_eco2": "lp_eco", "lp_eco3": "lp_eco2"}
# Revisions whose hand-off carries a generated list of their spare cells
SPARE_LISTS = {"lp_eco3"}
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
TYPICAL_CORNER = "tt_025C_1v80"
VIEWS = ["acq.gds", "acq.lef", "acq.v", "pin_order.csv", "acq_func.sdc", "acq_shift.sdc"] \
    + [f"acq_{corner}.lib" for corner in CORNERS] + [f"acq_{corner}.spef" for corner in CORNERS]
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
KEPT_EDGES = {"west", "north", "notch_west", "notch_south"}
SRAM_NOTE = "the SRAMs have a typical view only, so their arcs at this corner are estimates"

# sky130's GDS numbers: the routing layers with their pin labels on datatype 5 and pin shapes on 16, and the cell
# boundary
GDS_LAYERS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
LABEL_DATATYPE = 5
PIN_DATATYPE = 16
BOUNDARY = (235, 4)

# Timer runs of one corner: the flat layout and the model, each in both passes
TIMER_RUNS = [("flat", "ports"), ("model", "ports"), ("flat", "budgets"), ("model", "budgets")]
TIMER_LIMIT_S = 1800


class Unreadable(Exception):
    """A view, section or line that the check cannot read, which fails its item group."""


def say(message):
    print(f"check_handoff: {message}", flush=True)


class Results:
    def __init__(self, report_path):
        self.groups = []
        self.report_path = report_path
        report_path.parent.mkdir(parents=True, exist_ok=True)
        self.report = open(report_path, "w")

    def add(self, label, problems, summary, notes=()):
        ok = not problems
        line = f"PASS {label}: {summary}" if ok else f"FAIL {label}: {len(problems)} problems"
        print(line, flush=True)
        for problem in problems[:8]:
            print(f"  - {problem}")
        if len(problems) > 8:
            print(f"  - ... {len(problems) - 8} more in {self.report_path}")
        if not ok and summary:
            print(f"  checked: {summary}")
        for note in notes:
            print(f"  note: {note}")
        self.report.write(line + "\n")
        self.report.writelines(f"  - {problem}\n" for problem in problems)
        if not ok and summary:
            self.report.write(f"  checked: {summary}\n")
        self.report.writelines(f"  note: {note}\n" for note in notes)
        self.report.flush()
        self.groups.append((label, ok, problems))

    def run(self, label, step):
        # Run one item group; a view or line it cannot read, or a crash, fails the group and the rest go on
        try:
            problems, summary, *notes = step()
        except Unreadable as error:
            self.add(label, [f"could not run: {error}"], "")
            return None
        except Exception as error:
            self.add(label, [f"could not run: {type(error).__name__}: {error}"], "")
            return None
        self.add(label, problems, summary, notes[0] if notes else ())
        return not problems

    def write(self, text):
        self.report.write(text)

    def failed(self):
        return [label for label, ok, _ in self.groups if not ok]


# Micron values as whole nanometres, so that shapes compare exactly
def nm(value):
    return int(round(float(value) * 1000))


def box_text(box):
    return "(" + " ".join(f"{value / 1000:.3f}" for value in box) + ")"


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for name in ("notch_width", "notch_height", "strip_height"):
        if name not in values:
            raise Unreadable(f"{path} sets no {name}")
    return values


# Abstract

def read_abstract(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    state = "top"
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if state == "top":
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{where}: a second macro {words[1]}")
                macro = {"name": words[1], "origin": (0, 0), "foreign": None, "size": None, "class": None}
                state = "macro"
            elif words[0] == "UNITS":
                state = "units"
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") or line == "END LIBRARY":
                pass
            else:
                raise Unreadable(f"{where}: unparsed line: {line}")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
            elif words[:2] == ["DATABASE", "MICRONS"]:
                pass
            else:
                raise Unreadable(f"{where}: unparsed line: {line}")
        elif state == "macro":
            if words[0] == "FOREIGN":
                offset = (nm(words[2]), nm(words[3])) if len(words) >= 4 else (0, 0)
                macro["foreign"] = (words[1], offset)
            elif words[0] == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] in ("SYMMETRY", "SITE"):
                pass
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                state = "pin"
            elif words == ["OBS"]:
                shapes = None
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unparsed line: {line}")
        elif state == "pin":
            name = list(pins)[-1]
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0].startswith("ANTENNA") or words[0] == "SHAPE":
                pass
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", name]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line: {line}")
        elif state in ("port", "obs"):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "CLASS" and state == "port":
                pass
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                x0, y0, x1, y1 = (nm(value) for value in words[1:])
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise Unreadable(f"{where}: unparsed line: {line}")
    if macro is None or state != "top":
        raise Unreadable(f"{path} holds no complete macro")
    if macro["size"] is None:
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def signal_pins(abstract):
    return {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def block_frame(abstract):
    # The box that the macro covers in its own coordinates, which ORIGIN shifts to the placement point
    origin_x, origin_y = abstract["origin"]
    width, height = abstract["size"]
    return (-origin_x, -origin_y, width - origin_x, height - origin_y)


# Final DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def def_statements(lines):
    text = " ".join(lines)
    return [statement.split() for statement in text.split(";") if statement.strip()]


def read_def(path):
    design = {"die": None, "pins": {}, "placement": []}
    section = None
    collected = []
    units = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    if section == "PINS":
                        read_def_pins(design, def_statements(collected), units, path)
                    else:
                        read_def_blockages(design, def_statements(collected), units, path)
                    section = None
                    collected = []
                else:
                    collected.append(line)
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: the die area is no rectangle: {line.strip()}")
                design["die"] = tuple(value * 1000 // units for value in numbers)
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS") and design["pins"]:
                break
    if design["die"] is None or not design["pins"]:
        raise Unreadable(f"{path} has no DIEAREA or PINS section")
    return design


def read_def_pins(design, statements, units, path):
    scale = 1000 / units
    for words in statements:
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin statement: {' '.join(words[:8])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        at = 2
        while at < len(words):
            word = words[at]
            if word == "+" and at + 1 < len(words):
                key = words[at + 1]
                if key in ("NET", "DIRECTION", "USE"):
                    if key == "DIRECTION":
                        pin["direction"] = words[at + 2]
                    elif key == "USE":
                        pin["use"] = words[at + 2]
                    at += 3
                elif key == "SPECIAL":
                    at += 2
                elif key == "PORT":
                    ports.append({"rects": [], "place": None})
                    at += 2
                elif key == "LAYER":
                    numbers = [int(value) for value in words[at + 3:at + 11] if re.fullmatch(r"-?\d+", value)]
                    if words[at + 3] != "(" or len(numbers) != 4:
                        raise Unreadable(f"{path}: unparsed shape of pin {name}")
                    if not ports:
                        ports.append({"rects": [], "place": None})
                    ports[-1]["rects"].append((words[at + 2], numbers))
                    at += 11
                elif key in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"rects": [], "place": None})
                    ports[-1]["place"] = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
                    at += 7
                else:
                    raise Unreadable(f"{path}: unparsed option {key} of pin {name}")
            else:
                raise Unreadable(f"{path}: unparsed word {word} of pin {name}")
        for port in ports:
            if port["place"] is None:
                raise Unreadable(f"{path}: pin {name} has a shape that is not placed")
            x, y, orient = port["place"]
            if orient not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name} has the orientation {orient}, which this check does not read")
            for layer, (x0, y0, x1, y1) in port["rects"]:
                ax, ay = ORIENTATIONS[orient](x0, y0)
                bx, by = ORIENTATIONS[orient](x1, y1)
                box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                pin["shapes"].append((layer, tuple(int(round(value * scale)) for value in box)))
        design["pins"][name] = pin


def read_def_blockages(design, statements, units, path):
    scale = 1000 / units
    for words in statements:
        numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
        if words[0] != "-" or "RECT" not in words or len(numbers) != 4:
            raise Unreadable(f"{path}: unparsed blockage: {' '.join(words)}")
        box = tuple(int(round(value * scale)) for value in numbers)
        if words[1] == "PLACEMENT":
            design["placement"].append(("SOFT" in words, box))
        elif words[1] != "LAYER":
            raise Unreadable(f"{path}: unparsed blockage: {' '.join(words)}")


def read_pin_order(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["pin", "edge", "layer", "x_um", "y_um"]:
            raise Unreadable(f"{path} has the columns {reader.fieldnames}")
        rows = []
        for row in reader:
            try:
                rows.append((row["pin"], row["edge"], row["layer"], nm(row["x_um"]), nm(row["y_um"])))
            except (TypeError, ValueError):
                raise Unreadable(f"{path}: unparsed row {row}")
    return rows


# Shapes

def region(boxes):
    shapes = kdb.Region()
    for box in boxes:
        shapes.insert(kdb.Box(*box))
    shapes.merge()
    return shapes


class Outline:
    def __init__(self, die, notch):
        self.die = die
        self.notch = notch
        self.inner_x, self.inner_y = notch[0], notch[1]
        self.shape = region([die]) - region([notch])

    def edge_of(self, box):
        x0, y0, x1, y1 = box
        edges = []
        if x0 == self.die[0]:
            edges.append("west")
        if y1 == self.die[3] and x1 <= self.inner_x:
            edges.append("north")
        if y0 == self.die[1]:
            edges.append("south")
        if x1 == self.inner_x and y0 >= self.inner_y:
            edges.append("notch_west")
        if y1 == self.inner_y and x0 >= self.inner_x:
            edges.append("notch_south")
        return edges


def def_notch(design, path):
    # The notch is the hard placement blockage in the die's northeast corner
    die = design["die"]
    corner = [box for soft, box in design["placement"] if not soft and box[2] == die[2] and box[3] == die[3]]
    if len(corner) != 1:
        raise Unreadable(f"{path} has {len(corner)} hard placement blockages in the northeast corner, not one")
    return corner[0]


def overlap_layers(tech_lef):
    return re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+OVERLAP\s*;", Path(tech_lef).read_text(), re.M)


def write_overlap_technology(kit_lef, path):
    # Add an overlap layer to a copy of the kit's technology LEF, after its last layer
    # OpenROAD reads a LAYER from a second LEF either not at all or into a second technology, so the layer can
    # only come with the technology LEF itself, as an integrator's must define it.
    text = Path(kit_lef).read_text()
    if overlap_layers(kit_lef):
        path.write_text(text)
        return False
    layers = list(re.finditer(r"^LAYER\s+(\S+)\s*\n.*?^END\s+\1\s*\n", text, re.M | re.S))
    if not layers:
        raise Unreadable(f"{kit_lef} holds no LAYER")
    at = layers[-1].end()
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text[:at] + "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n" + text[at:])
    return True


def check_outline(abstract, design, notch, tech_lef):
    problems = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["name"] != "acq":
        problems.append(f"the abstract's macro is {abstract['name']}, not acq")
    if abstract["class"] != "BLOCK":
        problems.append(f"the macro's class is {abstract['class']}, not BLOCK")
    if abstract["size"] != (width, height):
        problems.append(f"SIZE {box_text(abstract['size'])} against the die's {box_text((width, height))}")
    if abstract["origin"] != (-die[0], -die[1]):
        problems.append(f"ORIGIN {box_text(abstract['origin'])} does not bring the die's lower left "
                        f"{box_text(die[:2])} to the placement point")
    if abstract["foreign"] is None:
        problems.append("no FOREIGN statement names the layout")
    elif abstract["foreign"] != ("acq", (die[0], die[1])):
        problems.append(f"FOREIGN {abstract['foreign'][0]} {box_text(abstract['foreign'][1])}, where the layout's "
                        f"cell acq has the die's lower left at {box_text(die[:2])}")
    outline = Outline(die, notch)

    # Compare each layer's obstruction with the L
    obstructions = abstract["obstructions"]
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            problems.append(f"no obstruction on {layer}")
    for layer, boxes in sorted(obstructions.items()):
        covered = region(boxes)
        if not (covered ^ outline.shape).is_empty():
            problems.append(f"the obstruction on {layer} is not the L: {covered.area() / 1e6:.0f} um2 in {covered.bbox()} "
                            f"against {outline.shape.area() / 1e6:.0f} um2 in {outline.shape.bbox()}")
        if not (covered & region([notch])).is_empty():
            problems.append(f"the obstruction on {layer} reaches into the notch")
    overlap = [layer for layer in obstructions if layer.upper() == "OVERLAP"]
    if not overlap:
        problems.append("no OVERLAP shape marks the L")
    else:
        if overlap[0] not in overlap_layers(tech_lef):
            problems.append(f"the L is drawn on layer {overlap[0]}, which {Path(tech_lef).name} does not define as "
                            f"an overlap layer, so a reader drops it")
    for name, pin in abstract["pins"].items():
        for layer, box in pin["shapes"]:
            if not (region([box]) & region([notch])).is_empty():
                problems.append(f"pin {name} has a {layer} shape in the notch")
    summary = (f"{width / 1000:.2f} x {height / 1000:.2f} um from {box_text(die[:2])}, {len(obstructions)} obstruction "
               f"layers against the L, notch {box_text(notch)}")
    return problems, summary


def check_pins(abstract, design, outline, order):
    problems = []
    lef_pins = abstract["pins"]
    def_pins = design["pins"]
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        problems.append(f"pin {name} is only in the {'abstract' if name in lef_pins else 'final DEF'}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            problems.append(f"pin {name} is {ours['direction']} {ours['use']} in the abstract and "
                            f"{theirs['direction']} {theirs['use']} in the final DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            mine = ", ".join(f"{layer} {box_text(box)}" for layer, box in sorted(ours["shapes"])[:2])
            final = ", ".join(f"{layer} {box_text(box)}" for layer, box in sorted(theirs["shapes"])[:2])
            problems.append(f"pin {name} is {mine} in the abstract and {final} in the final DEF")

    # Hold every signal pin to its row of the pin order
    signals = signal_pins(abstract)
    rows = {row[0]: row for row in order}
    if len(rows) != len(order):
        problems.append("the pin order names a pin twice")
    for name in sorted(set(signals) ^ set(rows)):
        problems.append(f"pin {name} is only in the {'abstract' if name in signals else 'pin order'}")
    for name in sorted(set(signals) & set(rows)):
        _, edge, layer, x, y = rows[name]
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            problems.append(f"pin {name} has {len(shapes)} shapes, where the pin order gives one")
            continue
        shape_layer, box = shapes[0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if shape_layer != layer or abs(centre[0] - x) > 1 or abs(centre[1] - y) > 1:
            problems.append(f"pin {name} is on {shape_layer} at {box_text(centre)}, the pin order has {layer} at "
                            f"{box_text((x, y))}")
        edges = outline.edge_of(box)
        if edges != [edge]:
            problems.append(f"pin {name} lies on the edges {edges or 'none'}, the pin order has {edge}")
    summary = f"{len(lef_pins)} pins against the final DEF, {len(signals)} against the pin order"
    return problems, summary


def check_revisions(base, strip, base_order, strip_height):
    problems = []
    lift = nm(strip_height)
    base_pins, strip_pins = signal_pins(base), signal_pins(strip)
    for name in sorted(set(base_pins) ^ set(strip_pins)):
        problems.append(f"pin {name} is only in the {'base' if name in base_pins else 'strip'} abstract")
    edges = {name: edge for name, edge, *_ in base_order}
    south = []
    kept = 0
    for name in sorted(set(base_pins) & set(strip_pins)):
        ours, theirs = base_pins[name], strip_pins[name]
        if (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            problems.append(f"pin {name} changes its direction or use between the revisions")
        edge = edges.get(name)
        if edge in KEPT_EDGES:
            kept += 1
            if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
                problems.append(f"{edge} pin {name} moves: {ours['shapes']} in the base, {theirs['shapes']} in the strip")
        elif edge == "south":
            south.append(name)
            lifted = sorted((layer, (x0, y0 + lift, x1, y1 + lift)) for layer, (x0, y0, x1, y1) in ours["shapes"])
            if lifted != sorted(theirs["shapes"]):
                problems.append(f"south pin {name} is not moved up by {strip_height} um: {ours['shapes']} in the base, "
                                f"{theirs['shapes']} in the strip")
        else:
            problems.append(f"pin {name} has no edge in the base's pin order")

    # Keep the south pins in the same order along the edge
    def along(pins):
        return [name for _, name in sorted((pins[name]["shapes"][0][1][0], name) for name in south)]
    if south and along(base_pins) != along(strip_pins):
        problems.append("the south pins change their order between the revisions")
    summary = (f"{kept} west, north and notch pins kept, {len(south)} south pins in order and moved up by "
               f"{strip_height} um")
    return problems, summary


# Layout

def gds_labels(cell, transform=None):
    layout = cell.layout()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE or info.layer not in GDS_LAYERS:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text if transform is None else shape.text.transformed(transform)
                labels.append((text.string, GDS_LAYERS[info.layer], text.x, text.y))
    return labels


def boundary_box(cell, transform=None):
    layout = cell.layout()
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        raise Unreadable(f"cell {cell.name} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    box = cell.bbox_per_layer(index)
    if transform is not None:
        box = transform * box
    return (box.left, box.bottom, box.right, box.top)


def label_problems(labels, abstract, place):
    problems = []
    named = {}
    for name, layer, x, y in labels:
        named.setdefault(name, []).append((layer, x, y))
    for name in sorted(set(abstract["pins"]) - set(named)):
        problems.append(f"pin {name} has no label in the layout")
    for name in sorted(set(named) - set(abstract["pins"])):
        problems.append(f"the layout labels {name}, which the abstract has no pin for")
    for name in sorted(set(named) & set(abstract["pins"])):
        shapes = [(layer, place(box)) for layer, box in abstract["pins"][name]["shapes"]]
        for layer, x, y in named[name]:
            if not any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for shape_layer, box in shapes):
                problems.append(f"the label {name} on {layer} at {box_text((x, y))} lies on no {layer} shape of the "
                                f"abstract's pin")
                break
    return problems


def placed_abstract(abstract, x, y, orient):
    # Where the abstract's shapes land when the block is placed at (x, y) in a chip's DEF
    frame = block_frame(abstract)
    width, height = abstract["size"]

    def place(box):
        x0, y0, x1, y1 = (box[0] - frame[0], box[1] - frame[1], box[2] - frame[0], box[3] - frame[1])
        if orient == "FS":
            y0, y1 = height - y1, height - y0
        return (x0 + x, y0 + y, x1 + x, y1 + y)
    return place, (x, y, x + width, y + height)


def check_layout(revision_dir, abstract, design, tech_lef, layer_file, work_dir):
    problems = []
    gds = revision_dir / "acq.gds"
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [abstract["name"]]:
        problems.append(f"the layout's top cells are {[cell.name for cell in tops]}, not {abstract['name']} alone")
        return problems, ""
    top = tops[0]
    scale = round(layout.dbu * 1000, 6)
    if scale != 1.0:
        raise Unreadable(f"{gds} has a database unit of {layout.dbu} um, not 0.001")
    boundary = boundary_box(top)
    if boundary != design["die"]:
        problems.append(f"the layout's boundary {box_text(boundary)} is not the die {box_text(design['die'])}")
    size = (boundary[2] - boundary[0], boundary[3] - boundary[1])
    if size != abstract["size"]:
        problems.append(f"the layout is {box_text(size)} in size, the abstract {box_text(abstract['size'])}")

    # Hold the labels to the pins in the block's own frame
    frame = block_frame(abstract)
    labels = [(name, layer, x - boundary[0] + frame[0], y - boundary[1] + frame[1])
              for name, layer, x, y in gds_labels(top)]
    problems += label_problems(labels, abstract, lambda box: box)

    # Place the block twice in a small chip, N and FS, and read it as the GDS merge does
    placements = [(1000000, 2000000, "N"), (5000000, 1000000, "FS")]
    work_dir.mkdir(parents=True, exist_ok=True)
    chip_def = work_dir / "chip.def"
    chip_def.write_text(
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN chip ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 9000000 6000000 ) ;\n"
        f"COMPONENTS {len(placements)} ;\n"
        + "".join(f"    - u_{orient} acq + FIXED ( {x} {y} ) {orient} ;\n" for x, y, orient in placements)
        + "END COMPONENTS\nEND DESIGN\n")
    technology = kdb.Technology()
    technology.load(str(layer_file))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = [str(tech_lef), str(revision_dir / "acq.lef")]
    config.macro_layout_files = [str(gds)]
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    chip = kdb.Layout()
    chip.read(str(chip_def), options)
    chip_top = chip.cell("chip")
    if chip_top is None:
        raise Unreadable(f"the layout reader made no cell chip from {chip_def}")
    for x, y, orient in placements:
        place, outline = placed_abstract(abstract, x, y, orient)
        found = [inst for inst in chip_top.each_inst() if inst.trans.rot in (0, 4) and
                 (inst.trans.is_mirror() == (orient == "FS"))]
        if len(found) != 1:
            problems.append(f"the chip read holds {len(found)} placements of acq in {orient}, not one")
            continue
        inst = found[0]
        cell = chip.cell(inst.cell_index)
        placed = boundary_box(cell, inst.trans)
        if placed != outline:
            problems.append(f"placed at {box_text((x, y))} {orient}, the layout's boundary lands on {box_text(placed)}, "
                            f"the abstract on {box_text(outline)}")
        problems += [f"placed {orient}: {problem}" for problem in
                     label_problems(gds_labels(cell, inst.trans), abstract, place)]
    summary = (f"top cell {top.name}, {size[0] / 1000:.2f} x {size[1] / 1000:.2f} um, {len(labels)} labels against the "
               f"abstract's pins, also with the block placed N and FS through its FOREIGN and ORIGIN")
    return problems, summary


def layout_contents(path):
    """Reads the top cell of a layout as its boundary, labels, pin shapes, instances and other shapes."""
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has the top cells {[cell.name for cell in tops]}, not one")
    top = tops[0]
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    contents = {"boundary": boundary_box(top), "labels": Counter(gds_labels(top)), "pins": {}, "instances": Counter(),
                "shapes": {}}

    # Keep each pin shape with the name that the layout gives it
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY or (info.datatype == LABEL_DATATYPE and info.layer in GDS_LAYERS):
            continue
        if info.datatype == PIN_DATATYPE and info.layer in GDS_LAYERS:
            for shape in top.shapes(index).each():
                name = str(shape.property(1))
                contents["pins"].setdefault(name, Counter())[(GDS_LAYERS[info.layer], str(shape))] += 1
            continue
        shapes = Counter(str(shape) for shape in top.shapes(index).each() if not shape.is_text())
        if shapes:
            contents["shapes"][f"{info.layer}/{info.datatype}"] = shapes
    for inst in top.each_inst():
        trans = inst.trans
        contents["instances"][(names[inst.cell_index], trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror(),
                               inst.na, inst.nb)] += 1
    return contents


def check_eco_layout(revision, base, views, handoff):
    """An ECO keeps its base's outline, pins and supply pins in the abstract, the pin order and the layout; its cells
    and wires are counted where they differ."""
    for name in (revision, base):
        if not views.get(name) or "order" not in views[name]:
            raise Unreadable(f"the {name} views could not be read")
    problems = []
    ours, theirs = views[revision]["abstract"], views[base]["abstract"]
    supplies = sorted(name for name, pin in theirs["pins"].items() if pin["use"] in ("POWER", "GROUND"))

    # Hold the abstract and pin order to the base's
    for key in ("name", "class", "foreign", "origin", "size", "obstructions"):
        if ours.get(key) != theirs.get(key):
            problems.append(f"the abstracts differ in {key}")
    for name in sorted(set(ours["pins"]) | set(theirs["pins"])):
        if ours["pins"].get(name) != theirs["pins"].get(name):
            kind = "supply pin" if name in supplies else "pin"
            problems.append(f"{kind} {name} of the abstract differs from the {base}'s")
    if views[revision]["order"] != views[base]["order"]:
        problems.append(f"the pin order differs from the {base}'s")

    # Hold the layout's boundary, labels and pin shapes to the base's
    say(f"{revision}: comparing the layout with the {base}'s")
    layouts = {name: layout_contents(handoff / name / "acq.gds") for name in (revision, base)}
    mine, other = layouts[revision], layouts[base]
    if mine["boundary"] != other["boundary"]:
        problems.append(f"the layout's boundary {box_text(mine['boundary'])} is not the {base}'s "
                        f"{box_text(other['boundary'])}")
    for name, layer, x, y in sorted((mine["labels"] - other["labels"]) + (other["labels"] - mine["labels"])):
        kind = "supply pin" if name in supplies else "pin"
        where = revision if (name, layer, x, y) in mine["labels"] else base
        problems.append(f"{kind} {name} has a label on {layer} at {box_text((x, y))} in the {where} alone")
    for name in sorted(set(mine["pins"]) | set(other["pins"])):
        ours_shapes, theirs_shapes = mine["pins"].get(name, Counter()), other["pins"].get(name, Counter())
        if ours_shapes != theirs_shapes:
            kind = "supply pin" if name in supplies else "pin"
            problems.append(f"{kind} {name} has {sum((ours_shapes - theirs_shapes).values())} shapes that the "
                            f"{base} lacks and lacks {sum((theirs_shapes - ours_shapes).values())} of the {base}'s")

    # Count the cells and wires that the ECO changed
    added = mine["instances"] - other["instances"]
    removed = other["instances"] - mine["instances"]
    masters = Counter(key[0] for key in added.elements())
    masters.subtract(Counter(key[0] for key in removed.elements()))
    layers = sorted(set(mine["shapes"]) | set(other["shapes"]))
    shape_changes = {}
    for layer in layers:
        ours_layer, theirs_layer = mine["shapes"].get(layer, Counter()), other["shapes"].get(layer, Counter())
        changed = (sum((ours_layer - theirs_layer).values()), sum((theirs_layer - ours_layer).values()))
        if any(changed):
            shape_changes[layer] = changed
    instances = sum(mine["instances"].values())
    if not added and not removed and not shape_changes:
        summary = (f"outline, pins, supply pins and pin order against the {base}'s; the layouts are equal, "
                   f"{instances} instances")
        return problems, summary
    summary = (f"outline, pins, supply pins and pin order against the {base}'s; the layouts differ: "
               f"{sum(added.values())} instances only in the {revision} and {sum(removed.values())} only in the "
               f"{base} of {instances}, {sum(new for new, _ in shape_changes.values())} shapes only in the "
               f"{revision} and {sum(old for _, old in shape_changes.values())} only in the {base}")
    notes = []
    counted = [f"{count:+d} {master}" for master, count in sorted(masters.items()) if count]
    if counted:
        notes.append("instances by master: " + ", ".join(counted))
    if shape_changes:
        notes.append("shapes by GDS layer, added and removed: " +
                     ", ".join(f"{layer} +{new} -{old}" for layer, (new, old) in shape_changes.items()))
    return problems, summary, notes


# Timing

def liberty_pins(path, cell_name):
    text = Path(path).read_text()
    start = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(cell_name) + r'"?\s*\)\s*\{', text, re.M)
    if not start:
        raise Unreadable(f"{path} has no cell {cell_name}")
    body = text[start.end():]
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', body, re.M):
        pins[match.group(1)] = match.group(2).upper()
    corner = {}
    for key in ("nom_temperature", "nom_voltage"):
        found = re.search(r"^\s*" + key + r"\s*:\s*([-0-9.]+)\s*;", text, re.M)
        corner[key] = float(found.group(1)) if found else None
    return pins, corner


def pin_blocks(path, cell_name):
    """Yields the name and text of each pin group of a model's cell."""
    text = Path(path).read_text()
    start = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(cell_name) + r'"?\s*\)\s*\{', text, re.M)
    if not start:
        raise Unreadable(f"{path} has no cell {cell_name}")
    body = text[start.end():]
    heads = list(re.finditer(r'^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', body, re.M))
    for head, following in zip(heads, heads[1:] + [None]):
        yield head.group(1), body[head.end():following.start() if following else len(body)]


def output_loads(path, cell_name):
    """The load outside each output that the model assumes on paths through the output's own net, which is the
    pin's limit less its own capacitance."""
    loads = {}
    for name, block in pin_blocks(path, cell_name):
        attributes = block.split("timing", 1)[0]
        if not re.search(r"^\s*direction\s*:\s*output\s*;", attributes, re.M):
            continue
        own = re.search(r"^\s*capacitance\s*:\s*([-0-9.]+)\s*;", attributes, re.M)
        limit = re.search(r"^\s*max_capacitance\s*:\s*([-0-9.]+)\s*;", attributes, re.M)
        if not own or not limit:
            raise Unreadable(f"{path}: output {name} has no capacitance or no max_capacitance")
        loads[name] = max(0.0, float(limit.group(1)) - float(own.group(1)))
    if not loads:
        raise Unreadable(f"{path} has no outputs")
    return loads


def minimum_periods(path, cell_name):
    """The longest minimum period of each clock pin of a model."""
    periods = {}
    for name, block in pin_blocks(path, cell_name):
        for group in re.finditer(r"timing_type\s*:\s*minimum_period\s*;(.*?)\n\s*\}\s*\n\s*\}", block, re.S):
            values = [float(value) for value in re.findall(r'values\s*\(\s*"([-0-9.]+)"\s*\)', group.group(1))]
            if not values:
                raise Unreadable(f"{path}: the minimum period of pin {name} has no value")
            periods[name] = max(values + [periods.get(name, 0.0)])
    return periods


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise Unreadable(f"corner {corner} names no temperature and supply")
    temperature = -float(match.group(2)) if match.group(1) else float(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def write_wrapper(abstract, path):
    buses = {}
    for name, pin in signal_pins(abstract).items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
        if direction is None:
            raise Unreadable(f"pin {name} has no direction")
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise Unreadable(f"the bits of {base} differ in direction")
        if index is not None:
            entry[1].append(index)
    names = sorted(buses)
    lines = [f"module acq_wrapper ({', '.join(names)});"]
    for name in names:
        direction, bits = buses[name]
        span = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {span}{name};")
    lines.append(f"  acq u_acq ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_timer_result(path):
    result = {"master": None, "obstructions": [], "pins": {}, "skipped": [], "latency": {}, "paths": {},
              "asynchronous": {}, "reset": {}, "readback": {}, "period": {}}
    lines = Path(path).read_text().splitlines() if Path(path).exists() else []
    if not lines or lines[-1] != "done":
        raise Unreadable(f"{path} does not end in done")
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "master" and len(words) == 5:
                result["master"] = tuple(nm(value) for value in words[1:])
            elif words[0] == "obstruction" and len(words) == 6:
                result["obstructions"].append((words[1], tuple(nm(value) for value in words[2:])))
            elif words[0] == "pin" and len(words) == 5:
                result["pins"][words[1]] = (words[2], words[3], int(words[4]))
            elif words[0] == "skipped" and len(words) == 2:
                result["skipped"].append(words[1])
            elif words[0] == "asynchronous" and len(words) == 4:
                result["asynchronous"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "period" and len(words) == 3:
                result["period"][words[1]] = float(words[2])
            elif words[0] == "readback" and len(words) == 3:
                result["readback"][words[1]] = float(words[2])
            elif words[0] == "latency" and len(words) == 4:
                result["latency"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "path" and len(words) == 5 and words[4] == "none":
                result["paths"][(words[1], words[3])] = (words[2], None)
            elif words[0] == "reset" and len(words) == 4 and words[3] == "none":
                result["reset"][(words[1], words[2])] = None
            elif words[0] == "reset" and len(words) == 5:
                result["reset"][(words[1], words[2])] = (float(words[3]), float(words[4]))
            elif words[0] == "path" and len(words) == 8:
                result["paths"][(words[1], words[3])] = (words[2], (float(words[4]), float(words[5]),
                                                                     float(words[6]), words[7]))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}: unparsed line: {line}")
    return result


def corner_resets(revision):
    """Tells whether a revision's corner models carry the core reset's assertion."""
    return RESET_MODELS.get(revision) == "acq_{corner}.lib"


def func_sdc(args, revision):
    if revision not in OWN_FUNC_SDC:
        return FUNC_SDC
    path = args.build / OWN_FUNC_SDC[revision]
    if not path.is_file():
        raise Unreadable(f"the {revision} functional constraints {path} are missing")
    return str(path.resolve())


def run_timer(args, revision_dir, corner, view, timing_pass, wrapper, work_dir, extra=None):
    stem = f"{corner}_{view}_{timing_pass}"
    result = work_dir / f"{stem}.txt"
    log = work_dir / f"{stem}.log"
    stdout = work_dir / f"{stem}.stdout"
    result.unlink(missing_ok=True)
    revision = revision_dir.name
    environment = dict(os.environ, ACQ_VIEW=view, ACQ_PASS=timing_pass, ACQ_CORNER=corner,
                       ACQ_HANDOFF=str(revision_dir), ACQ_RESULT=str(result), ACQ_WRAPPER=str(wrapper),
                       ACQ_SDC=func_sdc(args, revision), ACQ_SRAM_LIB=str(args.sram_lib),
                       ACQ_SRAM_LEF=str(args.sram_lef), ACQ_OUT=str(work_dir), ACQ_TECH_LEF=str(args.read_tech_lef),
                       ACQ_RESET_PORTS=" ".join(RESET_PORTS) if corner_resets(revision) else "", **(extra or {}))
    command = shlex.split(args.timer) + [str(log), str(TIMING_SCRIPT)]
    started = time.time()
    try:
        with open(stdout, "w") as handle:
            finished = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=TIMER_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the timer ran over {TIMER_LIMIT_S} s on {stem}")
    text = stdout.read_text()
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR|Error", line)]
    if finished.returncode != 0 or errors:
        last = errors[0] if errors else (text.strip().splitlines() or ["no output"])[-1]
        raise Unreadable(f"the timer failed on {stem} (exit {finished.returncode}): {last}; see {stdout}")
    return read_timer_result(result), time.time() - started


def check_reader(model, abstract, outline):
    # Compare the abstract as the timer's reader took it with the file
    problems = []
    if model["master"] is None:
        raise Unreadable("the timer recorded no master")
    width, height, origin_x, origin_y = model["master"]
    if (width, height) != abstract["size"] or (origin_x, origin_y) != abstract["origin"]:
        problems.append(f"the reader took the macro as {box_text((width, height))} from {box_text((origin_x, origin_y))}, "
                        f"the file says {box_text(abstract['size'])} from {box_text(abstract['origin'])}")
    read = {}
    for layer, box in model["obstructions"]:
        read.setdefault(layer, []).append(box)
    for layer, boxes in sorted(abstract["obstructions"].items()):
        if layer not in read:
            problems.append(f"the reader dropped the obstruction on {layer}")
            continue
        # The reader keeps the file's coordinates or moves them by ORIGIN
        shifted = [(x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y) for x0, y0, x1, y1 in boxes]
        if sorted(read[layer]) not in (sorted(boxes), sorted(shifted)):
            problems.append(f"the reader took {len(read[layer])} obstructions on {layer}, the file has {len(boxes)}")
    for layer in sorted(set(read) - set(abstract["obstructions"])):
        problems.append(f"the reader made an obstruction on {layer}, which the file does not have")

    # Hold the overlap shape as read to the L, which is what a placer sees of the block
    overlap = [box for layer, boxes in read.items() if layer.upper() == "OVERLAP" for box in boxes]
    if not overlap:
        problems.append("the reader took no overlap shape, so a placer sees the block as its whole rectangle")
    else:
        taken = region(overlap)
        frames = [outline.shape, outline.shape.moved(origin_x, origin_y)]
        if all(not (taken ^ frame).is_empty() for frame in frames):
            problems.append(f"the overlap shape as read covers {taken.area() / 1e6:.0f} um2 in {taken.bbox()}, not the "
                            f"L of {outline.shape.area() / 1e6:.0f} um2 with the notch left free")
    for name in sorted(set(abstract["pins"]) ^ set(model["pins"])):
        problems.append(f"pin {name} is only in the {'file' if name in abstract['pins'] else 'reader'}")
    return problems


def compare_ports(flat, model, tolerance):
    problems = []
    rows = []
    worst = 0.0
    for key in sorted(flat["paths"]):
        name, side = key
        direction, ours = flat["paths"][key]
        if key not in model["paths"]:
            problems.append(f"{name} {side}: the wrapper has no port {name}")
            continue
        theirs = model["paths"][key][1]
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            problems.append(f"{name} {side}: {'the model' if ours is None else 'the flat layout'} has a path where the "
                            f"other has none")
            continue
        # An input's slack from a 0 delay is its latest or earliest arrival; an output's arrival its clock-to-output
        if direction == "input":
            difference = theirs[0] - ours[0]
            optimistic = difference > 0
            if name in flat["asynchronous"]:
                quantity = "recovery" if side == "max" else "removal"
            else:
                quantity = "setup" if side == "max" else "hold"
            flat_value, model_value = ours[0], theirs[0]
        else:
            difference = theirs[1] - ours[1]
            optimistic = difference < 0 if side == "max" else difference > 0
            quantity = f"clock-to-output {side}"
            flat_value, model_value = ours[1], theirs[1]
        worst = max(worst, abs(difference))
        rows.append((name, direction, quantity, flat_value, model_value, difference, ours[3]))
        if abs(difference) > tolerance:
            problems.append(f"{name} {quantity}: model {model_value:.3f} ns, flat {flat_value:.3f} ns, the model "
                            f"{'optimistic' if optimistic else 'pessimistic'} by {abs(difference):.3f} ns")
    return problems, rows, worst


def compare_resets(flat, model, tolerance):
    """The core reset's assertion to each handshake port, as arrivals through the flat layout and the model."""
    problems = []
    rows = []
    for port in RESET_PORTS:
        for side in ("max", "min"):
            key = (port, side)
            if key not in flat["reset"] or key not in model["reset"]:
                raise Unreadable(f"the timer recorded no path from rst_n to {port} {side}")
            ours, theirs = flat["reset"][key], model["reset"][key]
            if ours is None or theirs is None:
                problems.append(f"rst_n to {port} {side}: {'the flat layout' if ours is None else 'the model'} has no "
                                f"path")
                continue
            difference = theirs[1] - ours[1]
            rows.append((port, side, ours[1], theirs[1], difference))
            if abs(difference) > tolerance:
                optimistic = difference < 0 if side == "max" else difference > 0
                problems.append(f"rst_n to {port} {side}: model {theirs[1]:.3f} ns, flat {ours[1]:.3f} ns, the model "
                                f"{'optimistic' if optimistic else 'pessimistic'} by {abs(difference):.3f} ns")
    return problems, rows


def check_budgets(flat, model, tolerance):
    problems = []
    worst = {}
    rows = []
    if set(flat["asynchronous"]) != set(model["asynchronous"]):
        problems.append(f"the asynchronous ports are {sorted(flat['asynchronous'])} in the flat layout and "
                        f"{sorted(model['asynchronous'])} through the model")
    for (name, side), (direction, theirs) in sorted(model["paths"].items()):
        if theirs is None:
            continue
        if theirs[0] < 0:
            problems.append(f"{name} {side}: the budget is not met through the model, slack {theirs[0]:.3f} ns")
        ours = flat["paths"].get((name, side), (None, None))[1]

        # Hold an asynchronous port's bound through the model to be no looser than the block's own
        if name in model["asynchronous"] and side == "max":
            clock, bound = model["asynchronous"][name]
            if ours is None:
                problems.append(f"{name}: the flat layout has no checked path under the bound")
            elif theirs[0] > ours[0] + tolerance:
                problems.append(f"{name}: the bound of {bound:.3f} ns against {clock} through the model leaves "
                                f"{theirs[0]:.3f} ns of slack, flat {ours[0]:.3f} ns, so it is "
                                f"{theirs[0] - ours[0]:.3f} ns looser than the block's")
        if ours is not None:
            rows.append((name, side, ours[0], theirs[0]))
        for label, value in (("model", theirs[0]), ("flat", ours[0] if ours else None)):
            if value is not None and (label not in worst or value < worst[label][0]):
                worst[label] = (value, f"{name} {side}")
    return problems, worst, rows


def check_timing(args, revision_dir, abstract, outline, corner, work_dir, results):
    problems = []
    notes = []
    wrapper = work_dir / "acq_wrapper.v"
    write_wrapper(abstract, wrapper)

    # Hold the model's pins and corner to the abstract
    pins, conditions = liberty_pins(revision_dir / f"acq_{corner}.lib", abstract["name"])
    expected = {name: pin["direction"] for name, pin in signal_pins(abstract).items()}
    for name in sorted(set(pins) ^ set(expected)):
        problems.append(f"pin {name} is only in the {'model' if name in pins else 'abstract'}")
    for name in sorted(set(pins) & set(expected)):
        if pins[name] != expected[name]:
            problems.append(f"pin {name} is {pins[name]} in the model and {expected[name]} in the abstract")
    temperature, supply = corner_conditions(corner)
    if (conditions["nom_temperature"], conditions["nom_voltage"]) != (temperature, supply):
        problems.append(f"the model is written at {conditions['nom_temperature']} C and {conditions['nom_voltage']} V, "
                        f"not {temperature} C and {supply} V")

    # Time the flat layout and the model in both passes
    # In the ports pass the outputs that the block reads back carry the load that the model assumes on their nets.
    # The flat run finds them in the netlist, and the model run takes them from it.
    loads = output_loads(revision_dir / f"acq_{corner}.lib", abstract["name"])
    runs = {}
    for view, timing_pass in TIMER_RUNS:
        extra = {}
        if timing_pass == "ports" and view == "flat":
            extra["ACQ_OUTPUT_LOADS"] = " ".join(f"{name} {load:.5f}" for name, load in sorted(loads.items()))
        elif timing_pass == "ports":
            read_back = runs[("flat", "ports")]["readback"]
            extra["ACQ_READ_BACK"] = " ".join(f"{name} {load:.5f}" for name, load in sorted(read_back.items()))
        say(f"{revision_dir.name} {corner}: timing the {view} view, {timing_pass} pass")
        runs[(view, timing_pass)], seconds = run_timer(args, revision_dir, corner, view, timing_pass, wrapper, work_dir,
                                                       extra)
        say(f"{revision_dir.name} {corner}: {view} {timing_pass} done in {seconds:.0f} s")
    model = runs[("model", "ports")]

    # Hold the model's minimum period at each clock pin to the clock's period, which the block meets flat
    minimum = minimum_periods(revision_dir / f"acq_{corner}.lib", abstract["name"])
    if not model["period"]:
        raise Unreadable(f"the timer recorded no clock period at {corner}")
    for port, period in sorted(model["period"].items()):
        if port not in minimum:
            problems.append(f"the model gives clock pin {port} no minimum period")
        elif minimum[port] > period:
            problems.append(f"the model's minimum period at {port} is {minimum[port]:.3f} ns, longer than the clock's "
                            f"{period:.3f} ns, so a chip-level timer fails the block's clock")
    notes.append("minimum period of the model against the clock's: " +
                 ", ".join(f"{port} {minimum.get(port, float('nan')):.3f} of {period:.3f} ns"
                           for port, period in sorted(model["period"].items())))
    read_back = runs[("flat", "ports")]["readback"]
    if read_back != model["readback"]:
        problems.append(f"the model run loaded the outputs {sorted(model['readback'])}, the flat run "
                        f"{sorted(read_back)}")
    if read_back:
        notes.append("outputs that the block reads back, timed in the pass with port delays at 0 with the load "
                     "outside that the model assumes on their nets: " +
                     ", ".join(f"{name} {load:.3f} pF" for name, load in sorted(read_back.items())))
    if corner == args.corners[0]:
        results.run(f"{revision_dir.name} abstract as read", lambda: (
            check_reader(model, abstract, outline), f"size, origin, {len(model['obstructions'])} obstructions and "
                                                    f"{len(model['pins'])} pins as in the file, the overlap shape "
                                                    f"the L"))
    differences, rows, worst = compare_ports(runs[("flat", "ports")], model, args.tolerance)
    problems += differences
    budget_problems, worst_slack, budget_rows = check_budgets(runs[("flat", "budgets")], runs[("model", "budgets")],
                                                              args.tolerance)
    problems += budget_problems
    reset_rows = []
    if corner_resets(revision_dir.name):
        reset_problems, reset_rows = compare_resets(runs[("flat", "ports")], model, args.tolerance)
        problems += reset_problems
        worst = max([worst] + [abs(row[4]) for row in reset_rows])
        notes.append("core reset's assertion from rst_n, flat against model: " +
                     ", ".join(f"{port} {side} {flat_arrival:.3f} {model_arrival:.3f} ns"
                               for port, side, flat_arrival, model_arrival, _ in reset_rows))

    # Name the ports whose paths rest on the SRAMs' typical views
    estimates = sorted({row[0] for row in rows if row[6] == "sram"})
    if corner != TYPICAL_CORNER:
        notes.append(f"{SRAM_NOTE}; port paths through an SRAM: {', '.join(estimates) if estimates else 'none'}")
    skipped = runs[("model", "ports")]["skipped"]
    if skipped:
        notes.append(f"{len(skipped)} exceptions on inner pins left out of the wrapper's constraints")
    bounds = runs[("model", "budgets")]["asynchronous"]
    if bounds:
        notes.append("asynchronous ports compared as recovery against their clock, latency included, and bounded "
                     "through the model by the constraints' bound less the clock's late latency: " +
                     ", ".join(f"{name} {bound:.3f} ns against {clock}" for name, (clock, bound) in sorted(bounds.items())))
    latency = runs[("model", "budgets")]["latency"]
    if latency:
        notes.append("budgets counted from the model's latency " +
                     ", ".join(f"{clock} {early:.2f} to {late:.2f} ns" for clock, (early, late) in sorted(latency.items())))
    if budget_rows:
        spread = [model_slack - flat_slack for _, _, flat_slack, model_slack in budget_rows]
        notes.append(f"budget slacks through the model are {min(spread):+.3f} to {max(spread):+.3f} ns from flat's, "
                     f"which counts from one register's arrival")
    results.write(f"budgets {revision_dir.name} {corner}: port, side, flat slack, model slack (ns)\n")
    results.write("".join(f"  {name} {side}: {flat_slack:.3f} {model_slack:.3f}\n"
                          for name, side, flat_slack, model_slack in budget_rows))
    results.write(f"timing {revision_dir.name} {corner}: port, quantity, flat, model, difference (ns), path\n")
    results.write("".join(f"  {name} {quantity}: {flat_value:.3f} {model_value:.3f} {difference:+.3f} {cells}\n"
                          for name, _, quantity, flat_value, model_value, difference, cells in rows))
    results.write("".join(f"  rst_n to {port} {side}: {flat_arrival:.3f} {model_arrival:.3f} {difference:+.3f} model\n"
                          for port, side, flat_arrival, model_arrival, difference in reset_rows))
    model_worst = worst_slack.get("model", (float("nan"), "none"))
    flat_worst = worst_slack.get("flat", (float("nan"), "none"))
    summary = (f"{len(rows) + len(reset_rows)} port quantities against flat, largest difference {worst:.3f} ns, "
               f"tolerance {args.tolerance:.3f} ns; port budgets through the model: worst slack "
               f"{model_worst[0]:.3f} ns at {model_worst[1]} (flat {flat_worst[0]:.3f} ns at {flat_worst[1]})")
    return problems, summary, notes


# Revisions

def needed(views, *names):
    missing = [name for name in names if name not in views]
    if missing:
        raise Unreadable(f"the {' and '.join(missing)} could not be read")


def check_revision(args, results, revision):
    revision_dir = args.handoff / revision
    work_dir = args.out / revision
    final_def = args.build / REVISIONS[revision] / "final" / "final.def"
    say(f"{revision}: reading the views in {revision_dir}")
    views = {}

    def present():
        missing = [view for view in VIEWS if not (revision_dir / view).is_file() or (revision_dir / view).stat().st_size == 0]
        return [f"{view} is missing or empty" for view in missing], f"{len(VIEWS)} views present"
    if not results.run(f"{revision} views", present):
        return None

    def outline():
        views["abstract"] = read_abstract(revision_dir / "acq.lef")
        say(f"{revision}: reading {final_def}")
        views["design"] = read_def(final_def)
        views["notch"] = def_notch(views["design"], final_def)
        notch = views["notch"]
        width = notch[2] - notch[0]
        height = notch[3] - notch[1]
        problems = []
        if (width, height) != (nm(args.outline_values["notch_width"]), nm(args.outline_values["notch_height"])):
            problems.append(f"the final DEF's notch {box_text(notch)} is not {args.outline_values['notch_width']} x "
                            f"{args.outline_values['notch_height']} um as {args.outline.name} sets")
        found, summary = check_outline(views["abstract"], views["design"], notch, args.read_tech_lef)
        notes = []
        if args.overlap_added:
            notes.append(f"{args.tech_lef.name} defines no overlap layer, so the check reads a copy with LAYER "
                         f"OVERLAP added, {args.read_tech_lef}; the integrator's technology LEF must define it")
        return problems + found, summary, notes
    if not results.run(f"{revision} abstract outline", outline):
        if "design" not in views:
            return None

    def pins():
        needed(views, "abstract", "notch")
        views["order"] = read_pin_order(revision_dir / "pin_order.csv")
        return check_pins(views["abstract"], views["design"], Outline(views["design"]["die"], views["notch"]),
                          views["order"])
    results.run(f"{revision} pins", pins)

    say(f"{revision}: reading the layout")
    results.run(f"{revision} layout", lambda: needed(views, "abstract") or check_layout(revision_dir, views["abstract"], views["design"],
                                                            args.read_tech_lef, args.layer_file, work_dir / "chip"))
    if corner_resets(revision):
        results.run(f"{revision} constraints", lambda: check_reset_constraints(revision_dir / "acq_func.sdc"))
    if revision in RESET_MODELS:
        results.run(f"{revision} reset arcs", lambda: check_reset_arcs(revision_dir, RESET_MODELS[revision],
                                                                       args.corners))
    if revision in SPARE_LISTS:
        results.run(f"{revision} spare list", lambda: check_spare_list(revision_dir / "spares.tsv", revision_dir / "acq.v",
                                                                       final_def))
    if not args.no_timing:
        for corner in args.corners:
            results.run(f"{revision} timing {corner}",
                        lambda: needed(views, "abstract", "notch") or check_timing(
                            args, revision_dir, views["abstract"], Outline(views["design"]["die"], views["notch"]),
                            corner, work_dir, results))
    return views


def check_spare_list(path, netlist, final_def):
    """The list of spare cells names each spare of the netlist once, with its master and the final DEF's place."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or "generated by" not in lines[0]:
        raise Unreadable(f"{path} does not name its generator on its first line")
    listed = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise Unreadable(f"{path}: cannot read {line!r}")
        name, function, master, x, y, orient, group = fields
        if not re.fullmatch(rf"spare_g{group}_{function}_\d+", name) or not master.startswith(f"sky130_fd_sc_hd__{function}_"):
            raise Unreadable(f"{path}: {name} does not match its function {function}, master {master} or group {group}")
        listed[name] = (master, nm(float(x)), nm(float(y)), orient)
    in_netlist = {name: master for master, name in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(spare_g\w+)\s*\(",
                                                                netlist.read_text(), re.M)}
    text = final_def.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    placed = {name: (int(x) * 1000 // units, int(y) * 1000 // units, orient) for name, x, y, orient in re.findall(
        r"^\s*- (spare_g\w+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)}
    problems = []
    for name in sorted(set(listed) ^ set(in_netlist)):
        problems.append(f"{name} is in the {'list' if name in listed else 'netlist'} alone")
    for name in sorted(set(listed) & set(in_netlist)):
        if listed[name][0] != in_netlist[name]:
            problems.append(f"{name} is a {listed[name][0]} in the list and a {in_netlist[name]} in the netlist")
        if placed.get(name) != listed[name][1:]:
            problems.append(f"{name} lies at {listed[name][1:]} in the list and {placed.get(name)} in the final DEF")
    if not listed:
        problems.append("the list holds no spare cell")
    groups = {name.split("_")[1] for name in listed}
    return problems, f"{len(listed)} spare cells in {len(groups)} groups, as in the netlist and the final DEF"


def check_reset_arcs(revision_dir, model_name, corners):
    """Each corner's reset model must carry the core reset's assertion from rst_n to the handshake ports."""
    problems = []
    for corner in corners:
        path = revision_dir / model_name.format(corner=corner)
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        text = path.read_text()
        for port in RESET_PORTS:
            block = re.search(r"\bpin\s*\(\s*\"?" + re.escape(port) + r"\"?\s*\)\s*\{(.*?)\n    \}", text, re.S)
            if not block:
                raise Unreadable(f"{path}: no pin {port}")
            arcs = [arc for arc in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}", block.group(1), re.S)
                    if re.search(r'related_pin\s*:\s*"?rst_n"?\s*;', arc)]
            if not arcs:
                problems.append(f"the {corner} model has no arc from rst_n to {port}")
    return problems, (f"every model {model_name.format(corner='<corner>')} has arcs from rst_n to "
                      f"{', '.join(RESET_PORTS)}")


def check_reset_constraints(path):
    """Constraints that time rst_n as a clocked input follow the clear arcs and give rst_n its budget."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    problems = []
    clock, latest, earliest = RESET_BUDGET
    text = path.read_text()
    if not re.search(r"^\s*set\s+sta_preset_clear_arcs_enabled\s+1\s*$", text, re.M):
        problems.append(f"{path.name} does not follow the clear arcs (set sta_preset_clear_arcs_enabled 1)")
    delays = {}
    for line in text.splitlines():
        if not re.match(r"\s*set_input_delay\b.*\[get_ports\s+\{?rst_n\}?\]\s*$", line):
            continue
        found = re.match(r"\s*set_input_delay\s+([-0-9.]+)\s+-clock\s+\[get_clocks\s+\{?(\w+)\}?\]\s+(-max|-min)\b",
                         line)
        if not found:
            raise Unreadable(f"{path.name}: unparsed delay of rst_n: {line.strip()}")
        delays.setdefault(found.group(3), []).append((found.group(2), float(found.group(1))))
    for side, value in (("-max", latest), ("-min", earliest)):
        if delays.get(side) != [(clock, value)]:
            problems.append(f"rst_n has the input delays {delays.get(side, 'none')} {side}, not {value} ns against "
                            f"{clock}")
    return problems, (f"{path.name} follows the clear arcs and gives rst_n {earliest} to {latest} ns against "
                      f"{clock}")


def check_same_views(args, views, revision="eco", whole=True):
    """A revision that keeps the revised outline's die has its pins, supply pins and pin order; the ECO keeps the
    whole abstract."""
    problems = []
    for name in ("strip", revision):
        if not views[name] or "order" not in views[name]:
            raise Unreadable(f"the {name} views could not be read")
    strip, other = views["strip"]["abstract"], views[revision]["abstract"]
    keys = sorted(set(strip) | set(other)) if whole else ["size", "origin"]
    for key in keys:
        if strip.get(key) != other.get(key):
            problems.append(f"the abstracts differ in {key}")
    strip_pins, other_pins = strip["pins"], other["pins"]
    for name in sorted(set(strip_pins) | set(other_pins)):
        if strip_pins.get(name) != other_pins.get(name):
            problems.append(f"pin {name} differs: {strip_pins.get(name)} in the strip, {other_pins.get(name)} in the {revision}")
    if views["strip"]["order"] != views[revision]["order"]:
        problems.append("the pin orders differ")
    supplies = len(strip_pins) - len(signal_pins(strip))
    if whole:
        return problems, f"{len(signal_pins(other))} pins, the abstract and the pin order of the {revision} equal the strip's"
    return problems, (f"{len(signal_pins(other))} pins, {supplies} supply pins, the size, origin and pin order of the "
                      f"{revision} equal the strip's")


def check(args):
    results = Results(args.out / "report.txt")
    started = time.time()
    views = {}
    for revision in args.revisions:
        views[revision] = check_revision(args, results, revision)
    if {"base", "strip"} <= set(args.revisions):
        def revisions():
            for revision in args.revisions:
                if not views[revision] or "order" not in views[revision]:
                    raise Unreadable(f"the {revision} views could not be read")
            problems, summary = check_revisions(views["base"]["abstract"], views["strip"]["abstract"],
                                                views["base"]["order"], args.outline_values["strip_height"])
            base_die, strip_die = views["base"]["design"]["die"], views["strip"]["design"]["die"]
            if strip_die != (base_die[0], base_die[1] + nm(args.outline_values["strip_height"])) + base_die[2:]:
                problems.append(f"the strip's die {box_text(strip_die)} is not the base's {box_text(base_die)} less "
                                f"the strip of {args.outline_values['strip_height']} um")
            return problems, summary
        results.run("revisions", revisions)
    if {"strip", "eco"} <= set(args.revisions):
        results.run("eco against strip", lambda: check_same_views(args, views))
    if {"strip", "lp"} <= set(args.revisions):
        results.run("lp against strip", lambda: check_same_views(args, views, "lp", whole=False))
    if {"strip", "lp_eco"} <= set(args.revisions):
        results.run("lp_eco against strip", lambda: check_same_views(args, views, "lp_eco", whole=False))
    if {"strip", "lp_eco2"} <= set(args.revisions):
        results.run("lp_eco2 against strip", lambda: check_same_views(args, views, "lp_eco2", whole=False))
    if {"strip", "lp_eco3"} <= set(args.revisions):
        results.run("lp_eco3 against strip", lambda: check_same_views(args, views, "lp_eco3", whole=False))
    for revision, base in ECO_OF.items():
        if {revision, base} <= set(args.revisions):
            results.run(f"{revision} against {base}", lambda: check_eco_layout(revision, base, views, args.handoff))
    failed = results.failed()
    say(f"{len(results.groups)} item groups in {time.time() - started:.0f} s, details in {results.report_path}")
    return failed


def move_spare(text, name, shift_x):
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == name and len(fields) == 7:
            fields[3] = f"{float(fields[3]) + shift_x:.3f}"
            lines[number] = "\t".join(fields) + "\n"
            return "".join(lines)
    raise Unreadable(f"the spare list has no {name} to move")


def move_pin(text, name, shift_x, shift_y):
    block = re.search(r"^(\s*PIN\s+" + re.escape(name) + r"\s*\n)(.*?)(^\s*END\s+" + re.escape(name) + r"\s*$)",
                      text, re.M | re.S)
    if not block:
        raise Unreadable(f"the abstract has no pin {name} to move")

    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0 + shift_x:.3f} {y0 + shift_y:.3f} {x1 + shift_x:.3f} {y1 + shift_y:.3f} ;"
    body, count = re.subn(r"(RECT\s+)([-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+)\s*;", shifted, block.group(2))
    if count == 0:
        raise Unreadable(f"pin {name} has no shape to move")
    return text[:block.start(2)] + body + text[block.end(2):]


def change_overlap(text, change):
    # Fill the overlap shape to the block's whole rectangle, notch included, or take it out
    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not obs:
        raise Unreadable("the abstract has no OBS section")
    overlap = re.search(r"^\s*LAYER\s+OVERLAP\s*;\s*\n((?:\s*RECT\s[^;]*;\s*\n)+)", obs.group(2), re.M)
    if not overlap:
        raise Unreadable("the abstract has no OVERLAP shape to fill")
    boxes = [[float(value) for value in box.split()] for box in re.findall(r"RECT\s+([^;]*);", overlap.group(1))]
    whole = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
             max(box[3] for box in boxes))
    if change == "missing":
        body = obs.group(2)[:overlap.start()] + obs.group(2)[overlap.end():]
    else:
        rect = "     RECT  " + " ".join(f"{value:.3f}" for value in whole) + " ;\n"
        body = obs.group(2)[:overlap.start(1)] + rect + obs.group(2)[overlap.end(1):]
    return text[:obs.start(2)] + body + text[obs.end(2):]


def shift_check_arc(text, name, shift):
    # Shift the values of a pin's setup check in a model, which makes the model optimistic by the shift
    pin = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not pin:
        raise Unreadable(f"the model has no pin {name}")
    arc = re.compile(r"timing_type\s*:\s*setup_rising\s*;(.*?)\}\s*\}", re.S)
    found = arc.search(text, pin.end())
    following = re.search(r"^\s*pin\s*\(", text[pin.end():], re.M)
    if not found or (following and found.start() > pin.end() + following.start()):
        raise Unreadable(f"pin {name} of the model has no setup check")
    numbers = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda match: f"{float(match.group(0)) + shift:.5f}", found.group(1))
    return text[:found.start(1)] + numbers + text[found.end(1):]


def set_minimum_period(text, name, period):
    """Gives a clock pin of a model another minimum period."""
    pin = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not pin:
        raise Unreadable(f"the model has no pin {name}")
    found = re.compile(r"timing_type\s*:\s*minimum_period\s*;(.*?)\n\s*\}\s*\n\s*\}", re.S).search(text, pin.end())
    following = re.search(r"^\s*pin\s*\(", text[pin.end():], re.M)
    if not found or (following and found.start() > pin.end() + following.start()):
        raise Unreadable(f"pin {name} of the model has no minimum period")
    body = re.sub(r'values\s*\(\s*"[-0-9.]+"\s*\)', f'values("{period:.5f}")', found.group(1))
    return text[:found.start(1)] + body + text[found.end(1):]


def drop_reset_arcs(text, name):
    """Takes every timing group related to rst_n out of one pin of a model."""
    block = re.search(r"\bpin\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not block:
        raise Unreadable(f"the model has no pin {name}")
    body = block.group(1)

    # Cut each timing group whole, to its matching brace, so that the model stays readable
    kept = ""
    at = 0
    for start in re.finditer(r"\n[ \t]*timing\s*\(\s*\)\s*\{", body):
        if start.start() < at:
            continue
        depth = 0
        for end in range(start.end() - 1, len(body)):
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            if depth == 0:
                break
        else:
            raise Unreadable(f"pin {name} of the model has a timing group without its end")
        group = body[start.start():end + 1]
        if re.search(r'related_pin\s*:\s*"?rst_n"?\s*;', group):
            kept += body[at:start.start()]
            at = end + 1
    kept += body[at:]
    if kept == body:
        raise Unreadable(f"pin {name} of the model has no arc from rst_n")
    return text[:block.start(1)] + kept + text[block.end(1):]


def drop_constraint(text, what):
    """Takes the delays of rst_n or the following of the clear arcs out of written constraints."""
    if what == "rst_n":
        pattern = r"^\s*set_input_delay\b.*\[get_ports\s+\{?rst_n\}?\]\s*\n"
    else:
        pattern = r"^\s*set\s+sta_preset_clear_arcs_enabled\s+1\s*\n"
    kept, count = re.subn(pattern, "", text, flags=re.M)
    if count == 0:
        raise Unreadable(f"the constraints hold no {what} to take out")
    return kept


def move_layout_pin(source, target, name, shift_x, shift_y):
    """Writes a copy of a layout with the pin shapes and labels of one pin moved."""
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    shift = kdb.Trans(nm(shift_x), nm(shift_y))
    moved = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in GDS_LAYERS or info.datatype not in (LABEL_DATATYPE, PIN_DATATYPE):
            continue
        for shape in top.shapes(index).each():
            named = shape.text_string if shape.is_text() else shape.property(1)
            if named == name:
                shape.transform(shift)
                moved += 1
    if moved == 0:
        raise Unreadable(f"{source} has no pin shape or label of {name}")
    layout.write(str(target))
    return moved


# Bad cases: what they change, the revisions and corners they need, and the groups that must fail
def read_case(path):
    case = [line.split() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(case) != 1:
        raise SystemExit(f"check_handoff: {path} must hold one line")
    words = case[0]
    try:
        if words[0] == "move" and len(words) == 4:
            return {"kind": "move", "pin": words[1], "shift": (float(words[2]), float(words[3])),
                    "timing": False, "fail": ["base pins"], "names": r"pin " + re.escape(words[1]) + r" is "}
        if words[0] == "move-lp" and len(words) == 4:
            return {"kind": "move", "pin": words[1], "shift": (float(words[2]), float(words[3])), "revision": "lp",
                    "timing": False, "fail": ["lp pins", "lp against strip"],
                    "names": r"pin " + re.escape(words[1]) + r" differs"}
        if words == ["overlap", "rectangle"]:
            return {"kind": "overlap", "change": words[1], "timing": True,
                    "fail": ["base abstract outline", "base abstract as read"],
                    "names": r"obstruction on OVERLAP is not the L(.|\n)*overlap shape as read covers"}
        if words == ["overlap", "missing"]:
            return {"kind": "overlap", "change": words[1], "timing": True,
                    "fail": ["base abstract outline", "base abstract as read"],
                    "names": r"no OVERLAP shape marks the L(.|\n)*reader took no overlap shape"}
        if words[0] == "drop-reset-arc" and len(words) == 2:
            return {"kind": "drop", "pin": words[1], "revision": "lp_eco", "timing": False,
                    "fail": ["lp_eco reset arcs"], "names": r"no arc from rst_n to " + re.escape(words[1])}
        if words[0] == "drop-reset-arc" and len(words) == 3 and corner_resets(words[2]):
            return {"kind": "drop", "pin": words[1], "revision": words[2], "timing": True,
                    "fail": [f"{words[2]} reset arcs", f"{words[2]} timing {CORNERS[0]}"],
                    "names": r"no arc from rst_n to " + re.escape(words[1]) + r"(.|\n)*rst_n to " + re.escape(words[1])
                    + r" max: the model has no path"}
        if words[0] == "drop-constraint" and len(words) == 3 and corner_resets(words[1]) \
                and words[2] in ("rst_n", "clear_arcs"):
            return {"kind": "constraint", "what": words[2], "revision": words[1], "revisions": [words[1]],
                    "timing": False, "fail": [f"{words[1]} constraints"],
                    "names": r"rst_n has the input delays none" if words[2] == "rst_n"
                    else r"does not follow the clear arcs"}
        if words[0] == "move-layout-pin" and len(words) == 5 and words[4] in ECO_OF:
            base = ECO_OF[words[4]]
            return {"kind": "layout", "pin": words[1], "shift": (float(words[2]), float(words[3])),
                    "revision": words[4], "revisions": [base, words[4]], "timing": False,
                    "fail": [f"{words[4]} against {base}"], "names": r"pin " + re.escape(words[1]) + r" has "}
        if words[0] == "move-spare" and len(words) == 4 and words[3] in SPARE_LISTS:
            return {"kind": "spare", "name": words[1], "shift": float(words[2]), "revision": words[3],
                    "revisions": [words[3]], "timing": False, "fail": [f"{words[3]} spare list"],
                    "names": re.escape(words[1]) + r" lies at"}
        if words[0] == "period" and len(words) == 4 and words[3] in REVISIONS:
            return {"kind": "period", "pin": words[1], "period": float(words[2]), "revision": words[3], "timing": True,
                    "fail": [f"{words[3]} timing {CORNERS[0]}"],
                    "names": r"minimum period at " + re.escape(words[1]) + r" is [0-9.]+ ns, longer"}
        if words[0] == "arc" and len(words) in (3, 4) and (len(words) == 3 or words[3] in REVISIONS):
            revision = words[3] if len(words) == 4 else "base"
            return {"kind": "arc", "pin": words[1], "shift": float(words[2]), "revision": revision, "timing": True,
                    "fail": [f"{revision} timing {CORNERS[0]}"],
                    "names": re.escape(words[1]) + r" (recovery|setup): model .* optimistic"}
    except ValueError:
        pass
    raise SystemExit(f"check_handoff: {path}: unparsed case: {' '.join(words)}")


def selftest(args):
    case = read_case(args.selftest)

    # Copy the hand-off with one revision's views changed as the case says
    changed_revision = case.get("revision", "base")
    bad = args.out / "handoff"
    shutil.rmtree(bad, ignore_errors=True)
    changed = {"move": "acq.lef", "overlap": "acq.lef", "arc": f"acq_{CORNERS[0]}.lib",
               "period": f"acq_{CORNERS[0]}.lib",
               "drop": RESET_MODELS.get(changed_revision, "").format(corner=CORNERS[0]), "constraint": "acq_func.sdc",
               "layout": "acq.gds", "spare": "spares.tsv"}[case["kind"]]
    for revision in REVISIONS:
        (bad / revision).mkdir(parents=True)
        if not (args.handoff / revision).is_dir():
            continue
        for view in (args.handoff / revision).iterdir():
            if view.is_file() and not (revision == changed_revision and view.name == changed):
                (bad / revision / view.name).symlink_to(view.resolve())
    text = "" if case["kind"] == "layout" else (args.handoff / changed_revision / changed).read_text()
    if case["kind"] == "layout":
        count = move_layout_pin(args.handoff / changed_revision / changed, bad / changed_revision / changed,
                                case["pin"], *case["shift"])
        what = f"{count} shapes and labels of pin {case['pin']} moved by {case['shift'][0]}, {case['shift'][1]} um"
    elif case["kind"] == "constraint":
        text = drop_constraint(text, case["what"])
        what = "delays of rst_n taken out" if case["what"] == "rst_n" else "clear arcs no longer followed"
    elif case["kind"] == "move":
        text = move_pin(text, case["pin"], *case["shift"])
        what = f"pin {case['pin']} moved by {case['shift'][0]}, {case['shift'][1]} um"
    elif case["kind"] == "overlap":
        text = change_overlap(text, case["change"])
        what = "overlap shape " + ("taken out" if case["change"] == "missing" else "filled to the whole rectangle")
    elif case["kind"] == "spare":
        text = move_spare(text, case["name"], case["shift"])
        what = f"spare {case['name']} moved by {case['shift']} um in the list"
    elif case["kind"] == "period":
        text = set_minimum_period(text, case["pin"], case["period"])
        what = f"minimum period of {case['pin']} set to {case['period']} ns"
    elif case["kind"] == "drop":
        text = drop_reset_arcs(text, case["pin"])
        what = f"arcs from rst_n to {case['pin']} taken out"
    else:
        text = shift_check_arc(text, case["pin"], case["shift"])
        what = f"setup check of {case['pin']} shifted by {case['shift']} ns"
    if case["kind"] != "layout":
        (bad / changed_revision / changed).write_text(text)
    say(f"selftest: {what} in a copy of the {changed_revision} {changed}, {bad / changed_revision}")

    # Run only what the case needs
    args.handoff = bad
    args.no_timing = not case["timing"]
    if "revisions" in case:
        args.revisions = case["revisions"]
    if case["timing"]:
        args.revisions = [changed_revision]
        args.corners = [CORNERS[0]]
    failed = check(args)
    report = (args.out / "report.txt").read_text()
    missed = [label for label in case["fail"] if label not in failed]
    if not missed and re.search(case["names"], report):
        say(f"selftest passed: the check failed on the {what} ({', '.join(failed)})")
        return 0
    say(f"selftest FAILED: with the {what}, {', '.join(missed) or 'the report'} passed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of each revision against the layout")
    parser.add_argument("--handoff", type=Path, required=True, help="folder with base/, strip/, eco/ and lp/")
    parser.add_argument("--build", type=Path, required=True, help="build folder with the final layouts")
    parser.add_argument("--out", type=Path, required=True, help="folder for the runs and the report")
    parser.add_argument("--timer", required=True, help="timer command line, to which the log file and script are added")
    parser.add_argument("--sram-lib", type=Path, required=True)
    parser.add_argument("--sram-lef", type=Path, required=True)
    parser.add_argument("--outline", type=Path, default=OUTLINE)
    parser.add_argument("--tech-lef", type=Path)
    parser.add_argument("--layer-file", type=Path)
    parser.add_argument("--revision", dest="revisions", action="append", choices=sorted(REVISIONS))
    parser.add_argument("--tolerance", type=float, default=0.05, help="model against flat timing, ns")
    parser.add_argument("--no-timing", action="store_true")
    parser.add_argument("--corner", dest="corners", action="append", choices=CORNERS)
    parser.add_argument("--selftest", type=Path, nargs="?", const=BAD_CASE)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
    args.tech_lef = args.tech_lef or platform / "lef" / "sky130_fd_sc_hd.tlef"
    args.layer_file = args.layer_file or platform / "sky130hd.lyt"
    args.revisions = args.revisions or list(REVISIONS)
    args.corners = args.corners or list(CORNERS)
    args.handoff = args.handoff.resolve()
    args.out = args.out.resolve()
    try:
        args.outline_values = read_outline(args.outline)
    except Unreadable as error:
        print(f"FAIL outline: {error}")
        return 1
    for path in (args.tech_lef, args.layer_file):
        if not path.is_file():
            print(f"FAIL setup: {path} is missing")
            return 1
    args.read_tech_lef = args.out / "technology" / args.tech_lef.name
    try:
        args.overlap_added = write_overlap_technology(args.tech_lef, args.read_tech_lef)
    except Unreadable as error:
        print(f"FAIL setup: {error}")
        return 1
    say(f"reading the technology from {args.read_tech_lef}" + (", a copy with LAYER OVERLAP added" if args.overlap_added else ""))
    if args.selftest:
        return selftest(args)

    failed = check(args)
    if failed:
        say(f"FAIL, {len(failed)} item groups failed: {', '.join(failed)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
