#!/usr/bin/env python3
# Metal-only ECO check

import argparse
import multiprocessing
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

NAMES = {(22, 21): "cfom add", (22, 22): "cfom drop", (33, 42): "cp1m drop", (33, 43): "cp1m add",
         (64, 5): "nwell label", (64, 16): "nwell pin", (64, 18): "dnwell", (64, 20): "nwell", (64, 44): "pwell",
         (64, 59): "pwell label", (65, 5): "tap label", (65, 6): "diff label", (65, 20): "diff", (65, 44): "tap",
         (66, 5): "poly label", (66, 15): "poly short", (66, 20): "poly", (66, 44): "licon1", (66, 83): "poly model",
         (67, 44): "mcon", (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4", (78, 44): "hvtp",
         (81, 2): "areaid core", (81, 4): "areaid stdcell", (81, 23): "areaid diode", (83, 44): "text",
         (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (122, 16): "pwell pin", (125, 44): "lvtn",
         (235, 4): "prBoundary"}
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PURPOSES = {20: "", 16: " pin", 5: " label"}
RULE_TEXT = {"merged": "XOR empty", "identical": "identical", "free": "may change"}
STANDARD_CELL = "sky130_fd_sc_hd__"
SITE = 460
OUTLINE = (81, 4)
LAYER_TIMEOUT = 1800

# Layouts of the comparison, shared with the forked workers
START = None
RESULT = None


class CheckError(Exception):
    pass


def say(message):
    print(f"metal_only: {message}", flush=True)


def layer_name(layer, datatype):
    if (layer, datatype) in NAMES:
        return NAMES[(layer, datatype)]
    if layer in METALS and datatype in PURPOSES:
        return METALS[layer] + PURPOSES[datatype]
    return ""


def layer_label(layer, datatype):
    name = layer_name(layer, datatype)
    return f"{layer}/{datatype} ({name})" if name else f"{layer}/{datatype}"


def layer_rule(layer, datatype):
    if (layer, datatype) == (71, 44) or layer == 72:
        return "identical"
    if (layer, datatype) == (67, 44) or layer in (68, 69, 70, 71):
        return "free"
    return "merged"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# DEF components
def read_components(path):
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path} lacks its UNITS, DIEAREA or COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.M):
        name, master, rest = match.groups()
        if name in components:
            raise CheckError(f"{path}: component {name} is declared twice")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if place:
            components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        elif re.search(r"\+\s*UNPLACED\b", rest) or "+" not in rest:
            components[name] = (master, "UNPLACED", None, None, None)
        else:
            raise CheckError(f"{path}: unreadable placement of component {name}")
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {section.group(1)}, {len(components)} read")
    return {"units": int(units.group(1)), "die": " ".join(die.group(1).split()), "components": components}


def place_text(entry, units):
    master, status, x, y, orientation = entry
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ({x / units:.3f}, {y / units:.3f}) {orientation}"


def compare_components(start, result):
    failures = []
    if start["units"] != result["units"]:
        failures.append(f"the DEF units differ: {start['units']} and {result['units']} per micron")
        return failures, {}
    if start["die"] != result["die"]:
        failures.append(f"the die area differs in the DEF: {start['die']} and {result['die']}")
    before, after = start["components"], result["components"]
    moved, changed = [], []
    for name in sorted(before.keys() & after.keys()):
        old, new = before[name], after[name]
        if old[2:4] != new[2:4]:
            moved.append(f"{name} {place_text(old, start['units'])} to ({new[2] / result['units']:.3f}, "
                         f"{new[3] / result['units']:.3f})" if new[2] is not None
                         else f"{name} {place_text(old, start['units'])} to UNPLACED")
        if old[0] != new[0] or old[1] != new[1] or old[4] != new[4]:
            changed.append(f"{name} {place_text(old, start['units'])} to {place_text(new, result['units'])}")
    added = [f"{name} {place_text(after[name], result['units'])}" for name in sorted(after.keys() - before.keys())]
    removed = [f"{name} {place_text(before[name], start['units'])}" for name in sorted(before.keys() - after.keys())]
    for kind, items in (("moved in the DEF", moved), ("added in the DEF", added),
                        ("removed from the DEF", removed), ("changed in the DEF", changed)):
        if items:
            shown = "; ".join(items[:10]) + (f"; and {len(items) - 10} more" if len(items) > 10 else "")
            failures.append(f"{kind}: {plural(len(items), 'component')}: {shown}")
    counts = {"components": len(before), "moved": len(moved), "added": len(added), "removed": len(removed),
              "changed": len(changed)}
    return failures, counts


