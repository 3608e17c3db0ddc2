#!/usr/bin/env python3
# Proof of the reset's timing exceptions

import argparse
import csv
import difflib
import os
import re
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reset_exceptions_bad"
FAULTS = ROOT / "tests" / "faults"
COMMITTED = "constraints/acq_lp_eco2_reset_exceptions.sdc"


# Fault patch names of a committed file: acq_lp_eco3_reset_exceptions.sdc gives lp_eco3_...
def fault_names(committed):
    prefix = Path(committed).name.removeprefix("acq_").removesuffix("_reset_exceptions.sdc")
    return {f"{prefix}_{name}": message for name, message in FAULT_MESSAGES.items()}


def committed_path(exceptions):
    path = Path(exceptions).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else COMMITTED

# Ports held at their functional values
HELD_PORTS = {"test_mode": 0, "scan_en": 0}


@dataclass
class Domain:
    name: str
    title: str
    source: str
    port: str
    startpoint: str
    every_path: bool = False


# Reset domains
# The core logic is cleared from the reset stage, the sample domain from the sample reset synchronizer's output.
# Both are low while their reset is asserted.
# Except every path of the sample reset through its clears to a register that it clears, whether it misses or not.
# Its port reaches those clears, and the model writer drops exceptions on inner pins, so the hand-off models leave
# out the clears whose paths these exceptions cut entirely.
DOMAINS = [
    Domain("core", "the core reset stage", "u_core_reset.staged", "rst_n", "u_core_reset.staged"),
    Domain("sample", "the sample reset synchronizer", "u_sample_reset.u_sync.stage[1]", "smp_rst_n", "smp_rst_n",
           every_path=True),
]


class Refused(Exception):
    """An endpoint or an exception that no proof covers; the text says why."""


class Broken(Exception):
    """An input that cannot be read, so nothing can be decided."""


# Liberty views

