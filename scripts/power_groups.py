#!/usr/bin/env python3
"""Workload power by group, from a sign-off report folder."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

KIT_PREFIX = "sky130_fd_sc_hd__"

# Cells are grouped by type. The kit's clock buffers, inverters and gates count as the clock tree even where
# repair has put one on a data net (rebuffer, hold, load_slew), which came to 0.02 mW at release 1.1.
CLOCK_CELLS = re.compile(r"(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|s?dlclkp)$")
REGISTER_CELLS = re.compile(r"(s?e?df|s?dl[xr])[a-z]*$")
MACRO_TOLERANCE = 0.01
TOTAL_TOLERANCE_MW = 0.1
ACTIVITY_LINE = re.compile(r'set "::so::activity\(([^)"]+)\)" \{(\S+) (\S+)\}$')
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class PowerGroupError(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def parse_liberty(path):
    """Return the library as nested groups: (name, arguments, attributes, children)."""
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise PowerGroupError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise PowerGroupError(f"{path}: expected {expected!r}, found {token!r}")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def group(name, args):
        attributes, children = [], []
        take("{")
        while tokens[position] != "}":
            key = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                attributes.append((key, " ".join(value)))
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    children.append(group(key, values))
                else:
                    if tokens[position] == ";":
                        take(";")
                    attributes.append((key, values))
            else:
                raise PowerGroupError(f"{path}: cannot parse the statement at {key!r}")
        take("}")
        return (name, args, attributes, children)

    name = take()
    library = group(name, arguments())
    if position != len(tokens):
        raise PowerGroupError(f"{path}: text after the library group")
    return library


def attribute(node, key, default=None):
    for name, value in node[2]:
        if name == key:
            return value
    return default


def children(node, kind):
    return [child for child in node[3] if child[0] == kind]


def scalar(node, path, where):
    values = attribute(node, "values")
    if values is None or len(values) != 1 or "," in values[0]:
        raise PowerGroupError(f"{path}: {where} is not a scalar table")
    return float(values[0])


def unit_value(text, path, what):
    match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", text.replace('"', "").strip())
    scales = {"v": 1.0, "mv": 1e-3, "pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
    if not match or match.group(2).lower() not in scales:
        raise PowerGroupError(f"{path}: cannot read the {what} {text!r}")
    return float(match.group(1)) * scales[match.group(2).lower()]


def clock_pin_energies(path):
    """Energy of each clock pin's edges, in joules, by cell and pin, with the when condition of each part."""
    library = parse_liberty(path)
    volt = unit_value(attribute(library, "voltage_unit", "1V"), path, "voltage unit")
    load = attribute(library, "capacitive_load_unit")
    if not load or len(load) != 2:
        raise PowerGroupError(f"{path}: no capacitive_load_unit")
    energy_unit = unit_value(load[0] + load[1], path, "load unit") * volt * volt

    cells = {}
    for cell in children(library, "cell"):
        pins = children(cell, "pin")
        for bus in children(cell, "bus"):
            pins += children(bus, "pin")
        for pin in pins:
            if attribute(pin, "clock") != "true":
                continue
            parts = []
            for power in children(pin, "internal_power"):
                where = f"cell {cell[1][0]} pin {pin[1][0]}"
                rise = children(power, "rise_power")
                fall = children(power, "fall_power")
                if len(rise) != 1 or len(fall) != 1:
                    raise PowerGroupError(f"{path}: {where} lacks a rise or fall power")
                parts.append((attribute(power, "when"), scalar(rise[0], path, where) * energy_unit,
                              scalar(fall[0], path, where) * energy_unit))
            if not parts:
                raise PowerGroupError(f"{path}: clock pin {pin[1][0]} of {cell[1][0]} has no internal power")
            if len({when is None for when, _, _ in parts}) > 1:
                raise PowerGroupError(f"{path}: {cell[1][0]} pin {pin[1][0]} mixes parts with and without when")
            cells.setdefault(cell[1][0], {})[pin[1][0]] = parts
    return cells


def when_probability(condition, instance, activity):
    """Probability of a product of pin literals, such as '!csb0 & web0', from the pins' duty."""
    probability = 1.0
    for literal in condition.split("&"):
        literal = literal.strip()
        match = re.fullmatch(r"(!?)(\w+)", literal)
        if not match:
            raise PowerGroupError(f"cannot evaluate the when condition {condition!r}")
        pin = f"{instance}.{match.group(2)}"
        if pin not in activity:
            raise PowerGroupError(f"the activity has no pin {pin}, which a when condition needs")
        duty = activity[pin][1]
        probability *= (1.0 - duty) if match.group(1) else duty
    return probability


# Report folder

def read_activity(path):
    activity = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = ACTIVITY_LINE.fullmatch(stripped)
        if match:
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        # The loop that applies the table closes the file
        if stripped.startswith("foreach ") and not any(ACTIVITY_LINE.fullmatch(rest.strip()) for rest in lines[number:]):
            break
        raise PowerGroupError(f"{path}:{number}: cannot parse {line!r}")
    if not activity:
        raise PowerGroupError(f"{path}: no activity lines")
    return activity


