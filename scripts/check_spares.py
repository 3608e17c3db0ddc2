#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
PLAN = {
    "inv": ("inv_2", 2),
    "nand2": ("nand2_2", 2),
    "nor2": ("nor2_2", 2),
    "mux2": ("mux2_2", 1),
    "a21oi": ("a21oi_2", 1),
    "o21ai": ("o21ai_2", 1),
    "xor2": ("xor2_2", 1),
    "sdfrtp": ("sdfrtp_2", 2),
    "conb": ("conb_1", 1),
}
GROUP_SIZE = sum(count for _, count in PLAN.values())
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
FIELDS = ["group", "name", "function", "master", "x_um", "y_um", "orientation"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
REPORT_LIMIT = 20


class ParseError(Exception):
    pass


def say(message):
    print(f"spares: {message}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def planned_master(function):
    return PREFIX + PLAN[function][0]


def full_master(master):
    return master if master.startswith(PREFIX) else PREFIX + master


def tie_net(group):
    return f"spare_g{group}_lo"


def tie_cell(group):
    return f"spare_g{group}_conb_0"


# Spare list
def read_list(path):
    spares = {}
    columns = {field: index for index, field in enumerate(FIELDS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            # A header that names the columns gives their order
            names = [name.strip() for name in line[1:].split("\t")]
            if set(FIELDS) <= set(names):
                columns = {field: names.index(field) for field in FIELDS}
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) <= max(columns.values()):
            raise ParseError(f"{path}:{number}: {len(fields)} tab-separated fields, {max(columns.values()) + 1} expected")
        group, name, function, master, x, y, orientation = (fields[columns[field]].strip() for field in FIELDS)
        try:
            group = int(group)
            x = float(x)
            y = float(y)
        except ValueError:
            raise ParseError(f"{path}:{number}: group, x or y is not a number")
        if orientation not in ORIENTATIONS:
            raise ParseError(f"{path}:{number}: orientation {orientation} is not a DEF orientation")
        if name in spares:
            raise ParseError(f"{path}:{number}: {name} is listed twice")
        spares[name] = {"group": group, "function": function, "master": master, "x": x, "y": y,
                        "orientation": orientation}
    if not spares:
        raise ParseError(f"{path} lists no spare cell")
    return spares


def read_used(path):
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, _, text = line.partition("\t")
        name = name.strip()
        if not SPARE_NAME.match(name):
            raise ParseError(f"{path}:{number}: {name} is not a spare cell name")
        used[name] = text.strip()
    return used


# Pin directions from the LEF macros
def read_lef(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin]["direction"] = words[1].rstrip(";")
            elif words[0] == "USE" and macro and pin:
                pins[macro][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    signals = {}
    for macro, entries in pins.items():
        table = {}
        for pin, entry in entries.items():
            if entry["use"] in ("POWER", "GROUND") or entry["direction"] is None:
                continue
            table[pin] = entry["direction"]
            table.setdefault(pin.split("[")[0], entry["direction"])
        signals[macro] = table
    return signals


# Netlist
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
CONSTANT = re.compile(r"^\d+'[sS]?[bBoOdDhH][\w?]+$|^\d+$")


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.assigns = []
        tokens = [token for token in VERILOG_TOKEN.findall(path.read_text()) if not token.startswith(("//", "/*"))]
        self.parse(tokens)

    def fail(self, message):
        raise ParseError(f"{self.path}: {message}")

    def parse(self, tokens):
        modules = 0
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    self.fail("holds more than one module; a flat netlist is expected")
                position = self.skip_to(tokens, position, ";")
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout"):
                position = self.parse_ports(tokens, position)
            elif token in ("wire", "supply0", "supply1", "tri", "wand", "wor"):
                position = self.skip_to(tokens, position, ";")
            elif token == "assign":
                end = self.skip_to(tokens, position, ";")
                body = tokens[position + 1:end - 1]
                if "=" not in body:
                    self.fail(f"assign without '=' near token {position}")
                split = body.index("=")
                self.assigns.append((self.expression_nets(body[:split]), self.expression_nets(body[split + 1:])))
                position = end
            elif re.match(r"^[A-Za-z_\\]", token):
                position = self.parse_instance(tokens, position)
            else:
                self.fail(f"unexpected '{token}' near token {position}")
        if modules != 1:
            self.fail("holds no module")

    def skip_to(self, tokens, position, mark):
        while position < len(tokens) and tokens[position] != mark:
            position += 1
        if position == len(tokens):
            self.fail(f"statement without '{mark}' at its end")
        return position + 1

    def parse_ports(self, tokens, position):
        direction = tokens[position]
        end = self.skip_to(tokens, position, ";")
        body = tokens[position + 1:end - 1]
        bits = None
        if body and body[0] == "[":
            if len(body) < 5 or body[2] != ":" or body[4] != "]":
                self.fail(f"unreadable range in a {direction} declaration")
            high, low = int(body[1]), int(body[3])
            bits = range(min(high, low), max(high, low) + 1)
            body = body[5:]
        for token in body:
            if token in (",", "wire", "reg"):
                continue
            name = verilog_name(token)
            self.ports[name] = direction
            for bit in bits or ():
                self.ports[f"{name}[{bit}]"] = direction
        return end

    def expression_nets(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if CONSTANT.match(token):
                nets.append(token)
                position += 1
                continue
            if not re.match(r"^[A-Za-z_\\]", token):
                self.fail(f"unreadable connection '{' '.join(tokens)}'")
            name = verilog_name(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                if position + 2 < len(tokens) and tokens[position + 2] == "]":
                    nets.append(f"{name}[{tokens[position + 1]}]")
                    position += 3
                elif position + 4 < len(tokens) and tokens[position + 2] == ":" and tokens[position + 4] == "]":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    step = -1 if high >= low else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    position += 5
                else:
                    self.fail(f"unreadable select in '{' '.join(tokens)}'")
            else:
                nets.append(name)
        return nets

    def parse_instance(self, tokens, position):
        master = verilog_name(tokens[position])
        position += 1
        if tokens[position] == "#":
            position = self.skip_balanced(tokens, position + 1)
        name = verilog_name(tokens[position])
        position += 1
        if tokens[position] != "(":
            self.fail(f"instance {name} of {master} has no connection list")
        end = self.skip_balanced(tokens, position)
        if end >= len(tokens) or tokens[end] != ";":
            self.fail(f"instance {name} of {master} does not end with ';'")
        pins = {}
        inner = tokens[position + 1:end - 1]
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != "." or index + 2 >= len(inner) or inner[index + 2] != "(":
                self.fail(f"instance {name} has a connection that is not by pin name")
            pin = verilog_name(inner[index + 1])
            close = self.skip_balanced(inner, index + 2)
            pins[pin] = self.expression_nets(inner[index + 3:close - 1])
            index = close
        if name in self.instances:
            self.fail(f"instance {name} is declared twice")
        self.instances[name] = (master, pins)
        return end + 1

    def skip_balanced(self, tokens, position):
        if position >= len(tokens) or tokens[position] != "(":
            self.fail("'(' expected")
        depth = 0
        while position < len(tokens):
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
        self.fail("unbalanced parentheses")


# DEF
def def_name(text):
    return text.replace("\\", "")


def def_section(text, path, keyword):
    match = re.search(rf"^{keyword}\s+(\d+)\s*;(.*?)^END {keyword}\b", text, re.M | re.S)
    if not match:
        raise ParseError(f"{path} has no {keyword} section")
    return int(match.group(1)), match.group(2)


class Def:
    def __init__(self, path):
        self.path = path
        text = path.read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ParseError(f"{path} has no UNITS DISTANCE MICRONS line")
        self.units = int(units.group(1))

        # Components
        count, section = def_section(text, path, "COMPONENTS")
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, re.M):
            name = def_name(match.group(1))
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            if place:
                status, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            else:
                status, x, y, orientation = "UNPLACED", None, None, None
            self.components[name] = {"master": match.group(2), "status": status, "x": x, "y": y,
                                     "orientation": orientation}
        if len(self.components) != count:
            raise ParseError(f"{path}: COMPONENTS declares {count}, {len(self.components)} read")

        # Ports
        self.ports = {}
        if re.search(r"^PINS\s", text, re.M):
            _, section = def_section(text, path, "PINS")
            for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", section, re.M):
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", match.group(2))
                self.ports[def_name(match.group(1))] = direction.group(1) if direction else "INOUT"

        # Nets, from their connection lists alone
        count, section = def_section(text, path, "NETS")
        self.nets = {}
        self.net_of = {}
        for match in re.finditer(r"^\s*-\s+(\S+)([^;+]*)", section, re.M):
            net = def_name(match.group(1))
            if net in self.nets:
                raise ParseError(f"{path}: net {net} is declared twice")
            pins = [(def_name(instance), def_name(pin))
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
            self.nets[net] = pins
            for pin in pins:
                if pin[0] == "PIN":
                    continue
                if pin in self.net_of:
                    raise ParseError(f"{path}: {pin[0]} pin {pin[1]} is on nets {self.net_of[pin]} and {net}")
                self.net_of[pin] = net
        if len(self.nets) != count:
            raise ParseError(f"{path}: NETS declares {count}, {len(self.nets)} read")


# Connectivity in either view: the net of a pin and the drivers of a net
class NetlistView:
    where = "netlist"

    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.lef = lef
        self.pins_of_net = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.pins_of_net[net].append((name, pin))
        self.aliases = defaultdict(set)
        for left, right in netlist.assigns:
            if len(left) == len(right):
                for a, b in zip(left, right):
                    self.aliases[a].add(b)
                    self.aliases[b].add(a)

    def master(self, name):
        entry = self.netlist.instances.get(name)
        return entry[0] if entry else None

    def nets(self, name, pin):
        return self.netlist.instances[name][1].get(pin, [])

    def loads(self, net):
        found = [("PIN", net)] if self.netlist.ports.get(net) == "output" else []
        return found + [(instance, pin) for instance, pin in self.pins_of_net.get(net, [])
                        if pin_direction(self.lef, self.master(instance), pin) == "INPUT"]

    def drivers(self, net):
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if CONSTANT.match(current):
                found.append(("constant", current))
                continue
            if self.netlist.ports.get(current) in ("input", "inout"):
                found.append(("PIN", current))
            for instance, pin in self.pins_of_net.get(current, []):
                if pin_direction(self.lef, self.master(instance), pin) in ("OUTPUT", "INOUT"):
                    found.append((instance, pin))
            todo.extend(self.aliases.get(current, ()))
        return found


class DefView:
    where = "DEF"

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef

    def master(self, name):
        entry = self.layout.components.get(name)
        return entry["master"] if entry else None

    def nets(self, name, pin):
        net = self.layout.net_of.get((name, pin))
        return [net] if net else []

    def loads(self, net):
        found = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, "INOUT") in ("OUTPUT", "INOUT"):
                    found.append(("PIN", pin))
            elif pin_direction(self.lef, self.master(instance), pin) == "INPUT":
                found.append((instance, pin))
        return found

    def drivers(self, net):
        found = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, "INOUT") in ("INPUT", "INOUT"):
                    found.append(("PIN", pin))
            elif pin_direction(self.lef, self.master(instance), pin) in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found


def pin_direction(lef, master, pin):
    if master not in lef:
        raise ParseError(f"no LEF macro for master {master}")
    table = lef[master]
    return table.get(pin, table.get(pin.split("[")[0]))


def signal_pins(lef, master, direction):
    if master not in lef:
        raise ParseError(f"no LEF macro for master {master}")
    return sorted(pin for pin, kind in lef[master].items() if kind == direction and "[" not in pin)


# Checks
class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def check_plan(spares, groups, report):
    listed = Counter()
    functions = defaultdict(lambda: defaultdict(set))
    for name, spare in spares.items():
        match = SPARE_NAME.match(name)
        if not match or spare["function"] not in PLAN:
            report.fail(f"{name} in the list is not a spare_g<group>_<function>_<index> name of a planned function")
            continue
        group, function, index = int(match.group(1)), match.group(2), int(match.group(3))
        if group != spare["group"] or function != spare["function"]:
            report.fail(f"{name} is listed in group {spare['group']} as {spare['function']}, unlike its name")
        if full_master(spare["master"]) != planned_master(function):
            report.fail(f"{name} is listed as {spare['master']}, planned {planned_master(function)}")
        listed[group] += 1
        functions[group][function].add(index)
    found = sorted(listed)
    if len(found) != groups:
        report.fail(f"the list holds {len(found)} groups, {groups} expected")
    if found and found != list(range(len(found))):
        report.fail(f"the list's groups are not numbered from 0 without a gap ({found[0]} to {found[-1]})")
    for group in found:
        for function, (_, count) in PLAN.items():
            indexes = functions[group][function]
            if indexes != set(range(count)):
                report.fail(f"group {group} lists {function} cells {sorted(indexes)}, planned indexes "
                            f"{list(range(count))}")
        if listed[group] != GROUP_SIZE:
            report.fail(f"group {group} lists {listed[group]} cells, {GROUP_SIZE} planned")


def check_cells(spares, netlist, layout, report):
    for view, names in (("netlist", netlist.instances), ("DEF", layout.components)):
        extra = sorted(name for name in names if name.startswith("spare_g") and name not in spares)
        for name in extra:
            report.fail(f"{name} in the {view} is not in the spare list")
    present = defaultdict(Counter)
    for name, spare in sorted(spares.items()):
        group = spare["group"]
        planned = planned_master(spare["function"]) if spare["function"] in PLAN else full_master(spare["master"])
        entry = netlist.instances.get(name)
        if entry is None:
            report.fail(f"{name} of group {group} is missing from the netlist")
        else:
            present[group]["netlist"] += 1
            if entry[0] != planned:
                report.fail(f"{name} is {entry[0]} in the netlist, planned {planned}")
        component = layout.components.get(name)
        if component is None:
            report.fail(f"{name} of group {group} is missing from the DEF")
            continue
        present[group]["DEF"] += 1
        if component["master"] != planned:
            report.fail(f"{name} is {component['master']} in the DEF, planned {planned}")
        if component["status"] not in ("PLACED", "FIXED"):
            report.fail(f"{name} is {component['status']} in the DEF, not placed")
            continue
        x, y = component["x"] / layout.units, component["y"] / layout.units
        if abs(x - spare["x"]) > 0.0015 or abs(y - spare["y"]) > 0.0015 \
                or component["orientation"] != spare["orientation"]:
            report.fail(f"{name} is at ({x:.3f}, {y:.3f}) {component['orientation']} in the DEF, listed at "
                        f"({spare['x']:.3f}, {spare['y']:.3f}) {spare['orientation']}")
    for group in sorted({spare["group"] for spare in spares.values()}):
        for view in ("netlist", "DEF"):
            if present[group][view] != GROUP_SIZE:
                report.fail(f"group {group} has {present[group][view]} of its {GROUP_SIZE} spares in the {view}")


def check_ties(spares, used, view, lef, report):
    ties = 0
    inputs = 0
    outputs = 0
    groups = sorted({spare["group"] for spare in spares.values()})
    for group in groups:
        net = tie_net(group)
        conb = tie_cell(group)
        members = [name for name, spare in sorted(spares.items())
                   if spare["group"] == group and view.master(name) is not None]
        unused = [name for name in members if name not in used]
        if not any(name != conb for name in unused) and conb in used:
            continue

        # Tie net and its one driver
        drivers = view.drivers(net)
        if (conb, "LO") not in drivers:
            report.fail(f"tie net {net} is not driven by {conb} LO in the {view.where}")
        others = [driver for driver in drivers if driver != (conb, "LO")]
        if others:
            report.fail(f"tie net {net} has other drivers in the {view.where}: "
                        f"{', '.join(f'{i} {p}' for i, p in others[:5])}")
        ties += 1

        # Inputs on the tie, outputs without a net
        for name in unused:
            master = view.master(name)
            for pin in signal_pins(lef, master, "INPUT"):
                inputs += 1
                nets = view.nets(name, pin)
                if not nets:
                    report.fail(f"{name} input {pin} has no net in the {view.where}, {net} expected")
                    continue
                on = nets[0]
                match = re.match(r"^spare_g(\d+)_lo$", on)
                if len(nets) > 1:
                    report.fail(f"{name} input {pin} is on {len(nets)} nets in the {view.where}, {net} expected")
                elif on == net:
                    continue
                elif match:
                    report.fail(f"{name} input {pin} is on {on}, the tie of group {match.group(1)}, in the "
                                f"{view.where}, {net} expected")
                else:
                    report.fail(f"{name} input {pin} is on net {on} in the {view.where}, {net} expected")
            for pin in signal_pins(lef, master, "OUTPUT"):
                if name == conb and pin == "LO":
                    continue
                outputs += 1
                for on in view.nets(name, pin):
                    loads = view.loads(on)
                    first = f", such as {loads[0][0]} {loads[0][1]}" if loads else ""
                    report.fail(f"{name} output {pin} is unused but on net {on} with {plural(len(loads), 'load')} "
                                f"in the {view.where}{first}")
    return ties, inputs, outputs


def check_used(spares, used, view, lef, report):
    inputs = 0
    for name in sorted(used):
        if name not in spares:
            report.fail(f"used spare {name} is not in the spare list")
            continue
        master = view.master(name)
        if master is None:
            continue
        for pin in signal_pins(lef, master, "INPUT"):
            inputs += 1
            nets = view.nets(name, pin)
            if not nets:
                report.fail(f"used spare {name} input {pin} has no net in the {view.where}")
            for net in nets:
                if not view.drivers(net):
                    report.fail(f"used spare {name} input {pin} is on net {net}, which has no driver in the "
                                f"{view.where}")
    return inputs


def check(args):
    report = Report()
    for label, path in (("netlist", args.netlist), ("DEF", args.def_file), ("spare list", args.spares),
                        ("used list", args.used)) + tuple(("LEF", path) for path in args.lef):
        if path is not None and not path.is_file():
            raise ParseError(f"no {label} at {path}")
    if args.groups is None or args.groups < 1:
        raise ParseError("the number of groups is not given")

    say(f"reading {args.spares}")
    spares = read_list(args.spares)
    used = read_used(args.used) if args.used else {}
    say(f"{len(spares)} spares listed, {len(used)} used")
    lef = read_lef(args.lef)
    if not lef:
        raise ParseError("the LEF files hold no macro")
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    say(f"{len(netlist.instances)} instances in the netlist")
    say(f"reading {args.def_file}")
    layout = Def(args.def_file)
    say(f"{len(layout.components)} components and {len(layout.nets)} nets in the DEF")

    check_plan(spares, args.groups, report)
    check_cells(spares, netlist, layout, report)
    counts = []
    for view in (NetlistView(netlist, lef), DefView(layout, lef)):
        say(f"checking ties and outputs in the {view.where}")
        ties, inputs, outputs = check_ties(spares, used, view, lef, report)
        used_inputs = check_used(spares, used, view, lef, report)
        counts.append((ties, inputs, outputs, used_inputs))
    return spares, used, counts, report


def run(args):
    try:
        spares, used, counts, report = check(args)
    except (ParseError, OSError, ValueError, IndexError) as error:
        say(f"FAILED, {error}")
        return 1
    for message in report.failures[:REPORT_LIMIT]:
        say(f"FAILED, {message}")
    if len(report.failures) > REPORT_LIMIT:
        say(f"FAILED, and {len(report.failures) - REPORT_LIMIT} more")
    groups = len({spare["group"] for spare in spares.values()})
    ties, inputs, outputs, used_inputs = counts[0]
    summary = (f"{groups} groups, {len(spares)} cells ({len(used)} used), {ties} tie nets, {inputs} tied inputs, "
               f"{outputs} unused outputs and {used_inputs} inputs of used spares checked in the netlist and the DEF")
    if report.failures:
        say(f"FAILED, {plural(len(report.failures), 'fault')} in {summary}")
        return 1
    say(f"PASS, {summary}")
    return 0


# Selftest: text edits of copies of the netlist and DEF
def verilog_instance(text, name):
    match = re.search(r"^[ \t]*(\S+)[ \t]+" + re.escape(name) + r"\s*\((.*?)\);[ \t]*\n", text, re.M | re.S)
    if not match:
        raise ParseError(f"selftest found no instance {name} in the netlist")
    return match


def def_statement(text, section, name):
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    match = re.compile(r"^[ \t]*-[ \t]+" + re.escape(name) + r"[ \t\n][^;]*;[ \t]*\n", re.M).search(text, start, end)
    if not match:
        raise ParseError(f"selftest found no {section} entry {name} in the DEF")
    return match


def split_connections(body):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(body):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(body[start:position])
            start = position + 1
    parts.append(body[start:])
    return [part.strip() for part in parts if part.strip()]


def edit_pin(netlist, layout, cell, pin, net):
    """Move a pin of a cell onto another net, or off every net when net is None."""
    instance = verilog_instance(netlist, cell)
    connections = split_connections(instance.group(2))
    old = None
    kept = []
    for connection in connections:
        match = re.match(r"^\.\s*(\S+?)\s*\((.*)\)$", connection, re.S)
        if match and match.group(1) == pin:
            old = match.group(2).strip() or None
            continue
        kept.append(connection)
    if net is not None:
        kept.append(f".{pin}({net})")
    netlist = netlist[:instance.start(2)] + ",\n    ".join(kept) + netlist[instance.end(2):]

    if old:
        statement = def_statement(layout, "NETS", old)
        cut = re.sub(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)\s*", "", statement.group(0), 1)
        layout = layout[:statement.start()] + cut + layout[statement.end():]
    if net is not None:
        statement = def_statement(layout, "NETS", net)
        head = re.match(r"[ \t]*-[ \t]+\S+", statement.group(0))
        added = statement.group(0)[:head.end()] + f" ( {cell} {pin} )" + statement.group(0)[head.end():]
        layout = layout[:statement.start()] + added + layout[statement.end():]
    return netlist, layout


def remove_cell(netlist, layout, cell):
    instance = verilog_instance(netlist, cell)
    netlist = netlist[:instance.start()] + netlist[instance.end():]
    statement = def_statement(layout, "COMPONENTS", cell)
    layout = layout[:statement.start()] + layout[statement.end():]
    layout = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", layout, 1, re.M)
    layout = re.sub(r"\(\s*" + re.escape(cell) + r"\s+\S+\s*\)\s*", "", layout)
    return netlist, layout


def change_master(netlist, layout, cell, master):
    instance = verilog_instance(netlist, cell)
    netlist = netlist[:instance.start(1)] + master + netlist[instance.end(1):]
    statement = def_statement(layout, "COMPONENTS", cell)
    changed = re.sub(r"^([ \t]*-[ \t]+\S+[ \t]+)\S+", lambda m: m.group(1) + master, statement.group(0))
    layout = layout[:statement.start()] + changed + layout[statement.end():]
    return netlist, layout


def first_load(netlist_text, layout_text):
    """A plain net between two cells that are no spares, to load an unused spare output with."""
    section = layout_text[layout_text.index("\nNETS "):]
    for match in re.finditer(r"^[ \t]*-[ \t]+([A-Za-z_][\w$]*)[ \t]+\(\s*(\S+)\s+\S+\s*\)\s*\(\s*(\S+)\s+\S+\s*\)",
                             section, re.M):
        net, first, second = match.groups()
        if net.startswith("spare_") or "PIN" in (first, second) or any(
                name.startswith("spare_g") or "\\" in name for name in (first, second)):
            continue
        if re.search(r"^[ \t]*\S+[ \t]+" + re.escape(first) + r"\s*\(", netlist_text, re.M):
            return net
    raise ParseError("selftest found no net to load a spare output with")


def selftest(args):
    out = args.out
    say("selftest: the inputs as they are must pass")
    if run(args) != 0:
        say("selftest FAILED, the real inputs fail the check already")
        return 1
    spares = read_list(args.spares)
    used = read_used(args.used) if args.used else {}
    groups = sorted({spare["group"] for spare in spares.values()})
    free = [group for group in groups if not spares_in(spares, group, None) & set(used)]
    if len(free) < 2:
        say("selftest FAILED, two groups without a used spare are needed")
        return 1
    group, other = free[0], free[1]

    def cell(function, index=0):
        return f"spare_g{group}_{function}_{index}"

    netlist_text = args.netlist.read_text()
    layout_text = args.def_file.read_text()
    load_net = first_load(netlist_text, layout_text)
    cases = [
        ("input_open", lambda v, d: edit_pin(v, d, cell("nand2"), "B", None),
         f"{cell('nand2')} input B has no net in the netlist"),
        ("other_tie", lambda v, d: edit_pin(v, d, cell("nor2", 1), "A", tie_net(other)),
         f"{cell('nor2', 1)} input A is on {tie_net(other)}, the tie of group {other}"),
        ("output_load", lambda v, d: edit_pin(v, d, cell("inv", 1), "Y", load_net),
         f"{cell('inv', 1)} output Y is unused but on net {load_net}"),
        ("cell_missing", lambda v, d: remove_cell(v, d, cell("xor2")),
         f"{cell('xor2')} of group {group} is missing from the netlist"),
        ("wrong_master", lambda v, d: change_master(v, d, cell("mux2"), PREFIX + "mux2_1"),
         f"{cell('mux2')} is {PREFIX}mux2_1 in the netlist, planned {PREFIX}mux2_2"),
    ]
    failures = 0
    for name, edit, message in cases:
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        netlist, layout = edit(netlist_text, layout_text)
        (folder / "final.v").write_text(netlist)
        (folder / "final.def").write_text(layout)
        command = [sys.executable, __file__, "--netlist", str(folder / "final.v"), "--def", str(folder / "final.def"),
                   "--spares", str(args.spares), "--groups", str(args.groups)]
        command += [item for path in args.lef for item in ("--lef", str(path))]
        if args.used:
            command += ["--used", str(args.used)]
        result = subprocess.run(command, capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        caught = result.returncode == 1 and message in result.stdout
        if caught:
            say(f"selftest {name} passed, the check failed with '{message}'")
            for path in (folder / "final.v", folder / "final.def"):
                path.unlink()
        else:
            failures += 1
            say(f"selftest {name} FAILED, exit {result.returncode} without '{message}' (see {folder}/check.log)")
    if failures:
        say(f"selftest FAILED, {failures} of {len(cases)} bad copies not caught")
        return 1
    say(f"selftest passed, all {len(cases)} bad copies caught")
    return 0


def spares_in(spares, group, function):
    return {name for name, spare in spares.items()
            if spare["group"] == group and (function is None or spare["function"] == function)}


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a final netlist and DEF")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spares", type=Path, required=True, help="spares.tsv of the spare stage")
    parser.add_argument("--groups", type=int, help="number of groups planned")
    parser.add_argument("--used", type=Path, help="used_spares.tsv of a metal-only ECO")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF with the cells' pin directions")
    parser.add_argument("--selftest", action="store_true", help="bad copies must each fail with their own message")
    parser.add_argument("--out", type=Path, help="scratch folder of the selftest")
    args = parser.parse_args()
    if not args.lef:
        parser.error("give the cells' LEF with --lef")
    if args.selftest:
        if not args.out:
            parser.error("--selftest needs --out")
        try:
            return selftest(args)
        except (ParseError, OSError, ValueError) as error:
            say(f"selftest FAILED, {error}")
            return 1
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