@dataclass
class LibCell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    asynchronous: dict = field(default_factory=dict)
    sequential: bool = False
    clock_gate: bool = False
    enable_pins: list = field(default_factory=list)
    clock_pins: list = field(default_factory=list)
    sram: bool = False


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, sram=False):
    """Cells of a Liberty file: their pins' directions and functions, clears and presets, and whether they hold state."""
    cells = {}
    stack = []
    cell = None
    pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        line = re.sub(r"/\*.*?\*/", "", line)
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, LibCell(name, sram=sram))
            elif cell and len(stack) == 3 and kind in ("pin", "bus"):
                pin = {"name": name, "kind": kind}
            elif cell and len(stack) == 3 and kind in ("ff", "latch", "statetable", "memory"):
                cell.sequential = True
                pin = {"name": kind, "kind": kind}
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 3 and pin is not None:
                    pin[key] = value
        for _ in range(line.count("}")):
            if not stack:
                raise Broken(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            if cell and len(stack) == 2 and pin is not None:
                store_pin(cell, pin)
                pin = None
            if kind == "cell" and len(stack) == 1:
                cell = None
    if not cells:
        raise Broken(f"{path}: no cell read")
    return cells


def store_pin(cell, pin):
    kind = pin["kind"]
    if kind in ("ff", "latch"):
        for key in ("clear", "preset"):
            if key in pin:
                names = re.findall(r"[A-Za-z_]\w*", pin[key])
                if len(names) != 1:
                    raise Broken(f"{cell.name}: {key} '{pin[key]}' names no single pin")
                active = next(level for level in (0, 1) if evaluate(pin[key], {names[0]: level}))
                cell.asynchronous[names[0]] = active
        return
    if kind not in ("pin", "bus"):
        return
    name = pin["name"]
    if pin.get("direction") == "input":
        cell.inputs.append(name)
        if pin.get("clock_gate_enable_pin") == "true":
            cell.enable_pins.append(name)
        if pin.get("clock_gate_clock_pin") == "true":
            cell.clock_pins.append(name)
    elif pin.get("direction") == "output":
        cell.outputs[name] = pin.get("function")


# Boolean functions of Liberty

def evaluate(expression, values):
    """Value of a Liberty function for the given input values (0 or 1)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^*+()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = value | exclusive()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = value ^ both()
        return value

    def both():
        value = negated()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = value & negated()
        return value

    def negated():
        if peek() == "!":
            take()
            return 1 - negated()
        value = atom()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def atom():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise Broken(f"unbalanced function '{expression}'")
            return value
        if token in ("0", "1"):
            return int(token)
        if token not in values:
            raise Broken(f"function '{expression}' names {token}, which has no value")
        return values[token]

    result = either()
    if position != len(tokens):
        raise Broken(f"unread function '{expression}'")
    return result


# Netlist

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.path = path
        self.cells = cells
        self.instances = {}
        self.ports = {}
        for direction, high, low, name in DECLARATION.findall(text):
            name = plain(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        body = text[text.index(");") + 2:] if ");" in text else text
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            if master not in cells:
                raise Broken(f"{path}: {plain(name)} is a {master}, which no Liberty view describes")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = (master, pins)
        if not self.instances:
            raise Broken(f"{path}: no instance read")
        self.aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
        self.registers = {}
        self.routes = {}
        for name, (master, _) in self.instances.items():
            if cells[master].sequential:
                self.registers.setdefault(name.split("$", 1)[0], []).append(name)

        # Drivers and loads of each net
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    @staticmethod
    def is_output(cell, pin):
        return pin in cell.outputs or pin.split("[", 1)[0] in cell.outputs

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def net(self, instance, pin):
        master, pins = self.instances[instance]
        if pin not in pins:
            raise Refused(f"{instance} ({master}) has no pin {pin} connected")
        return self.resolve(pins[pin])

    def find_register(self, base):
        """The one register whose name, less the synthesis suffix, is base."""
        found = self.registers.get(base, [])
        if len(found) != 1:
            raise Broken(f"{self.path}: {len(found)} registers named {base}")
        return found[0]


def single_input(cell):
    """'buffer' or 'inverter' for a cell of one input whose output is it or its complement, else None."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.sequential:
        return None
    function = next(iter(cell.outputs.values()))
    if not function:
        return None
    name = cell.inputs[0]
    values = (evaluate(function, {name: 0}), evaluate(function, {name: 1}))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(values)


def constant_driver(netlist, net):
    """The value that a tie cell or a literal gives the net, else None."""
    literal = re.fullmatch(r"1'[bh]([01])", net)
    if literal:
        return int(literal.group(1))
    if net not in netlist.drivers:
        return None
    instance, pin = netlist.drivers[net]
    cell = netlist.cell_of(instance)
    if cell.inputs or cell.sequential:
        return None
    function = cell.outputs.get(pin)
    return int(function) if function in ("0", "1") else None


# Routes from a reset's source

@dataclass
class Route:
    cells: list
    buffers: int
    inverters: int
    selection: str = ""
    selection_text: str = ""

    def describe(self, domain, pin):
        counts = f"{self.buffers} {'buffer' if self.buffers == 1 else 'buffers'} and " \
                 f"{self.inverters} {'inverter' if self.inverters == 1 else 'inverters'}"
        through = f"the scan-mode selection {self.selection} ({self.selection_text}), " if self.selection else ""
        return f"reset by {domain.title} through {through}{counts}, route {' '.join(self.cells)} {pin}"


def trace(netlist, net, stops):
    """Walks back from a net through buffers and inverters; returns the net it stops at, the cells and inversions."""
    cells = []
    inversions = 0
    while net not in stops and net in netlist.drivers:
        instance, _ = netlist.drivers[net]
        cell = netlist.cell_of(instance)
        kind = single_input(cell)
        if kind is None:
            break
        cells.append(instance)
        inversions += kind == "inverter"
        net = netlist.net(instance, cell.inputs[0])
    return net, cells, inversions


def source_net(netlist, domain):
    return netlist.net(netlist.find_register(domain.source), "Q")


def selection(netlist, instance, domain, source, cleared):
    """Checks a multi-input cell on a clear's route; returns the input towards the source and the cell's sense."""
    cell = netlist.cell_of(instance)
    if cell.sequential or cell.clock_gate or len(cell.outputs) != 1 or not next(iter(cell.outputs.values())):
        raise Refused(f"the clear of {cleared} passes {instance} ({netlist.instances[instance][0]}), which is "
                      "neither a buffer, an inverter nor a selection")
    function = next(iter(cell.outputs.values()))
    roots = {}
    for pin in cell.inputs:
        root, _, inversions = trace(netlist, netlist.net(instance, pin), {source})
        roots[pin] = (root, inversions % 2)
    towards = next((pin for pin, (root, _) in roots.items() if root == source), None)
    if towards is None:
        origins = ", ".join(sorted({root for root, _ in roots.values()}))
        raise Refused(f"the clear of {cleared} comes from {instance}, which selects {origins}, not {domain.title}")

    # Sort the inputs into the source, the held ports and the reset port
    fixed = {}
    free = {}
    for pin, (root, parity) in roots.items():
        if root == source:
            free[pin] = ("source", parity)
        elif root == domain.port and root not in netlist.drivers:
            free[pin] = ("port", parity)
        elif root in HELD_PORTS and root not in netlist.drivers:
            fixed[pin] = HELD_PORTS[root] ^ parity
        else:
            raise Refused(f"selection {instance} takes {pin} from {root}, which is neither the reset's source, "
                          f"test_mode, scan_en nor {domain.port}")

    # Evaluate the cell with test_mode and scan_en held
    outputs = {}
    for level in (0, 1):
        seen = set()
        for port in (0, 1):
            values = dict(fixed)
            for pin, (root, parity) in free.items():
                values[pin] = (level if root == "source" else port) ^ parity
            seen.add(evaluate(function, values))
        if len(seen) != 1:
            raise Refused(f"selection {instance} lets {domain.port} through with test_mode and scan_en at 0")
        outputs[level] = seen.pop()
    if outputs[0] == outputs[1]:
        raise Refused(f"selection {instance} holds one value with test_mode and scan_en at 0")
    inverted = outputs[0] == 1
    return towards, inverted


def route_to_source(netlist, instance, pin, domain, source=None):
    """Proves that a clear or preset pin sees the domain's reset through buffers, inverters and one selection."""
    key = (instance, pin, domain.name)
    if key not in netlist.routes:
        try:
            netlist.routes[key] = find_route(netlist, instance, pin, domain, source)
        except Refused as reason:
            netlist.routes[key] = reason
    if isinstance(netlist.routes[key], Refused):
        raise netlist.routes[key]
    return netlist.routes[key]


def find_route(netlist, instance, pin, domain, source):
    cell = netlist.cell_of(instance)
    if pin not in cell.asynchronous:
        raise Refused(f"{instance}/{pin} is no clear or preset pin")
    source = source or source_net(netlist, domain)
    net = netlist.net(instance, pin)
    cells = []
    buffers = inverters = flips = 0
    chosen = ""
    chosen_text = ""
    while True:
        root, passed, inversions = trace(netlist, net, {source})
        cells.extend(passed)
        inverters += inversions
        flips += inversions
        buffers += len(passed) - inversions
        if root == source:
            break
        if root not in netlist.drivers:
            raise Refused(f"the clear of {instance} comes from {root}, not from {domain.title}")
        driver, _ = netlist.drivers[root]
        master = netlist.instances[driver][0]
        if constant_driver(netlist, root) is not None:
            raise Refused(f"the clear of {instance} comes from {driver} ({master}), a tie, not from {domain.title}")
        if chosen:
            raise Refused(f"the clear of {instance} passes a second selection {driver} after {chosen}")
        if netlist.cell_of(driver).sequential:
            raise Refused(f"the clear of {instance} comes from {driver} ({master}), not from {domain.title}")
        towards, inverted = selection(netlist, driver, domain, source, instance)
        chosen = driver
        chosen_text = f"{'inverts' if inverted else 'passes'} the source with test_mode and scan_en at 0"
        flips += inverted
        cells.append(driver)
        net = netlist.net(driver, towards)

    # The source is low in reset, so the pin sees its active level after an even count of inversions when active low
    if flips % 2 != cell.asynchronous[pin]:
        raise Refused(f"the clear of {instance} sees {domain.title} inverted: {flips} "
                      f"{'inversion' if flips == 1 else 'inversions'} to an "
                      f"active-{'high' if cell.asynchronous[pin] else 'low'} {pin}")
    cells.reverse()
    return Route([netlist.find_register(domain.source) + "/Q"] + cells, buffers, inverters, chosen, chosen_text)


def source_clears(netlist, domain):
    """The source's own clear pins, which must come from the domain's port through buffers and inverters."""
    instance = netlist.find_register(domain.source)
    cell = netlist.cell_of(instance)
    pins = []
    for pin, active in cell.asynchronous.items():
        net = netlist.net(instance, pin)
        if constant_driver(netlist, net) is not None:
            continue
        root, _, inversions = trace(netlist, net, set())
        if root != domain.port or root in netlist.drivers or inversions % 2 != active:
            raise Refused(f"the clear of {instance} comes from {root}, not from {domain.port}")
        pins.append(f"{instance}/{pin}")
    return pins


def live_clears(netlist, instance):
    """Clear and preset pins of a register that no tie holds inactive."""
    cell = netlist.cell_of(instance)
    return [pin for pin in cell.asynchronous if constant_driver(netlist, netlist.net(instance, pin)) is None]


# Endpoints

@dataclass
class Endpoint:
    check: str
    name: str
    domain: Domain
    slack: float
    corners: set
    clears: set
    kind: str = ""
    proof: str = ""


def domain_of(startpoint):
    for domain in DOMAINS:
        if startpoint == domain.startpoint or startpoint.startswith(domain.startpoint + "$") \
                or startpoint.split("/", 1)[0] == domain.startpoint:
            return domain
    raise Broken(f"startpoint {startpoint} is neither the reset stage nor the sample reset port")


def read_endpoints(paths):
    """Endpoints of the timing runs, merged over corners: the worst slack and every clear pin on a missing path."""
    merged = {}
    for path in paths:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            rows = list(reader)
        if reader.fieldnames != ["corner", "check", "slack_ns", "endpoint", "startpoint", "clears"]:
            raise Broken(f"{path}: not a list of reset endpoints")
        for number, row in enumerate(rows, 2):
            if None in row or any(value is None for value in row.values()) or not row["clears"]:
                raise Broken(f"{path} line {number}: unreadable row")
            key = (row["check"], row["endpoint"])
            domain = domain_of(row["startpoint"])
            if key not in merged:
                merged[key] = Endpoint(row["check"], row["endpoint"], domain, float(row["slack_ns"]), set(), set())
            endpoint = merged[key]
            if endpoint.domain is not domain:
                raise Broken(f"{row['endpoint']} is reached from both resets")
            endpoint.slack = min(endpoint.slack, float(row["slack_ns"]))
            endpoint.corners.add(row["corner"])
            endpoint.clears.update(row["clears"].split())
    return merged


def sram_gate(netlist, instance):
    """Whether a clock gate's output reaches an SRAM clock pin through buffers."""
    cell = netlist.cell_of(instance)
    nets = [netlist.net(instance, pin) for pin in cell.outputs]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in netlist.loads.get(net, []):
            load_cell = netlist.cell_of(load)
            if load_cell.sram:
                return True
            if single_input(load_cell):
                nets.extend(netlist.net(load, pin) for pin in load_cell.outputs)
    return False


def forbidden_end(netlist, name):
    """Why no exception may end at a pin, or None: ports, SRAM pins and clock gate enables are refused."""
    if "/" not in name:
        return f"ends at port {name}"
    instance, pin = name.rsplit("/", 1)
    if instance not in netlist.instances:
        return f"ends at {name}, which the netlist does not hold"
    cell = netlist.cell_of(instance)
    if cell.sram:
        return f"ends at SRAM pin {name}"
    if cell.clock_gate:
        owner = "an SRAM clock gate" if sram_gate(netlist, instance) else "one of the logic's clock gates"
        return f"ends at clock gate enable {name}, {owner}"
    if not cell.sequential or not cell.outputs:
        return f"ends at {name} ({netlist.instances[instance][0]}), which is no register"
    if pin in cell.asynchronous or pin not in cell.inputs:
        return f"ends at {name}, which is no data pin"
    return None


def classify(netlist, endpoint):
    """Sets the kind of an endpoint: cleared, unknown (for the four-state run) or refused, with its proof or reason."""
    fix = "a miss to fix in the design" if endpoint.slack < 0 else "within the margin of a miss, so it stays timed"
    why = forbidden_end(netlist, endpoint.name)
    if why:
        endpoint.kind, endpoint.proof = "refused", f"{why}: {fix}"
        return
    instance, _ = endpoint.name.rsplit("/", 1)
    try:
        launch_pins(netlist, endpoint.domain, endpoint.clears)
        pins = live_clears(netlist, instance)
        if len(pins) > 1:
            raise Refused(f"{instance} has {len(pins)} clear and preset pins in use")
        if not pins:
            endpoint.kind = "unknown"
            endpoint.proof = four_state_text(instance)
            return
        route = route_to_source(netlist, instance, pins[0], endpoint.domain)
        endpoint.kind, endpoint.proof = "cleared", route.describe(endpoint.domain, f"{instance}/{pins[0]}")
    except Refused as reason:
        endpoint.kind, endpoint.proof = "refused", f"{reason}: {fix}"


def launch_pins(netlist, domain, clears):
    """Splits the clear pins of missing paths into the source's own and those that launch into the logic."""
    own = set(source_clears(netlist, domain))
    source = source_net(netlist, domain)
    launch = []
    for name in sorted(clears):
        if name in own:
            continue
        instance, pin = name.rsplit("/", 1)
        if instance not in netlist.instances:
            raise Refused(f"clear pin {name} is not in the netlist")
        route_to_source(netlist, instance, pin, domain, source)
        launch.append(name)
    if not launch:
        raise Refused("no clear pin launches the path")
    return launch


def four_state_text(instance):
    return f"holds no clear, and the four-state run makes {instance} unknown at the capture edge of each core reset"


# Every path through a reset's clears

def domain_clears(netlist, domain, source):
    """Clear and preset pins of the logic's registers that see the domain's reset, by their full names."""
    found = []
    for instance in sorted(netlist.instances):
        if not netlist.cell_of(instance).sequential:
            continue
        for pin in live_clears(netlist, instance):
            try:
                route_to_source(netlist, instance, pin, domain, source)
            except Refused:
                continue
            found.append(f"{instance}/{pin}")
    return found


def fanout_ends(netlist, instance):
    """Pins of registers, clock gates and SRAMs that a register's outputs reach through logic."""
    cell = netlist.cell_of(instance)
    nets = [netlist.net(instance, pin) for pin in netlist.instances[instance][1] if netlist.is_output(cell, pin)]
    seen = set()
    found = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            load_cell = netlist.cell_of(load)
            if load_cell.sequential or load_cell.sram:
                found.add(f"{load}/{pin}")
                continue
            nets.extend(netlist.net(load, name) for name in netlist.instances[load][1]
                        if netlist.is_output(load_cell, name))
    return found


def clear_proof(netlist, end, domain, source):
    """The proof that the domain's reset clears an endpoint's register, as for a timed endpoint."""
    why = forbidden_end(netlist, end)
    if why:
        raise Refused(f"the path {why}")
    instance = end.rsplit("/", 1)[0]
    pins = live_clears(netlist, instance)
    if len(pins) != 1:
        raise Refused(f"{instance} has {len(pins)} clear and preset pins in use")
    route = route_to_source(netlist, instance, pins[0], domain, source)
    return route.describe(domain, f"{instance}/{pins[0]}")


def reached_ends(netlist, domain):
    """Pins that the domain's clears reach through logic: the cleared ones with their proofs and clears, the rest."""
    source = source_net(netlist, domain)
    clears = domain_clears(netlist, domain, source)
    cleared = {}
    timed = set()
    for name in clears:
        for end in fanout_ends(netlist, name.rsplit("/", 1)[0]):
            if end not in cleared and end not in timed:
                try:
                    cleared[end] = (clear_proof(netlist, end, domain, source), set())
                except Refused:
                    timed.add(end)
                    continue
            if end in cleared:
                cleared[end][1].add(name)
    return clears, cleared, timed


def add_reached(netlist, endpoints):
    """Adds every register that a domain's clears reach and that it clears, for each domain whose every path is
    excepted, to the timed endpoints; a timed one of the same domain takes the clears that reach it."""
    for domain in DOMAINS:
        if not domain.every_path:
            continue
        clears, cleared, timed = reached_ends(netlist, domain)
        added = 0
        for end, (proof, reaching) in sorted(cleared.items()):
            key = ("setup", end)
            endpoint = endpoints.get(key)
            if endpoint is not None and endpoint.domain is domain:
                endpoint.clears.update(reaching)
                continue
            if endpoint is not None:
                key = ("setup", end, domain.name)
            endpoints[key] = Endpoint("setup", end, domain, None, set(), set(reaching), "cleared", proof)
            added += 1
        print(f"reset_exceptions: {len(clears)} clears of {domain.title} reach {len(cleared)} data pins of "
              f"registers that it clears, {added} of them not among the timed endpoints; {len(timed)} other pins "
              f"that they reach stay timed")


def missing_paths(netlist, domain, passed):
    """Paths through the domain's clears to a register that it clears that its setup exceptions leave timed."""
    clears, ends = passed
    _, cleared, _ = reached_ends(netlist, domain)
    missing_ends = sorted(end for end in cleared if end not in ends)
    missing_clears = sorted({name for end, (_, reaching) in cleared.items() if end in ends
                             for name in reaching - clears})
    failures = []
    for names, text in ((missing_ends, "do not end at {count} {pins} that its clears reach on registers that it "
                                       "clears"),
                        (missing_clears, "do not pass {count} of its clears whose paths reach their ends")):
        if names:
            shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
            counted = text.format(count=len(names), pins="pin" if len(names) == 1 else "pins")
            failures.append(f"the exceptions of {domain.title} {counted}: {shown}")
    return failures


# Four-state runs

def read_runs(folders):
    """Registers that passing four-state runs made unknown; every folder must hold a passed verdict."""
    covered = None
    for folder in folders:
        folder = Path(folder)
        verdict = folder / "verdict.txt"
        injected = folder / "injected.txt"
        if not verdict.is_file() or verdict.read_text().split()[:1] != ["passed"]:
            raise Broken(f"the four-state run in {folder} has not passed")
        if not injected.is_file():
            raise Broken(f"the four-state run in {folder} lists no injected registers")
        names = {line.strip() for line in injected.read_text().splitlines() if line.strip()}
        covered = names if covered is None else covered & names
    return covered or set()


# Exceptions

def sdc_objects(names, kind="pins"):
    return f"[get_{kind} {{{' '.join(names)}}}]"


def start_text(netlist, domain):
    """The start of a domain's exceptions: the stage's clock pin, or the sample reset port through its synchronizer."""
    if domain.startpoint == domain.port:
        return f"-from {sdc_objects([domain.port], 'ports')} -through " \
               f"{sdc_objects([netlist.find_register(domain.source) + '/Q'])}"
    return f"-from {sdc_objects([netlist.find_register(domain.source) + '/CLK'])}"


def pin_block(option, names, last):
    """An option whose pin list takes one line a pin, so that a change of one pin is one line of a diff."""
    return [f"  {option} [get_pins {{", *[f"    {name}" for name in names], "  }]" + ("" if last else " \\")]


def exception_lines(netlist, group):
    """One exception for endpoints of one reset, check and proof, with the proof of each endpoint right above it."""
    first = group[0]
    launch = set()
    for endpoint in group:
        launch.update(launch_pins(netlist, endpoint.domain, endpoint.clears))
    lines = [f"# Proof: {endpoint.name}: {endpoint.proof}" for endpoint in group]
    lines.append(f"set_false_path -{first.check} {start_text(netlist, first.domain)} \\")
    lines += pin_block("-through", sorted(launch), False)
    lines += pin_block("-to", [endpoint.name for endpoint in group], True)
    return lines + [""]


def project_path(path):
    """A path inside the repository as the repository names it, any other as it is."""
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, ROOT) if absolute.startswith(str(ROOT) + os.sep) else absolute