# GDS layers
def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, 1 expected")
    return layout


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def hierarchical_count(layout, index):
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


def flat_texts(layout, index):
    found = Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def flat_polygons(layout, index):
    found = Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    while not shapes.at_end():
        found[str(shapes.shape().polygon.transformed(shapes.trans()))] += 1
        shapes.next()
    return found


def compare_layer(task):
    layer, datatype, rule = task
    started = time.time()
    start_index = layer_map(START)[(layer, datatype)]
    result_index = layer_map(RESULT)[(layer, datatype)]
    row = {"layer": layer, "datatype": datatype, "rule": rule, "failures": [],
           "start": hierarchical_count(START, start_index), "result": hierarchical_count(RESULT, result_index)}
    label = layer_label(layer, datatype)
    dbu = START.dbu

    if rule == "merged":
        store = db.DeepShapeStore()
        store.threads = 1
        before = db.Region(START.top_cell().begin_shapes_rec(start_index), store)
        after = db.Region(RESULT.top_cell().begin_shapes_rec(result_index), store)
        difference = before ^ after
        if not difference.is_empty():
            box = difference.bbox()
            row["failures"].append(
                f"layer {label} differs: XOR of {plural(difference.count(), 'polygon')}, "
                f"{difference.area() * dbu * dbu:.4f} um2, within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    elif rule == "identical":
        before, after = flat_polygons(START, start_index), flat_polygons(RESULT, result_index)
        if before != after:
            only_start, only_result = before - after, after - before
            example = db.Polygon.from_s(next(iter(only_start or only_result))).bbox().to_dtype(dbu)
            row["failures"].append(
                f"layer {label} is not identical: {plural(sum(only_start.values()), 'shape')} only in the start, "
                f"{sum(only_result.values())} only in the result, such as one within ({example.left:.3f}, "
                f"{example.bottom:.3f}) to ({example.right:.3f}, {example.top:.3f})")

        # Texts count here alone, because the supply pins' labels are on met5
        before, after = flat_texts(START, start_index), flat_texts(RESULT, result_index)
        if before != after:
            only_start, only_result = before - after, after - before
            string, x, y = next(iter(only_start or only_result))
            row["failures"].append(
                f"layer {label} texts differ: {sum(only_start.values())} only in the start, "
                f"{sum(only_result.values())} only in the result, such as '{string}' at ({x * dbu:.3f}, {y * dbu:.3f})")
    row["seconds"] = time.time() - started
    return row


def compare_gds(jobs):
    failures = []
    if abs(START.dbu - RESULT.dbu) > 1e-9:
        return [f"the GDS database units differ: {START.dbu} and {RESULT.dbu} um"], []
    if START.top_cell().name != RESULT.top_cell().name:
        failures.append(f"the GDS top cells differ: {START.top_cell().name} and {RESULT.top_cell().name}")
    start_layers, result_layers = set(layer_map(START)), set(layer_map(RESULT))
    for pair in sorted(start_layers - result_layers):
        failures.append(f"layer {layer_label(*pair)} is in the start GDS only")
    for pair in sorted(result_layers - start_layers):
        failures.append(f"layer {layer_label(*pair)} is in the result GDS only")

    tasks = [(layer, datatype, layer_rule(layer, datatype)) for layer, datatype in sorted(start_layers & result_layers)]
    say(f"comparing {len(tasks)} GDS layers with {plural(jobs, 'job')}: "
        f"{sum(task[2] == 'merged' for task in tasks)} by XOR, {sum(task[2] == 'identical' for task in tasks)} "
        f"shape for shape, {sum(task[2] == 'free' for task in tasks)} free")
    rows = []
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = pool.imap_unordered(compare_layer, tasks)
        for _ in tasks:
            # A worker that dies leaves the pool waiting, so each layer has a time limit
            try:
                row = results.next(timeout=LAYER_TIMEOUT)
            except multiprocessing.TimeoutError:
                raise CheckError(f"no layer finished within {LAYER_TIMEOUT} s")
            verdict = "FAILED" if row["failures"] else ("free" if row["rule"] == "free" else "same")
            say(f"layer {layer_label(row['layer'], row['datatype'])}: {verdict}, {row['seconds']:.1f} s")
            rows.append(row)
    rows.sort(key=lambda row: (row["layer"], row["datatype"]))
    for row in rows:
        failures.extend(row["failures"])
    return failures, rows


def print_table(rows):
    say("layer      name            rule         shapes start   shapes result   verdict")
    for row in rows:
        name = layer_name(row["layer"], row["datatype"])
        verdict = "FAILED" if row["failures"] else ("-" if row["rule"] == "free" else "same")
        say(f"{row['layer']:>3}/{row['datatype']:<5}  {name:<14}  {RULE_TEXT[row['rule']]:<11}  "
            f"{row['start']:>12}   {row['result']:>13}   {verdict}")


def check(args):
    global START, RESULT
    for label, path in (("start DEF", args.start_def), ("start GDS", args.start_gds), ("result DEF", args.def_file),
                        ("result GDS", args.gds)):
        if not path.is_file():
            raise CheckError(f"no {label} at {path}")

    # Components of both DEF files
    say(f"reading {args.start_def} and {args.def_file}")
    start, result = read_components(args.start_def), read_components(args.def_file)
    failures, counts = compare_components(start, result)
    say(f"{counts.get('components', 0)} components in the start DEF: {counts.get('moved', 0)} moved, "
        f"{counts.get('added', 0)} added, {counts.get('removed', 0)} removed, {counts.get('changed', 0)} changed")

    # Layers of both GDS files
    say(f"reading {args.start_gds} and {args.gds}")
    START, RESULT = read_gds(args.start_gds), read_gds(args.gds)
    gds_failures, rows = compare_gds(args.jobs)
    print_table(rows)
    return failures + gds_failures, rows


def run(args):
    started = time.time()
    try:
        failures, rows = check(args)
    except (CheckError, OSError, RuntimeError) as error:
        say(f"FAILED, {error}")
        return 1
    for message in failures:
        say(f"FAILED, {message}")
    compared = sum(row["rule"] != "free" for row in rows)
    summary = f"{compared} GDS layers compared and {len(rows) - compared} free, in {time.time() - started:.0f} s"
    if failures:
        say(f"FAILED, {plural(len(failures), 'difference')}; {summary}")
        return 1
    say(f"PASS, no component moved, added, removed or changed; {summary}")
    return 0


# Bad and good results made from the start
def def_component(text, name):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    match = re.compile(r"^[ \t]*-[ \t]+" + re.escape(name) + r"[ \t][^;]*;", re.M).search(text, start, end)
    if not match:
        raise CheckError(f"no component {name} in the DEF")
    return match


def site_width(text):
    row = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", text, re.M)
    return int(row.group(1)) if row else SITE


def movable_cell(text):
    """The first placed standard cell that is neither a tap, a fill, a decap nor a spare."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(r"^[ \t]*-[ \t]+(\S+)[ \t]+(" + STANDARD_CELL + r"\S+)[^;]*?\+\s*PLACED\s+\(\s*(-?\d+)\s+"
                         r"(-?\d+)\s*\)\s*(\w+)", re.M)
    for match in pattern.finditer(text, start, end):
        name, master = match.group(1), match.group(2)
        if re.search(r"tap|fill|decap|diode", master) or name.startswith("spare_"):
            continue
        return name, master, int(match.group(3)), int(match.group(4)), match.group(5)
    raise CheckError("no placed standard cell to move in the DEF")


def find_instance(layout, master, x, y):
    """The top instance of a master whose cell outline starts at (x, y) in database units."""
    cell = layout.cell(master)
    outline = layout.find_layer(*OUTLINE)
    if cell is None or outline is None:
        raise CheckError(f"the GDS has no cell {master} or no cell outline layer {OUTLINE[0]}/{OUTLINE[1]}")
    box = cell.bbox_per_layer(outline)
    if box.empty():
        raise CheckError(f"{master} has no outline on layer {OUTLINE[0]}/{OUTLINE[1]}")
    top = layout.top_cell()
    for instance in top.each_overlapping_inst(db.Box(x, y, x + 10, y + 10)):
        if instance.cell_index == cell.cell_index() and not instance.is_regular_array() \
                and box.transformed(instance.trans).p1 == db.Point(x, y):
            return instance
    raise CheckError(f"no instance of {master} at ({x}, {y}) in the GDS")


def def_units(text):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("the DEF has no UNITS DISTANCE MICRONS line")
    return int(units.group(1))


def move_cell(text, layout):
    """Move one standard cell by one site to the right in the DEF text and the GDS layout."""
    name, master, x, y, _ = movable_cell(text)
    step = site_width(text)
    units = def_units(text)
    scale = 1 / (units * layout.dbu)
    instance = find_instance(layout, master, round(x * scale), round(y * scale))
    instance.trans = db.Trans(db.Vector(round(step * scale), 0)) * instance.trans
    match = def_component(text, name)
    line = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {x + step} {y} )", match.group(0), 1)
    return (text[:match.start()] + line + text[match.end():], name, master,
            f"({x / units:.3f}, {y / units:.3f})", f"({(x + step) / units:.3f}, {y / units:.3f})")


def empty_place(layout, width, height):
    """A box near a corner of the top cell that no instance and no top-level li1 or base-layer shape touches."""
    top = layout.top_cell()
    outline = top.bbox()
    margin = 1000
    corners = [(outline.left + margin, outline.bottom + margin), (outline.right - margin - width, outline.bottom + margin),
               (outline.left + margin, outline.top - margin - height),
               (outline.right - margin - width, outline.top - margin - height)]
    layers = [index for (layer, datatype), index in layer_map(layout).items()
              if layer_rule(layer, datatype) == "merged" and layer not in (81, 235, 236)]
    for x, y in corners:
        box = db.Box(x, y, x + width, y + height)
        search = box.enlarged(500, 500)
        if next(iter(top.each_overlapping_inst(search)), None) is not None:
            continue
        if all(next(iter(top.shapes(index).each_overlapping(search)), None) is None for index in layers):
            return box
    raise CheckError("no empty place near the corners of the top cell")


def landing_box(layout):
    """A small li1 box inside an li1 pin of a placed standard cell, where a via lands on the pin."""
    li1 = layout.find_layer(67, 20)
    pins = layout.find_layer(67, 16)
    if li1 is None or pins is None:
        raise CheckError("the GDS has no li1 drawing or pin layer")
    for instance in layout.top_cell().each_inst():
        cell = instance.cell
        if not cell.name.startswith(STANDARD_CELL) or re.search(r"tap|fill|decap", cell.name):
            continue
        drawn = db.Region(cell.begin_shapes_rec(li1)).merged()
        for pin in db.Region(cell.begin_shapes_rec(pins)).merged().each():
            center = pin.bbox().center()
            box = db.Box(center.x - 85, center.y - 85, center.x + 85, center.y + 85)
            if (db.Region(box) - drawn).is_empty() and (db.Region(box) - db.Region(pin)).is_empty():
                return box.transformed(instance.trans), cell.name
    raise CheckError("no standard cell li1 pin to land a via on")


def selftest(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    start_text = args.start_def.read_text()

    def make_via_landing(text, layout):
        box, master = landing_box(layout)
        top = layout.top_cell()
        top.shapes(layout.layer(67, 20)).insert(box)
        top.shapes(layout.layer(67, 44)).insert(box)
        top.shapes(layout.layer(68, 20)).insert(box.enlarged(30, 60))
        wire = empty_place(layout, 20000, 140)
        top.shapes(layout.layer(69, 20)).insert(wire)
        return text, f"an li1 landing inside a pin of {master} and a met2 wire at {wire.to_dtype(layout.dbu)} um"

    def make_moved(text, layout):
        text, name, master, old, new = move_cell(text, layout)
        return text, f"{name} ({master}) moved from {old} to {new}"

    def make_added(text, layout):
        master = movable_cell(text)[1]
        box = empty_place(layout, 3000, 3000)
        layout.top_cell().insert(db.CellInstArray(layout.cell(master).cell_index(), db.Trans(box.left, box.bottom)))
        scale = def_units(text) * layout.dbu
        line = f"    - selftest_added {master} + PLACED ( {round(box.left * scale)} {round(box.bottom * scale)} ) N ;\n"
        end = text.index("END COMPONENTS")
        text = text[:end] + line + text[end:]
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", text, 1, re.M)
        return text, f"selftest_added ({master}) at {box.p1.to_dtype(layout.dbu)} um"

    def make_li1(text, layout):
        box = empty_place(layout, 1000, 1000)
        layout.top_cell().shapes(layout.layer(67, 20)).insert(box)
        return text, f"an li1 box at {box.to_dtype(layout.dbu)} um in an empty place"

    def make_met5(text, layout):
        top = layout.top_cell()
        met5 = layout.find_layer(72, 20)
        shape = next(iter(top.shapes(met5).each()), None) if met5 is not None else None
        if shape is None:
            raise CheckError("the top cell has no met5 shape to change")
        before = shape.bbox()
        shape.transform(db.Trans(db.Vector(100, 0)))
        return text, f"the met5 shape at {before.to_dtype(layout.dbu)} um moved by 0.1 um"

    cases = [
        ("same", None, None),
        ("via_landing", make_via_landing, None),
        ("cell_moved", make_moved, "moved in the DEF"),
        ("cell_added", make_added, "added in the DEF"),
        ("li1_outside", make_li1, "layer 67/20 (li1) differs"),
        ("met5_changed", make_met5, "layer 72/20 (met5) is not identical"),
    ]
    failures = 0
    for name, make, message in cases:
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        if make is None:
            result_def, result_gds = args.start_def, args.start_gds
            description = "the start against itself"
        else:
            layout = read_gds(args.start_gds)
            text, description = make(start_text, layout)
            result_def, result_gds = folder / "result.def", folder / "result.gds"
            result_def.write_text(text)
            layout.write(str(result_gds))
        say(f"selftest {name}: {description}")
        command = [sys.executable, __file__, "--start-def", str(args.start_def), "--start-gds", str(args.start_gds),
                   "--def", str(result_def), "--gds", str(result_gds), "--jobs", str(args.jobs)]
        result = subprocess.run(command, capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        if message is None:
            passed = result.returncode == 0
            expected = "pass"
        else:
            passed = result.returncode == 1 and f"FAILED, {message}" in result.stdout
            expected = f"fail with '{message}'"
        if passed:
            say(f"selftest {name} passed: {expected}")
            for path in (folder / "result.def", folder / "result.gds"):
                path.unlink(missing_ok=True)
        else:
            failures += 1
            say(f"selftest {name} FAILED, exit {result.returncode}, expected to {expected} (see {folder}/check.log)")
    if failures:
        say(f"selftest FAILED, {failures} of {len(cases)} cases")
        return 1
    say(f"selftest passed, {len(cases)} cases: two good results pass and four bad ones fail with their own messages")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only ECO result with its start")
    parser.add_argument("--start-def", type=Path, required=True)
    parser.add_argument("--start-gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, help="result DEF")
    parser.add_argument("--gds", type=Path, help="result GDS")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared side by side")
    parser.add_argument("--selftest", action="store_true", help="bad results made from the start must each fail")
    parser.add_argument("--out", type=Path, help="scratch folder of the selftest")
    args = parser.parse_args()
    if args.selftest:
        if not args.out:
            parser.error("--selftest needs --out")
        try:
            return selftest(args)
        except (CheckError, OSError, RuntimeError) as error:
            say(f"selftest FAILED, {error}")
            return 1
    if not args.def_file or not args.gds:
        parser.error("--def and --gds of the result are needed")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
