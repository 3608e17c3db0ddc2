#!/usr/bin/env python3
# Changed cone of a metal-only ECO

import argparse
import hashlib
import json
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Spare functions and the masters that synthesis may give them
SPARE_FUNCTIONS = ("inv", "nand2", "nor2", "mux2", "a21oi", "o21ai", "xor2")
REGISTER_FAMILIES = ("dfrtp", "sdfrtp")
SIGNATURE_BITS = 1024
EXHAUSTIVE_LEAVES = 8
CUT_CANDIDATES = 32


class EcoError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.register = None
        self.state = False

    def combinational(self, pin):
        return self.outputs.get(pin) is not None


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"cannot read function '{text}'")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
        elif token == "!":
            return ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = either()
    if position != len(tokens):
        raise EcoError(f"cannot read function '{text}'")
    return node


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        variables(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for child in node[1]:
            variables(child, found)
    return found


def block_end(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    raise EcoError("unbalanced braces in a Liberty file")


def top_groups(block):
    """Yields (kind, argument, body) of the groups directly inside a cell's braces."""
    depth = 0
    position = block.index("{") + 1
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|[{}]")
    while True:
        found = header.search(block, position)
        if found is None:
            return
        if found.group(1):
            if depth == 0:
                end = block_end(block, found.end() - 1)
                yield found.group(1), found.group(2).strip().strip('"'), block[found.end():end - 1]
                position = end
                continue
            depth += 1
        elif found.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                return
        position = found.end()


def attribute(body, name):
    found = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def read_liberty(paths, wanted=None):
    """Returns the cells of Liberty files: inputs, output functions and the register's pins."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            if (wanted is not None and name not in wanted) or name in cells:
                continue
            block = text[found.start():block_end(text, found.end() - 1)]
            cell = Cell(name)
            for kind, argument, body in top_groups(block):
                if kind in ("pin", "bus"):
                    direction = attribute(body, "direction")
                    function = attribute(body, "function")
                    if direction == "input":
                        cell.inputs.add(argument)
                    elif direction == "output":
                        cell.outputs[argument] = parse_function(function) if function else None
                elif kind in ("ff", "latch", "statetable"):
                    cell.state = True
                    if kind == "ff":
                        clear = attribute(body, "clear")
                        preset = attribute(body, "preset")
                        cell.register = {
                            "clear": sorted(variables(parse_function(clear))) if clear else [],
                            "preset": sorted(variables(parse_function(preset))) if preset else [],
                        }
            # Outputs that read the cell's own state are leaves of every cone
            internal = {node for node in ("IQ", "IQ_N")}
            for pin, function in list(cell.outputs.items()):
                if function is not None and (variables(function) & internal or not variables(function) <= cell.inputs
                                             and function[0] != "const"):
                    cell.outputs[pin] = None
            cells[name] = cell
    return cells


def family(master):
    """sky130_fd_sc_hd__nand2_4 is a nand2."""
    return re.sub(r"_\d+$", "", master.split("__")[-1])


def is_buffer(cell):
    return len(cell.inputs) == 1 and any(function == ("var", pin) for function in cell.outputs.values()
                                         for pin in cell.inputs)


def is_inverter(cell):
    return len(cell.inputs) == 1 and any(function == ("not", ("var", pin)) for function in cell.outputs.values()
                                         for pin in cell.inputs)


# Netlists

NAME_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = {}

    def resolve(self, net):
        while net in self.assigns:
            net = self.assigns[net]
        return net


def read_netlist(path, library):
    """Reads a flat structural netlist: ports, cells with their pins (bus pins bit by bit), drivers and loads."""
    netlist = Netlist()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    tokens = [(escaped or word or constant or number or mark) for escaped, word, constant, number, mark
              in NAME_TOKEN.findall(text)]
    buses = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def constant_bits(text):
        width, value = text.split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                if tokens[position] == "}":
                    take()
                    return bits
                bits.extend(expression())
                if tokens[position] == ",":
                    take()
        if "'" in token:
            return constant_bits(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            low = high
            if tokens[position] == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        if token in buses:
            high, low = buses[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        token = take()
        if token in ("module", "endmodule"):
            if token == "module":
                while take() != ";":
                    pass
            continue
        if token in ("input", "output", "inout", "wire"):
            high = low = None
            names = []
            while tokens[position] != ";":
                word = take()
                if word == "[":
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                elif word not in (",", "wire", "reg"):
                    names.append(word)
            take()
            for name in names:
                if high is not None:
                    buses[name] = (high, low)
                if token != "wire":
                    step = -1 if high is not None and high >= low else 1
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    for bit in bits:
                        netlist.ports[bit] = token
            continue
        if token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                netlist.assigns[target] = source
            continue
        master, instance = token, take()
        if take() != "(":
            raise EcoError(f"{path}: cannot read the instance {instance} of {master}")
        pins = {}
        while tokens[position] != ")":
            if take() != ".":
                continue
            pin = take()
            take()
            bits = expression() if tokens[position] != ")" else []
            take()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        take()
        take()
        netlist.cells[instance] = (master, pins)

    for instance, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        if cell is None:
            raise EcoError(f"{path}: {instance} is a {master}, which no Liberty file gives")
        for pin, net in list(pins.items()):
            net = netlist.resolve(net)
            pins[pin] = net
            base = pin.split("[")[0]
            if pin in cell.outputs or base in cell.outputs:
                netlist.drivers[net] = (instance, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))
    for port, direction in netlist.ports.items():
        if direction == "output":
            netlist.loads.setdefault(netlist.resolve(port), []).append((None, port))
    if not netlist.cells:
        raise EcoError(f"{path}: no instance read")
    return netlist


def register_name(instance):
    """u_prop.expired$_DFFE_PP0P_ is the register u_prop.expired; a cell without the suffix is none."""
    return instance.split("$", 1)[0] if "$" in instance else None


def is_spare(instance):
    return instance.startswith("spare_g")


# Evaluation

def output_function(library, netlist, instance, pin):
    master, _ = netlist.cells[instance]
    cell = library[master]
    return cell.outputs.get(pin.split("[")[0]) if pin in cell.outputs or pin.split("[")[0] in cell.outputs else None


def leaf_key(netlist, library, net):
    """Names what a net that no gate drives carries, alike in both netlists."""
    if net in ("1'b0", "1'b1"):
        return net
    driver = netlist.drivers.get(net)
    if driver is None:
        return f"port:{net}" if netlist.ports.get(net) == "input" else f"open:{net}"
    instance, pin = driver
    if output_function(library, netlist, instance, pin) is not None:
        return None
    register = register_name(instance)
    master = netlist.cells[instance][0]
    if register and library[master].register is not None:
        return f"reg:{register}" + ("" if pin == "Q" else f":{pin}")
    return f"out:{instance}/{pin}"


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    if kind == "and":
        result = mask
        for child in node[1]:
            result &= evaluate(child, values, mask)
        return result
    if kind == "or":
        result = 0
        for child in node[1]:
            result |= evaluate(child, values, mask)
        return result
    left, right = node[1]
    return evaluate(left, values, mask) ^ evaluate(right, values, mask)


class Simulator:
    """Values of every net of a netlist, by bit-parallel evaluation from the leaves' values."""

    def __init__(self, netlist, library, leaf_value, mask, complemented=()):
        self.netlist = netlist
        self.library = library
        self.leaf_value = leaf_value
        self.mask = mask
        self.complemented = set(complemented)
        self.values = {}

    def leaf(self, net):
        key = leaf_key(self.netlist, self.library, net)
        if key is None:
            return None
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return self.mask
        value = self.leaf_value(key)
        if key.startswith("reg:") and key[4:] in self.complemented:
            value ^= self.mask
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[instance]
            function = output_function(self.library, self.netlist, instance, pin)
            missing = [pins[name] for name in variables(function) if pins.get(name) not in self.values]
            if any(pins.get(name) is None for name in variables(function)):
                raise EcoError(f"{instance} ({master}) has no net on an input of {pin}")
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.netlist.cells) + 100:
                    raise EcoError(f"a loop of gates runs through {current}")
                continue
            inputs = {name: self.values[pins[name]] for name in variables(function)}
            self.values[current] = evaluate(function, inputs, self.mask)
            stack.pop()
        return self.values[net]


def random_leaves(seed, bits, held=None):
    """Random leaf values, the same for a name in every netlist, each word at its own density of ones."""
    held = held or {}
    mask = (1 << bits) - 1
    cache = {}

    def value(key):
        if key in held:
            return mask if held[key] else 0
        if key not in cache:
            generator = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
            result = 0
            for word in range(bits // 64):
                draws = [generator.getrandbits(64) for _ in range(4)]
                density = word % 5
                if density == 0 or density == 1:
                    part = draws[0]
                elif density == 2:
                    part = draws[0] & draws[1] & draws[2]
                elif density == 3:
                    part = draws[0] | draws[1] | draws[2]
                else:
                    part = draws[0] & draws[1] & draws[2] & draws[3]
                result |= part << (64 * word)
            cache[key] = result
        return cache[key]

    return value


# Structure of a cone, without names of gates and nets

def structure_hashes(netlist, library, nets):
    hashes = {}

    def digest(text):
        return hashlib.sha1(text.encode()).hexdigest()[:16]

    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in hashes:
                stack.pop()
                continue
            key = leaf_key(netlist, library, net)
            if key is not None:
                hashes[net] = digest("leaf:" + key)
                stack.pop()
                continue
            instance, pin = netlist.drivers[net]
            master, pins = netlist.cells[instance]
            cell = library[master]
            function = output_function(library, netlist, instance, pin)
            missing = [pins[name] for name in sorted(variables(function)) if pins[name] not in hashes]
            if missing:
                stack.extend(missing)
                continue
            if is_buffer(cell):
                hashes[net] = hashes[pins[next(iter(cell.inputs))]]
            else:
                hashes[net] = digest(family(master) + "/" + pin + "("
                                     + ",".join(f"{name}={hashes[pins[name]]}" for name in sorted(variables(function)))
                                     + ")")
            stack.pop()
    return hashes


# Exact comparison of two nets

def cone_of(netlist, library, net, held):
    """Gates of a net's cone, leaves by key, in an order that evaluates inputs first."""
    order = []
    leaves = {}
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if expanded:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, library, current)
        if key is not None:
            leaves[current] = key
            continue
        instance, pin = netlist.drivers[current]
        function = output_function(library, netlist, instance, pin)
        stack.append((current, True))
        for name in variables(function):
            stack.append((netlist.cells[instance][1][name], False))
    return order, leaves


def truth_patterns(count):
    """Leaf values that walk through every combination of count leaves."""
    width = 1 << count
    patterns = []
    for index in range(count):
        period = 2 << index
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        while period < width:
            pattern |= pattern << period
            period <<= 1
        patterns.append(pattern)
    return patterns, (1 << width) - 1


def prepare(first, second, complement=False, held=None, complemented=()):
    """Compares a net of one netlist with a net of another, leaves paired by key.

    first and second are (netlist, library, net). Returns True or False where every combination of the leaves can
    be tried, else the cones for the equivalence checker.
    """
    held = dict(held or {})
    cones = []
    support = set()
    for netlist, library, net in (first, second):
        order, leaves = cone_of(netlist, library, net, held)
        cones.append((netlist, library, net, order, leaves))
        support |= {key for key in leaves.values() if key not in ("1'b0", "1'b1") and key not in held}
    support = sorted(support)
    inverted = {key[4:] for key in support if key.startswith("reg:")} & set(complemented)

    if len(support) <= EXHAUSTIVE_LEAVES:
        patterns, mask = truth_patterns(len(support))
        patterns = dict(zip(support, patterns))
        results = []
        for side, (netlist, library, net, order, leaves) in enumerate(cones):
            def value(key, side=side):
                if key in held:
                    return mask if held[key] else 0
                result = patterns[key]
                if side == 1 and key.startswith("reg:") and key[4:] in inverted:
                    result ^= mask
                return result
            results.append(Simulator(netlist, library, value, mask).value(net))
        return results[0] == (results[1] ^ mask if complement else results[1])

    sides = []
    for side, (netlist, library, net, order, leaves) in enumerate(cones):
        sides.append((netlist, library, net, order, leaves, inverted if side == 1 else set(), held,
                      complement and side == 1))
    return {"support": support, "cones": sides}


def cover(function):
    """Rows of a BLIF cover for a gate's function, inputs in sorted order."""
    names = sorted(variables(function))
    patterns, mask = truth_patterns(len(names))
    table = evaluate(function, dict(zip(names, patterns)), mask)
    rows = []
    for row in range(1 << len(names)):
        if table >> row & 1:
            rows.append("".join(str(row >> index & 1) for index in range(len(names))) + " 1")
    return names, rows


def write_blif(path, model, sides, inputs):
    """Writes the cones of one side of the comparisons as a network with an output for each."""
    lines = [f".model {model}", ".inputs " + " ".join(inputs.values()), ".outputs "
             + " ".join(f"o{index:06d}" for index in range(len(sides)))]
    done = {}
    covers = {}

    def name(net):
        return "w" + hashlib.sha1(net.encode()).hexdigest()[:12]

    for index, (netlist, library, net, order, leaves, inverted, held, flip) in enumerate(sides):
        for leaf_net, key in leaves.items():
            if leaf_net in done:
                continue
            done[leaf_net] = True
            if key in ("1'b0", "1'b1") or key in held:
                level = key == "1'b1" or held.get(key) == 1
                lines += [f".names {name(leaf_net)}"] + (["1"] if level else [])
            elif key.startswith("reg:") and key[4:] in inverted:
                lines += [f".names {inputs[key]} {name(leaf_net)}", "0 1"]
            else:
                lines += [f".names {inputs[key]} {name(leaf_net)}", "1 1"]
        for gate_net in order:
            if gate_net in done:
                continue
            done[gate_net] = True
            instance, pin = netlist.drivers[gate_net]
            pins = netlist.cells[instance][1]
            function = output_function(library, netlist, instance, pin)
            if id(function) not in covers:
                covers[id(function)] = cover(function)
            names, rows = covers[id(function)]
            lines.append(".names " + " ".join(name(pins[p]) for p in names) + f" {name(gate_net)}")
            lines += rows
        lines += [f".names {name(net)} o{index:06d}", "0 1" if flip else "1 1"]
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def solve(queries, solver="yosys-abc", rounds=64):
    """Answers prepared comparisons with a combinational equivalence checker; True means equal.

    The checker proves all open pairs at once by SAT sweeping over both networks. It names one pair that differs
    at a time, which then leaves the next round; an undecided round is an error, never a pass.
    """
    answers = [query if isinstance(query, bool) else None for query in queries]
    open_indexes = [index for index, query in enumerate(queries) if not isinstance(query, bool)]
    if not open_indexes:
        return answers
    if shutil.which(solver) is None:
        raise EcoError(f"the equivalence checker {solver} is not installed")
    keys = sorted({key for index in open_indexes for key in queries[index]["support"]})
    inputs = {key: f"i{number}" for number, key in enumerate(keys)}
    with tempfile.TemporaryDirectory() as folder:
        for _ in range(rounds):
            if not open_indexes:
                break
            for side in (0, 1):
                write_blif(f"{folder}/side{side}.blif", f"side{side}",
                           [queries[index]["cones"][side] for index in open_indexes], inputs)
            result = subprocess.run([solver, "-c", f"cec -T 1800 -C 1000000 {folder}/side0.blif {folder}/side1.blif"],
                                    capture_output=True, text=True, timeout=3600)
            if "Networks are equivalent" in result.stdout:
                for index in open_indexes:
                    answers[index] = True
                open_indexes = []
                break
            differs = re.search(r"Output o(\d+):", result.stdout)
            if "NOT EQUIVALENT" not in result.stdout or differs is None:
                raise EcoError(f"the equivalence checker did not decide {len(open_indexes)} comparisons: "
                               f"{result.stdout.strip()[-300:]} {result.stderr.strip()[-200:]}")
            index = open_indexes.pop(int(differs.group(1)))
            answers[index] = False
    if open_indexes:
        raise EcoError(f"{len(open_indexes)} comparisons are left after {rounds} rounds of the equivalence checker")
    return answers


def exactly_equal(first, second, complement=False, held=None, complemented=(), solver="yosys-abc"):
    return solve([prepare(first, second, complement, held, complemented)], solver)[0]


# Endpoints: register data and clear pins, macro and clock gate inputs, output ports

def endpoints(netlist, library):
    found = {}
    for instance, (master, pins) in netlist.cells.items():
        if is_spare(instance):
            continue
        cell = library[master]
        register = register_name(instance)
        if cell.register is not None and register:
            control = (cell.register["clear"] or cell.register["preset"] or [None])[0]
            found[f"next:{register}"] = {"instance": instance, "pin": "D", "net": pins.get("D")}
            found[f"clear:{register}"] = {"instance": instance, "pin": control, "net": pins.get(control) if control else "1'b1",
                                          "preset": bool(cell.register["preset"])}
        elif cell.state or any(function is None for function in cell.outputs.values()):
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs and pin not in ("CLK", "clk0", "clk1"):
                    found[f"pin:{instance}/{pin}"] = {"instance": instance, "pin": pin, "net": net}
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[f"port:{port}"] = {"instance": None, "pin": port, "net": netlist.resolve(port)}
    return found


def trace_clock(netlist, library, net):
    """Follows a clock net back through buffers and inverters to a port or a clock gate."""
    inverted = False
    for _ in range(200):
        driver = netlist.drivers.get(net)
        if driver is None:
            return (f"port:{net}" if netlist.ports.get(net) == "input" else f"open:{net}"), inverted
        instance, pin = driver
        master, pins = netlist.cells[instance]
        cell = library[master]
        if is_buffer(cell) or is_inverter(cell):
            inverted ^= is_inverter(cell)
            net = pins[next(iter(cell.inputs))]
            continue
        if cell.state and "GCLK" in cell.outputs:
            return f"gate:{instance}", inverted
        return f"logic:{instance}", inverted
    raise EcoError(f"the clock net {net} does not end")


class Comparison:
    def __init__(self, layout, after, before, library, held, seed=1, solver="yosys-abc"):
        self.solver = solver
        self.layout = layout
        self.after = after
        self.before = before
        self.library = library
        self.held = held
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.layout_ends = endpoints(layout, library)
        self.after_ends = endpoints(after, library)
        self.before_ends = endpoints(before, library) if before else {}

        # Registers that synthesis gives as their complement, for want of a flop with a preset
        self.complemented = set()
        for key, end in self.after_ends.items():
            if key.startswith("clear:") and key in self.layout_ends:
                if self.layout_ends[key]["preset"] and not end["preset"]:
                    self.complemented.add(key[6:])
        leaves = random_leaves(seed, SIGNATURE_BITS, held)
        self.layout_sim = Simulator(layout, library, leaves, self.mask)
        self.after_sim = Simulator(after, library, leaves, self.mask, self.complemented)
        functional = random_leaves(seed, SIGNATURE_BITS, dict(held, **{"port:test_mode": 0}))
        self.after_functional = Simulator(after, library, functional, self.mask, self.complemented)
        self.functional_leaves = functional

    def equal(self, after_net, layout_net, complement=False):
        return exactly_equal((self.layout, self.library, layout_net), (self.after, self.library, after_net),
                             complement=complement, held=self.held, complemented=self.complemented, solver=self.solver)

    def changed_endpoints(self):
        hashes_after = hashes_before = {}
        if self.before:
            nets_after = [end["net"] for end in self.after_ends.values() if end["net"]]
            nets_before = [end["net"] for end in self.before_ends.values() if end["net"]]
            hashes_after = structure_hashes(self.after, self.library, nets_after)
            hashes_before = structure_hashes(self.before, self.library, nets_before)
        changed, new, same_shape, doubtful = [], [], 0, []
        for key, end in sorted(self.after_ends.items()):
            if end["net"] is None:
                raise EcoError(f"{key} has no net in the changed netlist")
            if key not in self.layout_ends:
                new.append(key)
                continue
            before = self.before_ends.get(key)
            if before and before["net"] and hashes_after.get(end["net"]) == hashes_before.get(before["net"]):
                same_shape += 1
                continue
            register = key.split(":", 1)[1]
            complement = key.startswith("next:") and register in self.complemented
            layout_net = self.layout_ends[key]["net"]
            if self.after_sim.value(end["net"]) != (self.layout_sim.value(layout_net) ^ (self.mask if complement else 0)):
                changed.append(key)
            else:
                doubtful.append((key, end["net"], layout_net, complement))

        # Prove the others alike, all in one run of the solver
        queries = [prepare((self.layout, self.library, layout_net), (self.after, self.library, net), complement,
                           self.held, self.complemented) for key, net, layout_net, complement in doubtful]
        answers = solve(queries, self.solver)
        changed += [entry[0] for entry, equal in zip(doubtful, answers) if not equal]
        proved = sum(answers)
        removed = sorted(set(self.layout_ends) - set(self.after_ends))
        return changed, new, removed, same_shape, proved


class ConeBuilder:
    """Gates of the changed netlist that the ECO needs, cut at nets that the layout already carries."""

    def __init__(self, comparison):
        self.c = comparison
        self.layout_by_signature = {}
        excluded = self.clock_nets(comparison.layout)
        for net in set(comparison.layout.drivers) | {p for p, d in comparison.layout.ports.items() if d == "input"}:
            if net in excluded:
                continue
            driver = comparison.layout.drivers.get(net)
            if driver and is_spare(driver[0]):
                continue
            value = comparison.layout_sim.value(net)
            if value in (0, comparison.mask):
                continue
            self.layout_by_signature.setdefault(value, []).append(net)
        self.nodes = {}
        self.gates = []
        self.cuts = {}

    def clock_nets(self, netlist):
        nets = set()
        for instance, (master, pins) in netlist.cells.items():
            cell = self.c.library[master]
            if cell.state:
                for pin in ("CLK", "clk0", "clk1"):
                    if pin in pins:
                        nets.add(pins[pin])
        return nets

    def matches(self, net, complement=False):
        value = self.c.after_sim.value(net) ^ (self.c.mask if complement else 0)
        candidates = sorted(self.layout_by_signature.get(value, []))[:CUT_CANDIDATES]
        queries = [prepare((self.c.layout, self.c.library, candidate), (self.c.after, self.c.library, net), complement,
                           self.c.held, self.c.complemented) for candidate in candidates]
        return [candidate for candidate, equal in zip(candidates, solve(queries, self.c.solver)) if equal]

    def node(self, net, new_registers):
        """Names the cone node of a net of the changed netlist, adding the gates that it needs."""
        if net in self.nodes:
            return self.nodes[net]
        after = self.c.after
        key = leaf_key(after, self.c.library, net)
        name = f"n{len(self.nodes)}"
        if key in ("1'b0", "1'b1"):
            self.nodes[net] = {"tie": int(key[-1])}
            return self.nodes[net]
        if key and key.startswith("reg:") and key[4:] in new_registers:
            self.nodes[net] = {"register": key[4:]}
            return self.nodes[net]
        if self.c.after_sim.value(net) in (0, self.c.mask) and key is None:
            level = 1 if self.c.after_sim.value(net) else 0
            if exactly_equal((after, self.c.library, f"1'b{level}"), (after, self.c.library, net), held=self.c.held,
                             complemented=self.c.complemented, solver=self.c.solver):
                self.nodes[net] = {"tie": level}
                return self.nodes[net]
        direct = self.matches(net)
        if direct:
            self.nodes[net] = {"layout": direct}
            return self.nodes[net]
        if key is not None:
            inverted = self.matches(net, complement=True)
            if not inverted:
                raise EcoError(f"{net} ({key}) of the changed netlist has no net of its value in the layout")
            self.nodes[net] = {"net": name}
            self.gates.append({"function": "inv", "inputs": {"A": {"layout": inverted}}, "output": name,
                               "from": key})
            return self.nodes[net]
        instance, pin = after.drivers[net]
        master, pins = after.cells[instance]
        cell = self.c.library[master]
        if is_buffer(cell):
            self.nodes[net] = self.node(pins[next(iter(cell.inputs))], new_registers)
            return self.nodes[net]
        function = family(master)
        if function not in SPARE_FUNCTIONS:
            raise EcoError(f"synthesis gave {instance} as a {master}, which no spare provides")

        # A complement that the layout carries takes one inverter, where the gate would take its own inputs too
        inverted = [] if function == "inv" else self.matches(net, complement=True)
        self.nodes[net] = {"net": name}
        if inverted:
            self.gates.append({"function": "inv", "inputs": {"A": {"layout": inverted}}, "output": name})
            return self.nodes[net]
        gate = {"function": function, "inputs": {}, "output": name, "from": instance}
        self.gates.append(gate)
        for input_pin in sorted(variables(cell.outputs[pin])):
            gate["inputs"][input_pin] = self.node(pins[input_pin], new_registers)
        return self.nodes[net]


def reset_source(comparison, net):
    """The leaf that a clear net gives in functional mode, test_mode at 0, and its polarity."""
    value = comparison.after_functional.value(net)
    mask = comparison.mask
    if value == mask:
        return "1'b1", False
    candidates = set()
    for instance in comparison.after.cells:
        register = register_name(instance)
        if register:
            candidates.add(f"reg:{register}")
    candidates |= {f"port:{port}" for port, direction in comparison.after.ports.items() if direction == "input"}
    for key in sorted(candidates):
        leaf = comparison.functional_leaves(key)
        if key.startswith("reg:") and key[4:] in comparison.complemented:
            leaf ^= mask
        if value == leaf:
            return key, False
        if value == leaf ^ mask:
            return key, True
    return "logic", False


def analyse(layout_path, after_path, before_path, liberty_paths, solver="yosys-abc"):
    texts = [Path(path).read_text() for path in [layout_path, after_path] + ([before_path] if before_path else [])]
    wanted = set()
    for text in texts:
        wanted |= set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    library = read_liberty(liberty_paths, wanted)
    layout = read_netlist(layout_path, library)
    after = read_netlist(after_path, library)
    before = read_netlist(before_path, library) if before_path else None
    print(f"eco_metal_cone: layout {len(layout.cells)} cells, changed netlist {len(after.cells)} cells"
          + (f", unchanged netlist {len(before.cells)} cells" if before else ""))

    held = {"port:scan_en": 0}
    comparison = Comparison(layout, after, before, library, held, solver=solver)
    changed, new, removed, same_shape, proved = comparison.changed_endpoints()
    print(f"eco_metal_cone: {same_shape} endpoints keep their shape, {proved} more proved unchanged, "
          f"{len(changed)} changed, {len(new)} new, {len(removed)} of the layout gone")

    # New registers and the endpoints that change
    new_registers = sorted({key.split(":", 1)[1] for key in new if key.startswith(("next:", "clear:"))})
    others = [key for key in new if not key.startswith(("next:", "clear:"))]
    if others:
        raise EcoError(f"the change adds {len(others)} endpoints that are no register, such as {others[0]}: "
                       "a new macro, clock gate or port needs more than metal")
    after_registers = {register_name(i): i for i in after.cells if register_name(i)}
    for register in new_registers:
        master = after.cells[after_registers[register]][0]
        if family(master) not in REGISTER_FAMILIES:
            raise EcoError(f"synthesis gave the new register {register} as a {master}, which no spare provides")

    builder = ConeBuilder(comparison)
    result = {"changed": [], "new_registers": [], "removed": removed}
    for key in changed:
        kind, name = key.split(":", 1)
        end = comparison.after_ends[key]
        layout_end = comparison.layout_ends[key]
        entry = {"endpoint": key, "kind": kind, "instance": layout_end["instance"], "pin": layout_end["pin"],
                 "layout_net": layout_end["net"]}
        if kind == "clear":
            entry["clear"] = clear_choice(comparison, end["net"])
        else:
            complement = kind == "next" and name in comparison.complemented
            root = builder.node(end["net"], new_registers)
            if complement:
                builder.gates.append({"function": "inv", "inputs": {"A": root}, "output": f"n{len(builder.nodes)}x"})
                root = {"net": builder.gates[-1]["output"]}
            entry["root"] = root
        result["changed"].append(entry)
    for register in new_registers:
        instance = after_registers[register]
        master, pins = after.cells[instance]
        clock, inverted = trace_clock(after, library, pins["CLK"])
        entry = {"register": register, "instance": instance, "master": master,
                 "d": builder.node(pins["D"], new_registers), "clock": clock, "clock_inverted": inverted,
                 "clear": clear_choice(comparison, pins["RESET_B"]),
                 "complemented": register in comparison.complemented}
        result["new_registers"].append(entry)
    result["gates"] = builder.gates
    counts = {}
    for gate in builder.gates:
        counts[gate["function"]] = counts.get(gate["function"], 0) + 1
    result["counts"] = dict(sorted(counts.items()))
    return result


def clear_choice(comparison, net):
    """The layout's register clears that give the function of a clear net, each with its register."""
    source, inverted = reset_source(comparison, net)
    if source == "1'b1":
        return {"source": source, "tie": 1, "candidates": []}
    value = comparison.after_sim.value(net)
    alike = [end for key, end in comparison.layout_ends.items() if key.startswith("clear:")
             and end["net"] not in ("1'b1", None) and comparison.layout_sim.value(end["net"]) == value]
    nets = sorted({end["net"] for end in alike})
    queries = [prepare((comparison.layout, comparison.library, layout_net), (comparison.after, comparison.library, net),
                       held=comparison.held, complemented=comparison.complemented) for layout_net in nets]
    proved = dict(zip(nets, solve(queries, comparison.solver)))
    candidates = [[end["instance"], end["pin"], end["net"]] for end in alike if proved[end["net"]]]
    return {"source": source, "inverted": inverted, "candidates": sorted(candidates)}


def main():
    parser = argparse.ArgumentParser(description="Finds the registers, pins and ports whose function a changed "
                                                 "netlist changes against a layout's netlist, and the gates that "
                                                 "the change needs, cut at nets that the layout carries.")
    parser.add_argument("--layout", required=True, help="netlist of the layout that the ECO changes")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--unchanged", help="the same synthesis of the RTL before the change")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (repeatable)")
    parser.add_argument("--solver", default="yosys-abc", help="combinational equivalence checker (ABC)")
    parser.add_argument("--out", required=True, help="JSON file of the cone")
    args = parser.parse_args()
    try:
        result = analyse(args.layout, args.changed, args.unchanged, args.liberty, args.solver)
    except (OSError, EcoError) as error:
        print(f"eco_metal_cone: {error}")
        return 1
    for entry in result["changed"]:
        print(f"eco_metal_cone: changed {entry['endpoint']}")
    for entry in result["new_registers"]:
        print(f"eco_metal_cone: new register {entry['register']}, clock {entry['clock']}, "
              f"clear {entry['clear']['source']}")
    print("eco_metal_cone: gates " + (", ".join(f"{count} {name}" for name, count in result["counts"].items())
                                      or "none"))
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