def header(command, netlist, corners):
    return [f"# Generated by {command}; do not edit",
            f"# From the reset endpoints of {project_path(netlist)} at {', '.join(corners)}",
            "",
            "# Reset assertion through the logic's clears",
            "# A reset launches these paths through the clear of a register, and each ends at a register that the same",
            "# reset clears in the same assertion, or at one that the four-state run shows is written again before any",
            "# read. Every other path from the reset's source stays timed.",
            *[line for domain in DOMAINS if domain.every_path for line in (
                f"# The exceptions of {domain.title} cover every path through its clears to a register",
                "# that it clears, missing or not, so that the hand-off models can leave out the clears",
                "# whose paths they cut entirely.")],
            "# The endpoints of one reset and one kind of proof share an exception. The timer carries a state for each",
            "# exception through the clear tree, and one exception for each endpoint made its update a hundred times",
            "# slower.",
            ""]


def write_exceptions(netlist, endpoints, covered, out, command):
    corners = sorted({corner for endpoint in endpoints.values() for corner in endpoint.corners})
    lines = header(command, netlist.path, corners)
    counts = {"cleared": 0, "unknown": 0, "refused": 0, "unproved": 0, "exceptions": 0}
    misses = []
    groups = {}
    for endpoint in sorted(endpoints.values(), key=lambda item: (item.domain.name, item.check, item.name)):
        if endpoint.kind == "unknown" and endpoint.name.rsplit("/", 1)[0] not in covered:
            counts["unproved"] += 1
            misses.append(f"{endpoint.check} at {endpoint.name} ({endpoint.slack:.3f} ns): no four-state run made it "
                          "unknown")
            continue
        if endpoint.kind == "refused":
            counts["refused"] += 1
            misses.append(f"{endpoint.check} at {endpoint.name} ({endpoint.slack:.3f} ns): {endpoint.proof}")
            continue
        counts[endpoint.kind] += 1
        groups.setdefault((endpoint.domain.name, endpoint.check, endpoint.kind), []).append(endpoint)
    for key in sorted(groups):
        lines.extend(exception_lines(netlist, groups[key]))
    counts["exceptions"] = len(groups)
    Path(out).write_text("\n".join(lines))
    return counts, misses


