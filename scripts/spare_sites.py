#!/usr/bin/env python3
# Spare cell sites on a routed layout

import argparse
import bisect
import math
import re
import sys

GROUP = [
    ("sdfrtp", "sky130_fd_sc_hd__sdfrtp_2", 2),
    ("xor2", "sky130_fd_sc_hd__xor2_2", 1),
    ("mux2", "sky130_fd_sc_hd__mux2_2", 1),
    ("a21oi", "sky130_fd_sc_hd__a21oi_2", 1),
    ("o21ai", "sky130_fd_sc_hd__o21ai_2", 1),
    ("nand2", "sky130_fd_sc_hd__nand2_2", 2),
    ("nor2", "sky130_fd_sc_hd__nor2_2", 2),
    ("inv", "sky130_fd_sc_hd__inv_2", 2),
    ("conb", "sky130_fd_sc_hd__conb_1", 1),
]
FILL = re.compile(r"__fill_\d+$")


def fail(message):
    print(f"spare_sites: FAILED, {message}")
    sys.exit(1)


def read_lefs(paths):
    sizes = {}
    vias = {}
    for path in paths:
        macro = via = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    layer = words[1]
                elif via and words[0] == "RECT" and layer == "met1":
                    vias[via].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                    macro = via = layer = None
    return sizes, vias


# Met1 rectangle of a generated via, from its rule's cut array and bottom enclosure
def generated_via(words, dbu):
    text = " ".join(words)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if not layers or "met1" not in (layers.group(1), layers.group(3)):
        return []
    cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
    space = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
    enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    width = cols * cut[0] + (cols - 1) * space[0]
    height = rows * cut[1] + (rows - 1) * space[1]
    ex, ey = (enclosure[0], enclosure[1]) if layers.group(1) == "met1" else (enclosure[2], enclosure[3])
    half_w, half_h = width / 2 + ex, height / 2 + ey
    return [(-half_w / dbu, -half_h / dbu, half_w / dbu, half_h / dbu)]