def read_instances(path):
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise PowerGroupError(f"{path}: header {header} is not {INSTANCE_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerGroupError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise PowerGroupError(f"{path}:{number}: a value is not finite")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise PowerGroupError(f"{path}: no instances")
    return rows


def cell_group(cell):
    if not cell.startswith(KIT_PREFIX):
        raise PowerGroupError(f"cell {cell} is neither an SRAM of the Liberty files nor a kit cell")
    base = re.sub(r"_\d+$", "", cell[len(KIT_PREFIX):])
    if CLOCK_CELLS.fullmatch(base):
        return "clock_tree"
    if REGISTER_CELLS.fullmatch(base):
        return "registers"
    return "logic"


def power_groups(report_dir, liberty_files, limits_file):
    report_dir = Path(report_dir)
    paths = {
        "report": report_dir / "report.json",
        "instances": report_dir / "power" / "instances.tsv",
        "activity": report_dir / "activity" / "activity.tcl",
        "limits": Path(limits_file),
    }
    for path in list(paths.values()) + list(liberty_files):
        if not Path(path).is_file():
            raise PowerGroupError(f"missing file {path}")
    if not liberty_files:
        raise PowerGroupError("no SRAM Liberty files")

    # Sign-off figures and limits
    print(f"power_groups: reading {paths['report']}")
    try:
        figures = json.loads(paths["report"].read_text())["figures"]
        signoff_mw = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise PowerGroupError(f"{paths['report']}: no figures.power_mw ({error})") from None
    macro_limits = tomllib.loads(paths["limits"].read_text()).get("power", {}).get("macro_mw")
    if not isinstance(macro_limits, dict):
        raise PowerGroupError(f"{paths['limits']}: no [power.macro_mw] table")

    # Clock pin energies of the SRAMs
    energies = {}
    for path in liberty_files:
        print(f"power_groups: reading {path}")
        energies.update(clock_pin_energies(Path(path)))

    print(f"power_groups: reading {paths['instances']}")
    instances = read_instances(paths["instances"])
    print(f"power_groups: reading {paths['activity']}")
    activity = read_activity(paths["activity"])

    # Sort every instance into its group
    rows = []
    groups = {"clock_tree": 0.0, "registers": 0.0, "logic": 0.0}
    macros = 0
    for instance, cell, internal, switching, leakage, total in sorted(instances):
        if cell not in energies:
            groups[cell_group(cell)] += total
            continue
        macros += 1
        pins_power = 0.0
        for pin, parts in sorted(energies[cell].items()):
            name = f"{instance}.{pin}"
            if name not in activity:
                raise PowerGroupError(f"the activity has no pin {name}")
            if parts[0][0] is None:
                weights = [1.0] * len(parts)
            else:
                weights = [when_probability(when, instance, activity) for when, _, _ in parts]
            edge = sum(weight * (rise + fall) / 2.0 for weight, (_, rise, fall) in zip(weights, parts))
            power = edge * activity[name][0]
            pins_power += power
            rows.append(("sram_clock", name, power))
        if abs(pins_power - internal) > MACRO_TOLERANCE * abs(internal):
            raise PowerGroupError(f"{instance}: its clock pins give {pins_power * 1e3:.4f} mW, "
                                  f"but its internal power is {internal * 1e3:.4f} mW")
        rows.append(("sram_other", instance, total - pins_power))
        if cell not in macro_limits:
            raise PowerGroupError(f"{paths['limits']}: [power.macro_mw] has no {cell}")
        rows.append(("sram_limit", instance, float(macro_limits[cell]) * 1e-3))
    if macros == 0:
        raise PowerGroupError(f"{paths['instances']}: no instance of an SRAM that the Liberty files hold")

    for name, power in groups.items():
        rows.append((name, "", power))
    total = sum(power for _, _, power in rows)
    rows.append(("total", "", total))
    if abs(total * 1e3 - signoff_mw) > TOTAL_TOLERANCE_MW:
        raise PowerGroupError(f"the groups add up to {total * 1e3:.3f} mW, "
                              f"but the report gives power_mw {signoff_mw:.3f} mW")
    return rows, figures


def print_table(rows):
    subtotals = {}
    for group, _, power in rows:
        subtotals[group] = subtotals.get(group, 0.0) + power
    width = max(len(item) for _, item, _ in rows) + 2
    printed = set()
    for group, item, power in rows:
        if item:
            print(f"  {group:<11} {item:<{width}} {power * 1e3:9.4f} mW")
            continue
        if group not in printed:
            print(f"  {group:<11} {'':<{width}} {power * 1e3:9.4f} mW")
    for group in ("sram_clock", "sram_other", "sram_limit"):
        print(f"  {group:<11} {'(sum)':<{width}} {subtotals[group] * 1e3:9.4f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report folder")
    parser.add_argument("--sram-lib", nargs="+", required=True, help="run-time SRAM Liberty files")
    parser.add_argument("--limits", default="signoff/acq.limits.toml")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    try:
        rows, figures = power_groups(args.report, args.sram_lib, args.limits)
    except (PowerGroupError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power_groups: FAIL: {error}")
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "item", "power_mw"])
        for group, item, power in rows:
            writer.writerow([group, item, f"{power * 1e3:.4f}"])

    print_table(rows)
    compared = ", ".join(f"{key} {figures[key]:.3f}" for key in
                         ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
                         if isinstance(figures.get(key), (int, float)))
    if compared:
        print(f"power_groups: the report's own groups: {compared}")
    print(f"power_groups: the total matches power_mw {figures['power_mw']:.3f} mW; wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