# Check of a written file

FALSE_PATH = re.compile(r"^set_false_path -(setup|hold) -from \[get_(pins|ports) \{([^{}]+)\}\]"
                        r"((?: -through \[get_pins \{[^{}]+\}\])*) -to \[get_(pins|ports) \{([^{}]+)\}\]$")
THROUGH = re.compile(r" -through \[get_pins \{([^{}]+)\}\]")
PROOF = re.compile(r"^# Proof: (\S+): (.*)$")


def commands(lines):
    """Each command of an SDC file as one line of single spaces, with the number of its first line."""
    found = []
    number = 0
    while number < len(lines):
        text = lines[number].strip()
        first = number + 1
        number += 1
        if not text or text.startswith("#"):
            continue
        parts = [text]
        while parts[-1].endswith("\\") or "".join(parts).count("{") > "".join(parts).count("}"):
            if number >= len(lines):
                break
            parts[-1] = parts[-1].rstrip("\\")
            parts.append(lines[number].strip())
            number += 1
        joined = " ".join(parts)
        joined = re.sub(r"\{\s+", "{", re.sub(r"\s+\}", "}", re.sub(r"\s+", " ", joined)))
        found.append((first, joined))
    return found


def proofs_above(lines, first):
    """The proof lines right above a command's first line, by the endpoint each names."""
    proofs = {}
    number = first - 2
    while number >= 0 and lines[number].startswith("# Proof: "):
        match = PROOF.match(lines[number])
        if match:
            proofs.setdefault(match.group(1), []).append(match.group(2))
        number -= 1
    return proofs