def read_def(path, sizes, vias):
    design = {"rows": {}, "cells": [], "macros": [], "blockages": [], "met1": [], "dbu": 1000}
    section = None
    net_spacing = 0.14
    ndr_spacing = {}
    current_ndr = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
                dbu = design["dbu"]
            elif words[0] == "DIEAREA":
                points = [int(w) for w in words if w.lstrip("-").isdigit()]
                design["die"] = [p / design["dbu"] for p in points]
            elif words[0] == "ROW":
                y = int(words[4]) / design["dbu"]
                x = int(words[3]) / design["dbu"]
                count = int(words[7])
                step = int(words[11]) / design["dbu"]
                design["rows"].setdefault(y, []).append((x, x + count * step, words[5]))
            elif words[0] in ("VIAS", "COMPONENTS", "BLOCKAGES", "NETS", "NONDEFAULTRULES", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                statement += words
                if words[-1] == ";":
                    vias[statement[1]] = generated_via(statement, design["dbu"])
                    statement = []
            elif section == "NONDEFAULTRULES":
                if words[0] == "-":
                    current_ndr = words[1]
                elif words[:3] == ["+", "LAYER", "met1"]:
                    ndr_spacing[current_ndr] = int(words[words.index("SPACING") + 1]) / design["dbu"]
            elif section == "COMPONENTS":
                statement += words
                if words[-1] == ";":
                    read_component(statement, design, sizes)
                    statement = []
            elif section == "BLOCKAGES":
                if "PLACEMENT" in words:
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    design["blockages"].append([n / design["dbu"] for n in numbers[-4:]])
            elif section == "NETS":
                if words[0] == "-":
                    net_spacing = 0.14
                if "NONDEFAULTRULE" in words:
                    net_spacing = ndr_spacing.get(words[words.index("NONDEFAULTRULE") + 1], 0.14)
                read_routing(words, design, vias, net_spacing)
    return design


def read_component(words, design, sizes):
    dbu = design["dbu"]
    name, master = words[1], words[2]
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            x, y = int(words[at + 2]) / dbu, int(words[at + 3]) / dbu
            orient = words[at + 5]
            break
    else:
        fail(f"component {name} is not placed")
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cell = (name, master, x, y, width, height, orient)
    if height > 2.8:
        design["macros"].append(cell)
    else:
        design["cells"].append(cell)


# Met1 shapes of a routing statement line: wires, vias and patches
last_point = [0, 0]


def read_routing(words, design, vias, spacing):
    dbu = design["dbu"]
    if "met1" not in words and not any(w in vias and vias[w] for w in words):
        return
    layer = None
    points = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            points = []
            index += 2
            continue
        if word == "(":
            coords = []
            index += 1
            while words[index] != ")":
                coords.append(words[index])
                index += 1
            x = last_point[0] if coords[0] == "*" else int(coords[0])
            y = last_point[1] if coords[1] == "*" else int(coords[1])
            last_point[:] = [x, y]
            points.append((x, y))
            if layer == "met1" and len(points) == 2:
                half = 70
                (x1, y1), (x2, y2) = points
                design["met1"].append(((min(x1, x2) - half) / dbu - spacing, (min(y1, y2) - half) / dbu - spacing,
                                       (max(x1, x2) + half) / dbu + spacing, (max(y1, y2) + half) / dbu + spacing))
                points = [points[-1]]
        elif word == "RECT" and layer == "met1":
            box = [int(w) for w in words[index + 2:index + 6] if w.lstrip("-").isdigit()]
            x, y = last_point
            design["met1"].append(((x + box[0]) / dbu - spacing, (y + box[1]) / dbu - spacing,
                                   (x + box[2]) / dbu + spacing, (y + box[3]) / dbu + spacing))
            index += 7
            continue
        elif word in vias and points:
            x, y = points[-1]
            for rect in vias[word]:
                design["met1"].append((x / dbu + rect[0] - spacing, y / dbu + rect[1] - spacing,
                                       x / dbu + rect[2] + spacing, y / dbu + rect[3] + spacing))
        index += 1


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Runs of fill in each row, with the met1 shapes over the row's cell area
def free_runs(design, row_height, site):
    fills = {}
    for name, master, x, y, width, height, orient in design["cells"]:
        if FILL.search(master):
            fills.setdefault(y, []).append((x, x + width))
    met1_by_row = {}
    row_ys = sorted(design["rows"])
    for box in design["met1"]:
        low = bisect.bisect_left(row_ys, box[1] - row_height)
        for y in row_ys[low:]:
            if y > box[3]:
                break
            if box[3] > y + 0.24 and box[1] < y + row_height - 0.24:
                met1_by_row.setdefault(y, []).append((box[0], box[2]))
    runs = {}
    for y, pieces in fills.items():
        pieces.sort()
        merged = []
        for x0, x1 in pieces:
            if merged and abs(merged[-1][1] - x0) < site / 4:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        blocked = sorted(met1_by_row.get(y, []))
        runs[y] = [run for start, end in merged for run in cut_runs(start, end, blocked, site)]
    return runs


# Parts of a fill run that no met1 shape crosses, on whole sites
def cut_runs(start, end, blocked, site):
    pieces = []
    low = start
    for b0, b1 in blocked:
        if b1 <= low or b0 >= end:
            continue
        if b0 > low:
            pieces.append((low, snap_down(b0, start, site)))
        low = max(low, snap_up(b1, start, site))
    if low < end:
        pieces.append((low, end))
    return [list(piece) for piece in pieces if piece[1] - piece[0] >= site - 1e-6]


def snap_down(x, origin, site):
    return origin + math.floor((x - origin) / site + 1e-6) * site


def snap_up(x, origin, site):
    return origin + math.ceil((x - origin) / site - 1e-6) * site


# Best place for a cell of this width in the runs near a centre, one free site kept on each side
def best_place(runs, row_ys, cx, cy, width, radius, site, row_height):
    best = None
    low = bisect.bisect_left(row_ys, cy - radius - row_height)
    for y in row_ys[low:]:
        dy = abs(y + row_height / 2 - cy)
        if y - row_height > cy + radius:
            break
        if dy > radius:
            continue
        for index, (x0, x1) in enumerate(runs.get(y, [])):
            left_min, left_max = x0 + site, x1 - site - width
            if left_max < left_min - 1e-6:
                continue
            aim = snap_down(min(max(cx - width / 2, left_min), left_max), x0, site)
            aim = max(aim, left_min)
            distance = dy + abs(aim + width / 2 - cx)
            if distance <= radius and (best is None or distance < best[0]):
                best = (distance, y, index, aim)
    return best


def take(runs, y, index, left, width):
    x0, x1 = runs[y][index]
    pieces = [piece for piece in ([x0, left], [left + width, x1]) if piece[1] - piece[0] > 1e-6]
    runs[y][index:index + 1] = pieces


def place_group(runs, row_ys, cx, cy, cells, radius, site, row_height):
    trial = {y: [list(run) for run in runs[y]] for y in runs}
    placed = []
    for function, master, width in cells:
        best = best_place(trial, row_ys, cx, cy, width, radius, site, row_height)
        if best is None:
            return None
        distance, y, index, left = best
        take(trial, y, index, left, width)
        placed.append((function, master, left, y, distance))
    runs.clear()
    runs.update(trial)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Find windows of free sites for spare cell groups")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, default=250.0)
    parser.add_argument("--radius", type=float, default=40.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--reach", type=float, default=125.0, help="how far a group may move from its grid point")
    parser.add_argument("--groups", type=int, help="the number of groups that the grid must give")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, vias = read_lefs(args.lef)
    for function, master, count in GROUP:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    print(f"spare_sites: reading {args.def_file}")
    design = read_def(args.def_file, sizes, vias)
    if not design["rows"] or not design["cells"] or not design["met1"]:
        fail("the DEF has no rows, cells or routed met1")
    site = 0.46
    row_height = 2.72
    row_ys = sorted(design["rows"])
    print(f"spare_sites: {len(design['cells'])} cells, {len(design['macros'])} macros, "
          f"{len(design['met1'])} met1 shapes of signal nets")

    runs = free_runs(design, row_height, site)
    free_sites = sum(round((run[1] - run[0]) / site) for row in runs.values() for run in row)
    print(f"spare_sites: {free_sites} fill sites without met1 over them")

    # Grid over the rows, without the macros, their halos and the cut-out corner
    x_low = min(r[0] for row in design["rows"].values() for r in row)
    x_high = max(r[1] for row in design["rows"].values() for r in row)
    y_low, y_high = row_ys[0], row_ys[-1] + row_height
    keep_outs = [(m[2] - args.halo, m[3] - args.halo, m[2] + m[4] + args.halo, m[3] + m[5] + args.halo)
                 for m in design["macros"]]
    hard = [b for b in design["blockages"]]
    columns = int((x_high - x_low) // args.pitch)
    lines = int((y_high - y_low) // args.pitch)
    x_start = x_low + (x_high - x_low - (columns - 1) * args.pitch) / 2
    y_start = y_low + (y_high - y_low - (lines - 1) * args.pitch) / 2
    points = []
    for j in range(lines):
        for i in range(columns):
            x, y = x_start + i * args.pitch, y_start + j * args.pitch
            if any(inside(x, y, box) for box in keep_outs + hard):
                continue
            if not any(r[0] <= x <= r[1] for r in design["rows"].get(row_ys[min(bisect.bisect_left(row_ys, y), len(row_ys) - 1)], [])):
                continue
            points.append((x, y))
    print(f"spare_sites: {len(points)} grid points of {columns} x {lines} at {args.pitch} um")
    if args.groups is not None and len(points) != args.groups:
        fail(f"the grid gives {len(points)} groups, not the {args.groups} planned")

    # Candidate centres around each point, nearest first
    steps = [step * sign for step in range(0, int(args.reach) + 1, 10) for sign in (1, -1)]
    offsets = sorted({(dx, dy) for dx in steps for dy in steps if math.hypot(dx, dy) <= args.reach},
                     key=lambda o: (math.hypot(*o), o))
    cells = [(function, master, sizes[master][0]) for function, master, count in GROUP for _ in range(count)]
    groups = []
    for gx, gy in points:
        for dx, dy in offsets:
            cx, cy = gx + dx, gy + dy
            if any(inside(cx, cy, box) for box in keep_outs + hard):
                continue
            placed = place_group(runs, row_ys, cx, cy, cells, args.radius, site, row_height)
            if placed:
                groups.append((gx, gy, cx, cy, placed))
                break
        else:
            fail(f"no window for a group within {args.reach} um of ({gx:.1f}, {gy:.1f})")

    # Write the plan, one row a cell
    orient_of = {}
    for y, row in design["rows"].items():
        orient_of[y] = row[0][2]
    total_area = 0.0
    moved = 0
    with open(args.out, "w") as handle:
        handle.write("# Spare cells placed by the spare-cell ECO, generated by scripts/spare_sites.py\n")
        handle.write("# group\tname\tfunction\tmaster\tx_um\ty_um\torientation\tgrid_x_um\tgrid_y_um\tcentre_x_um\tcentre_y_um\n")
        for number, (gx, gy, cx, cy, placed) in enumerate(groups):
            if (gx, gy) != (cx, cy):
                moved += 1
            counts = {}
            for function, master, x, y, distance in placed:
                index = counts.get(function, 0)
                counts[function] = index + 1
                total_area += sizes[master][0] * sizes[master][1]
                handle.write(f"{number}\tspare_g{number}_{function}_{index}\t{function}\t{master}\t{x:.2f}\t{y:.2f}\t"
                             f"{orient_of[y]}\t{gx:.2f}\t{gy:.2f}\t{cx:.2f}\t{cy:.2f}\n")
    worst = max(distance for group in groups for *_, distance in group[4])
    print(f"spare_sites: {len(groups)} groups, {sum(len(g[4]) for g in groups)} cells, {total_area:.1f} um2, "
          f"{moved} moved off their grid point, farthest cell {worst:.1f} um from its centre")
    print(f"spare_sites: wrote {args.out}")


if __name__ == "__main__":
    main()