def check_file(netlist, path, covered):
    """Every failure of an exceptions file against the netlist and the four-state runs; an empty list passes."""
    failures = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        failures.append(f"{path}: the first line does not say how the file is generated")
    count = 0
    ends = 0
    passed = {domain.name: (set(), set()) for domain in DOMAINS}
    for first, text in commands(lines):
        where = f"{path}:{first}"
        match = FALSE_PATH.match(text)
        if not match:
            failures.append(f"{where}: unparsed command '{text[:80]}'")
            continue
        count += 1
        check, from_kind, start, throughs, to_kind, end = match.groups()
        ends += len(end.split())
        try:
            found = check_exception(netlist, check, from_kind, start, THROUGH.findall(throughs), to_kind,
                                    end.split(), proofs_above(lines, first), covered, passed)
        except Refused as reason:
            found = [str(reason)]
        failures.extend(f"{where}: {text}" for text in found)
    if count == 0:
        failures.append(f"{path}: no exception read")

    # Every path through the clears of a reset that must have them all
    for domain in DOMAINS:
        if domain.every_path:
            try:
                found = missing_paths(netlist, domain, passed[domain.name])
            except Refused as reason:
                found = [str(reason)]
            failures.extend(f"{path}: {text}" for text in found)
    return count, ends, failures


def check_exception(netlist, check, from_kind, start, throughs, to_kind, ends, proofs, covered, passed):
    """Failures of one exception: its start and clear pins stop the check, each end is judged on its own. The clear
    pins and ends of a setup exception whose start and clears hold are added to its domain's in passed."""
    domain = next((item for item in DOMAINS
                   if (from_kind == "ports" and start == item.port == item.startpoint)
                   or (from_kind == "pins" and item.startpoint != item.port
                       and start == netlist.find_register(item.source) + "/CLK")), None)
    if domain is None:
        raise Refused(f"the exception starts at {start}, which is neither the reset stage nor the sample reset port")

    # The clear pins that launch it
    groups = [group.split() for group in throughs]
    if domain.startpoint == domain.port:
        expected = [netlist.find_register(domain.source) + "/Q"]
        if not groups or groups[0] != expected:
            raise Refused(f"the exception does not pass {expected[0]}, the sample reset synchronizer's output")
        groups = groups[1:]
    if len(groups) != 1:
        raise Refused("the exception passes no clear pin" if not groups else "the exception passes clear pins in steps")
    source = source_net(netlist, domain)
    for name in groups[0]:
        instance, pin = name.rsplit("/", 1) if "/" in name else (name, "")
        if instance not in netlist.instances or pin not in netlist.cell_of(instance).asynchronous:
            raise Refused(f"the exception passes {name}, which is no clear pin")
        try:
            route_to_source(netlist, instance, pin, domain, source)
        except Refused as reason:
            raise Refused(f"the exception passes clear pin {name}, but {reason}")
    if check == "setup":
        passed[domain.name][0].update(groups[0])
        passed[domain.name][1].update(ends)

    # Each end and its proof
    failures = []
    for end in ends:
        if to_kind == "ports":
            failures.append(f"the exception ends at port {end}, which must be fixed in the design")
            continue
        why = forbidden_end(netlist, end)
        if why:
            failures.append(f"the exception {why}, which must be fixed in the design")
            continue
        texts = proofs.get(end, [])
        if len(texts) != 1:
            failures.append(f"the exception to {end} has no proof comment right above it" if not texts
                            else f"the exception to {end} has {len(texts)} proof comments")
            continue
        try:
            proof = endpoint_proof(netlist, end, domain, source, covered)
        except Refused as reason:
            failures.append(str(reason))
            continue
        if texts[0] != proof:
            failures.append(f"the proof comment of the exception to {end} does not hold; the netlist gives '{proof}'")
    for name in sorted(set(proofs) - set(ends)):
        failures.append(f"a proof comment names {name}, at which the exception does not end")
    return failures


def endpoint_proof(netlist, end, domain, source, covered):
    """The proof that the netlist and the four-state runs give an endpoint."""
    instance = end.rsplit("/", 1)[0]
    pins = live_clears(netlist, instance)
    if len(pins) > 1:
        raise Refused(f"{instance} has {len(pins)} clear and preset pins in use")
    if pins:
        route = route_to_source(netlist, instance, pins[0], domain, source)
        return route.describe(domain, f"{instance}/{pins[0]}")
    if instance not in covered:
        raise Refused(f"{instance} holds no clear and the four-state run did not make it unknown")
    return four_state_text(instance)


# Fault patches of the committed file

def fault_patches(path, netlist):
    """Two small deliberate faults of an exceptions file, as unified diffs with their first line."""
    lines = Path(path).read_text().splitlines(keepends=True)
    first = next((number for number, line in enumerate(lines) if line.startswith("# Proof: ")), None)
    if first is None:
        raise Broken(f"{path}: no exception with its proof to plant faults in")
    command = next((number for number in range(first, len(lines)) if lines[number].startswith("set_false_path")), None)
    through = next((number for number in range(first, len(lines)) if lines[number].strip().startswith("-through")
                    and lines[number].rstrip().endswith("{")), None)
    if command is None or through is None:
        raise Broken(f"{path}: the first proof is not followed by an exception with clear pins")
    srams = sorted(name for name, (master, _) in netlist.instances.items() if netlist.cells[master].sram)
    if not srams:
        raise Broken(f"{netlist.path}: no SRAM to end an exception at")
    sram_pin = f"{srams[0]}/addr0[0]"
    proof = PROOF.match(lines[first].rstrip("\n"))
    start = lines[command].rstrip("\n").rstrip("\\").rstrip()
    clear = lines[through + 1].strip()

    # Drop the first endpoint's proof
    unproved = lines[:first] + lines[first + 1:]

    # Add an exception that ends at an SRAM address pin, with the first endpoint's proof
    sram = lines[:first] + [f"# Proof: {sram_pin}: {proof.group(2)}\n",
                            f"{start} -through [get_pins {{{clear}}}] -to [get_pins {{{sram_pin}}}]\n", "\n"] \
        + lines[first:]
    committed = committed_path(path)
    name = f"a/{committed}", f"b/{committed}"
    unproved_name, sram_name = fault_names(committed)
    return {
        unproved_name:
            [f"deliberate test bug: the reset false path to {proof.group(1)} has lost its proof comment\n", "\n",
             *difflib.unified_diff(lines, unproved, *name)],
        sram_name:
            [f"deliberate test bug: a reset false path that ends at the SRAM pin {sram_pin}\n", "\n",
             *difflib.unified_diff(lines, sram, *name)],
    }


FAULT_MESSAGES = {
    "unproved_false_path.patch": "has no proof comment right above it",
    "sram_exception.patch": "ends at SRAM pin",
}


# Selftest

def selftest(cells):
    """Runs the check on each bad case, which must fail with its own message, and on the good case, which must pass."""
    table = CASES / "cases.tsv"
    if not table.is_file():
        raise Broken(f"missing {table}")
    failures = 0
    rows = [line.split("\t") for line in table.read_text().splitlines() if line.strip() and not line.startswith("#")]
    for fields in rows:
        if len(fields) != 5:
            raise Broken(f"{table}: expected case, netlist, exceptions, injected and message, tab-separated")
        name, netlist_file, exceptions, injected, message = fields
        print(f"reset_exceptions: selftest case {name}")
        netlist = Netlist(os.path.relpath(CASES / netlist_file), cells)
        covered = {line.strip() for line in (CASES / injected).read_text().splitlines() if line.strip()}
        _, _, found = check_file(netlist, os.path.relpath(CASES / exceptions), covered)
        for text in found:
            print(f"  {text}")
        if message == "pass":
            good = not found
        else:
            good = bool(found) and all(message in text for text in found)
        print(f"reset_exceptions: selftest case {name} {'as expected' if good else 'FAILED'}"
              f" ({'pass expected' if message == 'pass' else 'expected ' + repr(message)})")
        failures += not good
    return failures, len(rows)


def patch_selftest(netlist, covered, exceptions):
    """Applies each fault patch to a copy of the committed file; the check must fail with the fault's message."""
    failures = 0
    committed = committed_path(exceptions)
    for name, message in fault_names(committed).items():
        patch = FAULTS / name
        print(f"reset_exceptions: selftest fault {patch.relative_to(ROOT)}")
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / committed
            copy.parent.mkdir(parents=True)
            copy.write_text(Path(exceptions).read_text())
            body = "".join(patch.read_text().splitlines(keepends=True)[2:])
            result = subprocess.run(["patch", "-s", "-p1", "-d", folder], input=body, text=True, capture_output=True)
            if result.returncode != 0:
                print(f"reset_exceptions: selftest fault {name} FAILED, the patch does not apply: {result.stdout}"
                      f"{result.stderr}")
                failures += 1
                continue
            _, _, found = check_file(netlist, copy, covered)
        for text in found:
            print(f"  {text}")
        good = len(found) == 1 and message in found[0]
        print(f"reset_exceptions: selftest fault {name} {'as expected' if good else 'FAILED'} (expected {message!r})")
        failures += not good
    return failures, len(FAULT_MESSAGES)


# Command line

def load(args):
    cells = read_liberty(args.liberty)
    for path in args.sram_liberty:
        cells.update(read_liberty(path, sram=True))
    return cells


def summary(endpoints):
    print(f"{'class':<10}{'check':<7}{'domain':<8}{'endpoints':>10}")
    groups = {}
    for endpoint in endpoints.values():
        key = (endpoint.kind, endpoint.check, endpoint.domain.name)
        groups[key] = groups.get(key, 0) + 1
    for key in sorted(groups):
        print(f"{key[0]:<10}{key[1]:<7}{key[2]:<8}{groups[key]:>10}")


def write_table(endpoints, path):
    with open(path, "w") as handle:
        handle.write("check\tendpoint\tdomain\tslack_ns\tcorners\tclears\tkind\tproof\n")
        for endpoint in sorted(endpoints.values(), key=lambda item: (item.kind, item.check, item.name)):
            slack = "untimed" if endpoint.slack is None else f"{endpoint.slack:.4f}"
            handle.write(f"{endpoint.check}\t{endpoint.name}\t{endpoint.domain.name}\t{slack}\t"
                         f"{','.join(sorted(endpoint.corners))}\t{len(endpoint.clears)}\t{endpoint.kind}\t"
                         f"{endpoint.proof}\n")


def main():
    parser = argparse.ArgumentParser(description="Proves the reset's assertion exceptions over the final netlist.")
    parser.add_argument("mode", choices=["list", "write", "check", "selftest", "faults"])
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--liberty", required=True, help="Liberty view of the cells")
    parser.add_argument("--sram-liberty", action="append", default=[], help="Liberty view of an SRAM (repeatable)")
    parser.add_argument("--endpoints", action="append", default=[], help="reset endpoints of a corner (repeatable)")
    parser.add_argument("--runs", action="append", default=[], help="folder of a four-state run (repeatable)")
    parser.add_argument("--exceptions", help="exceptions file to write or check")
    parser.add_argument("--out", help="work folder for list, or the folder of the fault patches")
    parser.add_argument("--command", default="make reset-exceptions-update", help="command named in the file")
    args = parser.parse_args()

    try:
        cells = load(args)
        if args.mode == "selftest":
            failures, total = selftest(cells)
            if args.netlist and args.exceptions:
                netlist = Netlist(args.netlist, cells)
                more, count = patch_selftest(netlist, read_runs(args.runs), args.exceptions)
                failures, total = failures + more, total + count
            if failures:
                print(f"reset_exceptions: selftest FAILED, {failures} of {total} cases not as expected")
                return 1
            print(f"reset_exceptions: selftest passed, {total} cases as expected")
            return 0

        netlist = Netlist(args.netlist, cells)
        print(f"reset_exceptions: {len(netlist.instances)} instances in {args.netlist}")
        if args.mode == "check":
            covered = read_runs(args.runs)
            count, ends, failures = check_file(netlist, args.exceptions, covered)
            for text in failures:
                print(f"reset_exceptions: FAILED, {text}")
            if failures:
                print(f"reset_exceptions: FAILED, {len(failures)} faults in the {count} exceptions of {args.exceptions}")
                return 1
            print(f"reset_exceptions: passed, {count} exceptions to {ends} endpoints in {args.exceptions} hold "
                  f"({len(covered)} registers made unknown by the four-state runs)")
            return 0

        if args.mode == "faults":
            out = Path(args.out)
            for name, lines in fault_patches(args.exceptions, netlist).items():
                (out / name).write_text("".join(lines))
                print(f"reset_exceptions: wrote {out / name}")
            return 0

        # Classify every endpoint, and add the untimed ones of a reset whose every path is excepted
        endpoints = read_endpoints(args.endpoints)
        for endpoint in endpoints.values():
            classify(netlist, endpoint)
        add_reached(netlist, endpoints)
        summary(endpoints)

        if args.mode == "list":
            out = Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            write_table(endpoints, out / "endpoints.tsv")
            registers = sorted({(item.domain.name, item.name.rsplit("/", 1)[0]) for item in endpoints.values()
                                if item.kind == "unknown"})
            (out / "registers.txt").write_text("".join(f"{domain} {name}\n" for domain, name in registers))
            for endpoint in endpoints.values():
                if endpoint.kind == "refused":
                    print(f"reset_exceptions: no exception for {endpoint.check} at {endpoint.name} "
                          f"({endpoint.slack:.3f} ns): {endpoint.proof}")
            print(f"reset_exceptions: wrote {out / 'endpoints.tsv'} and {len(registers)} registers without a clear "
                  f"for the four-state run in {out / 'registers.txt'}")
            return 0

        covered = read_runs(args.runs)
        counts, misses = write_exceptions(netlist, endpoints, covered, args.exceptions, args.command)
        for text in misses:
            print(f"reset_exceptions: no exception for {text}")
        print(f"reset_exceptions: wrote {counts['exceptions']} exceptions to {counts['cleared'] + counts['unknown']} "
              f"endpoints in {args.exceptions}, {counts['cleared']} proved by their clear and {counts['unknown']} by "
              f"the four-state run; {counts['refused'] + counts['unproved']} endpoints refused")
        return 0
    except (Broken, OSError) as reason:
        print(f"reset_exceptions: FAILED, {reason}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
