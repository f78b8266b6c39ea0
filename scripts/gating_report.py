#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

CLOCKS = {"clk": "core_clk", "axi_aclk": "axi_clk"}
SMALLEST_BANK = 4
DEEPEST_CONE = 4
MOST_LEAVES = 14
MOST_ENABLE_LEAVES = 12
MOST_PROOF_LEAVES = 16


class ReportError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.pin_attributes = defaultdict(dict)
        self.ff = None
        self.ff_names = ("IQ", "IQ_N")
        self.latch = None
        self.clock_gate = False
        self.stage = None

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def one_stage(self):
        return self.stage

    def classify(self):
        # Buffers and inverters
        if not (self.ff or self.latch or self.clock_gate) and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0])
            if function is not None:
                table = evaluate(function, {self.inputs[0]: 0b10}, 0b11)
                self.stage = {0b10: "buffer", 0b01: "inverter"}.get(table)


def read_liberty(path):
    cells = {}
    cell = None
    stack = []
    group_line = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_line = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as lib:
        for line in lib:
            opened = line.count("{")
            closed = line.count("}")
            match = group_line.match(line)
            if match and opened:
                kind, names = match.groups()
                names = [part.strip().strip('"') for part in names.split(",")]
                name = names[0]
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = Cell(name)
                elif cell and kind in ("ff", "latch") and len(stack) == 3:
                    setattr(cell, kind, {})
                    if kind == "ff" and len(names) == 2:
                        cell.ff_names = tuple(names)
                for _ in range(opened - 1):
                    stack.append(("", ""))
            elif opened:
                for _ in range(opened):
                    stack.append(("", ""))
            else:
                match = attribute_line.match(line)
                if match and cell and len(stack) == 3:
                    key, value = match.groups()
                    kind, name = stack[2]
                    if kind == "pin" and key == "direction":
                        cell.directions[name] = value
                    elif kind == "pin" and key in ("function", "state_function"):
                        cell.functions[name] = parse_function(value)
                    elif kind == "pin":
                        cell.pin_attributes[name][key] = value
                    elif kind in ("ff", "latch"):
                        getattr(cell, kind)[key] = value
                elif match and cell and len(stack) == 2 and match.group(1) == "clock_gating_integrated_cell":
                    cell.clock_gate = True
            for _ in range(closed):
                if not stack:
                    raise ReportError(f"unbalanced braces in {path}")
                stack.pop()
                if len(stack) < 2:
                    cell = None
    if not cells:
        raise ReportError(f"no cells read from {path}")
    for cell in cells.values():
        cell.classify()
    return cells


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = either()
            if take() != ")":
                raise ReportError(f"unbalanced function {text!r}")
        elif peek() in ("0", "1"):
            node = ("const", int(take()))
        elif peek() is None:
            raise ReportError(f"truncated function {text!r}")
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ReportError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate(tree[1], values, full)
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(part) for part in tree[1:]))


def substitute(tree, fixed):
    # Fixed pins as constants, folded away
    kind = tree[0]
    if kind == "pin":
        return ("const", fixed[tree[1]]) if tree[1] in fixed else tree
    if kind == "const":
        return tree
    parts = [substitute(part, fixed) for part in tree[1:]]
    constants = [part[1] for part in parts if part[0] == "const"]
    if kind == "not":
        return ("const", 1 - constants[0]) if constants else ("not", parts[0])
    if kind == "and" and 0 in constants or kind == "or" and 1 in constants:
        return ("const", 0 if kind == "and" else 1)
    if len(constants) == 2:
        return ("const", constants[0] ^ constants[1])
    if constants:
        other = parts[0] if parts[1][0] == "const" else parts[1]
        if kind == "xor" and constants[0]:
            return ("not", other)
        return other
    return (kind,) + tuple(parts)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def read_netlist(path, cells):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    aliases = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    def bits(expression):
        # Nets of a connection, most significant first
        found = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", token):
                width, digits = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
                value = int(digits[1:].replace("_", ""), base)
                found.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width))))
                index += 1
                continue
            net = name_of(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                close = expression.index("]", index)
                inside = expression[index + 2:close]
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    found.extend(f"{net}[{bit}]" for bit in range(high, low + step, step))
                else:
                    found.append(f"{net}[{inside[0]}]")
                index = close + 1
                continue
            if net in netlist.widths:
                high, low = netlist.widths[net]
                step = -1 if high >= low else 1
                found.extend(f"{net}[{bit}]" for bit in range(high, low + step, step))
            else:
                found.append(net)
            index += 1
        return found

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            if netlist.name is not None:
                raise ReportError(f"{path} holds more than one module; a flat netlist is expected")
            netlist.name = name_of(tokens[position + 1])
            position = statement_end(position) + 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = statement_end(position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                close = words.index("]")
                width = (int(words[1]), int(words[3]))
                words = words[close + 1:]
            for word in words:
                if word == ",":
                    continue
                net = name_of(word)
                if width:
                    netlist.widths[net] = width
                if token != "wire":
                    netlist.ports[net] = token
            position = end + 1
        elif token == "assign":
            end = statement_end(position)
            words = tokens[position + 1:end]
            if "=" not in words:
                raise ReportError(f"unparsed assign statement in {path}")
            split = words.index("=")
            left, right = bits(words[:split]), bits(words[split + 1:])
            if len(left) != len(right):
                raise ReportError(f"assign of {len(right)} bits to {len(left)} in {path}")
            aliases.update(zip(left, right))
            position = end + 1
        else:
            master = token
            end = statement_end(position)
            words = tokens[position + 1:end]
            if words and words[0] == "#":
                raise ReportError(f"{path}: parameters on instance of {master} are not handled")
            instance = name_of(words[0])
            if words[1] != "(" or words[-1] != ")":
                raise ReportError(f"unparsed statement at {master} {instance}")
            pins = {}
            index = 2
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    raise ReportError(f"{instance}: only named connections are handled")
                pin = words[index + 1]
                depth = 0
                start = index + 2
                close = start
                while True:
                    if words[close] == "(":
                        depth += 1
                    elif words[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                pins[pin] = bits(words[start + 1:close])
                index = close + 1
            netlist.instances[instance] = (master, pins)
            position = end + 1
    if netlist.name is None:
        raise ReportError(f"no module in {path}")

    # Assigned nets as the nets they copy
    def resolve(net):
        seen = set()
        while net in aliases:
            if net in seen:
                raise ReportError(f"assign statements loop through {net}")
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for instance, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                pins[pin] = [resolve(net) for net in nets]

    # Drivers and loads
    for port, way in netlist.ports.items():
        for net in expand_port(netlist, port):
            if way == "input":
                netlist.drivers[net] = ("port", port)
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, nets in pins.items():
            way = cell.directions.get(pin) if cell else None
            for net in nets:
                # A macro's pins are all taken as loads: its outputs end a cone as free nets
                if cell is None or way is None:
                    netlist.loads[net].append((instance, pin))
                elif way == "output":
                    if net in netlist.drivers:
                        raise ReportError(f"net {net} has two drivers")
                    netlist.drivers[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))
    return netlist


def expand_port(netlist, port):
    if port in netlist.widths:
        high, low = netlist.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


def single(pins, instance, pin):
    nets = pins.get(pin)
    if not nets or len(nets) != 1:
        return None
    return nets[0]


# CLOCKS
def trace_clock(netlist, cells, net, memo):
    # Root port and the gates on the way; a clock tied to a constant gives "tied"
    path = []
    gates = []
    while True:
        if net in memo:
            root, later_gates = memo[net]
            gates = gates + later_gates
            break
        path.append((net, list(gates)))
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ReportError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            root = pin
            break
        master, pins = netlist.instances[instance]
        cell = cells.get(master)
        if cell is None:
            raise ReportError(f"clock net {net} is driven by {instance} ({master}), without a Liberty view")
        if cell.clock_gate:
            gates.append(instance)
            clock_pins = [name for name, attributes in cell.pin_attributes.items()
                          if attributes.get("clock_gate_clock_pin") == "true"]
            net = single(pins, instance, clock_pins[0]) if len(clock_pins) == 1 else None
        elif cell.one_stage():
            net = single(pins, instance, cell.inputs[0])
        elif cell.functions.get(pin, ("",))[0] == "const":
            root = "tied"
            break
        else:
            raise ReportError(f"clock net {net} is driven by {instance} ({master}), "
                              "neither a buffer, inverter nor clock gate")
        if net is None:
            raise ReportError(f"the clock input of {instance} is not connected")
    for seen, before in path:
        memo[seen] = (root, gates[len(before):])
    return root, gates


# HOLD DETECTION
# The next state of a flop is rebuilt from the cells in front of D, a few
# levels deep. Nets at the edge of that window are free variables, and the
# flop holds wherever the next state equals its own output for both values of
# that output. Its enable is the smallest set of nets whose values alone force
# the hold. Free variables lose the correlation between nets, so the window is
# deepened until an enable of one or two nets appears. A hold found this way
# is real; one hidden behind a wider or deeper cone is missed.
FROZEN = "frozen"
WIDE = "wide"
LONGEST_ENABLE = 3
OWN = ("own output",)


class Register:
    def __init__(self, instance, cell, pins):
        self.instance = instance
        self.cell = cell
        self.pins = pins
        self.clock = None
        self.gates = []
        self.hold = None
        self.form = None


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


def next_state(register):
    cell = register.cell
    tree = parse_function(cell.ff["next_state"])
    scan = {pin: 0 for pin in pins_of(tree)
            if cell.pin_attributes[pin].get("nextstate_type") == "scan_enable"
            or cell.pin_attributes[pin].get("signal_type") == "test_scan_enable"}
    return substitute(tree, scan)


def own_outputs(register):
    state, inverse = register.cell.ff_names
    outputs = {}
    for pin in register.cell.outputs:
        function = register.cell.functions.get(pin)
        net = single(register.pins, register.instance, pin)
        if net is None or function is None:
            continue
        if function == ("pin", state):
            outputs[net] = 0
        elif function in (("pin", inverse), ("not", ("pin", state))):
            outputs[net] = 1
    return outputs


def build_cone(netlist, cells, register, depth_limit):
    leaves = {}
    feedback = own_outputs(register)
    cells_seen = []

    def net_tree(net, depth):
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if net in feedback:
            return ("not", ("pin", OWN)) if feedback[net] else ("pin", OWN)
        driver = netlist.drivers.get(net)
        if driver and driver[0] != "port":
            instance, pin = driver
            master, pins = netlist.instances[instance]
            cell = cells.get(master)
            function = cell.functions.get(pin) if cell else None
            if cell and function and not (cell.ff or cell.latch or cell.clock_gate):
                if function[0] == "const":
                    return function
                if cell.one_stage() or depth < depth_limit:
                    if not cell.one_stage() and depth == 0:
                        cells_seen.append(master)
                    inputs = {}
                    for name in pins_of(function):
                        inner = single(pins, instance, name)
                        if inner is None:
                            raise ReportError(f"pin {name} of {instance} is open")
                        inputs[name] = net_tree(inner, depth + (0 if cell.one_stage() else 1))
                    return ("cell", function, inputs)
        leaves.setdefault(net, len(leaves))
        return ("pin", net)

    inputs = {}
    for name in pins_of(next_state(register)):
        if name in register.cell.ff_names:
            continue
        net = single(register.pins, register.instance, name)
        if net is None:
            raise ReportError(f"pin {name} of {register.instance} is open")
        inputs[name] = net_tree(net, 0)
    return inputs, leaves, cells_seen


def cone_table(tree, masks, full):
    kind = tree[0]
    if kind == "cell":
        values = {name: cone_table(part, masks, full) for name, part in tree[2].items()}
        return evaluate(tree[1], values, full)
    if kind == "pin":
        return masks[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ cone_table(tree[1], masks, full)
    raise ReportError(f"unexpected node {kind}")


def find_hold(netlist, cells, register):
    # The enable as cubes, each a tuple of (net, value) that forces D to Q
    function = next_state(register)
    state, inverse = register.cell.ff_names
    best = None
    for depth in range(1, DEEPEST_CONE + 1):
        inputs, leaves, cells_seen = build_cone(netlist, cells, register, depth)
        if len(leaves) + 1 > MOST_LEAVES:
            break
        names = [OWN] + list(leaves)
        masks, full = variable_masks(names)
        values = {pin: cone_table(tree, masks, full) for pin, tree in inputs.items()}
        values[state] = masks[OWN]
        values[inverse] = full ^ masks[OWN]
        differs = evaluate(function, values, full) ^ masks[OWN]
        # q is bit 0 of the row number: fold the q=1 rows onto the q=0 rows
        even = full ^ masks[OWN]
        hold = even & ~((differs & even) | (differs >> 1)) & full
        if hold == 0:
            continue
        if hold == even:
            return FROZEN, "none"
        used = [name for bit, name in enumerate(names[1:], 1)
                if (hold & masks[name]) >> (1 << bit) != hold & (full ^ masks[name])]
        literals = [(name, value, masks[name] if value else full ^ masks[name])
                    for name in used for value in (1, 0)]
        cubes = []
        size = 0
        while not cubes and size < min(LONGEST_ENABLE, len(used)):
            size += 1
            cubes = [cube for cube in literal_sets(literals, size) if not cube_rows(cube, even) & ~hold]
        form = cells_seen[0].replace("sky130_fd_sc_hd__", "") if cells_seen else "none"
        if cubes:
            condition = tuple(sorted(tuple(sorted((name, value) for name, value, _ in cube)) for cube in cubes))
            found = (condition, f"{form} at depth {depth}")
            if size <= 2:
                return found
            best = best or found
        elif best is None:
            best = (WIDE, f"{form} at depth {depth}")
    return best if best else (None, None)


def literal_sets(literals, size, start=0):
    if size == 0:
        yield ()
        return
    for index in range(start, len(literals)):
        for rest in literal_sets(literals, size - 1, index + 1):
            if all(literals[index][0] != other[0] for other in rest):
                yield (literals[index],) + rest


def cube_rows(cube, rows):
    for _, _, mask in cube:
        rows &= mask
    return rows


# An enable found with two or three nets often holds one net that free
# variables merely failed to tie to the others. Each of its nets is tried
# alone: fixed at its value, with every cell it reaches in front of D kept,
# the rest of the cone free. Where D is then Q for all values, that net is the
# enable.
REACH = 6


class Prover:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.reached = {}

    def logic(self, instance):
        cell = self.cells.get(self.netlist.instances[instance][0])
        if cell is None or cell.ff or cell.latch or cell.clock_gate:
            return None
        return cell

    def reach(self, net):
        # Nets fed by net through at most REACH cells other than buffers
        if net not in self.reached:
            found = {net: 0}
            waiting = [net]
            while waiting:
                current = waiting.pop()
                for instance, _ in self.netlist.loads.get(current, ()):
                    cell = self.logic(instance)
                    if cell is None:
                        continue
                    steps = found[current] + (0 if cell.one_stage() else 1)
                    if steps > REACH:
                        continue
                    for output in cell.outputs:
                        out = single(self.netlist.instances[instance][1], instance, output)
                        if out and (out not in found or found[out] > steps):
                            found[out] = steps
                            waiting.append(out)
            self.reached[net] = found
        return self.reached[net]

    def forces_hold(self, register, fixed):
        reached = set()
        for net in fixed:
            reached |= set(self.reach(net))
        feedback = own_outputs(register)
        leaves = {}

        def net_tree(net):
            if net in fixed:
                return ("const", fixed[net])
            if net in ("1'b0", "1'b1"):
                return ("const", int(net[-1]))
            if net in feedback:
                return ("not", ("pin", OWN)) if feedback[net] else ("pin", OWN)
            driver = self.netlist.drivers.get(net)
            if driver and driver[0] != "port":
                instance, pin = driver
                cell = self.logic(instance)
                function = cell.functions.get(pin) if cell else None
                if function and (net in reached or cell.one_stage()):
                    pins = self.netlist.instances[instance][1]
                    inputs = {name: net_tree(single(pins, instance, name)) for name in pins_of(function)}
                    return ("cell", function, inputs)
            leaves.setdefault(net, len(leaves))
            return ("pin", net)

        function = next_state(register)
        state, inverse = register.cell.ff_names
        inputs = {}
        for name in pins_of(function):
            if name not in register.cell.ff_names:
                inputs[name] = net_tree(single(register.pins, register.instance, name))
                if len(leaves) + 1 > MOST_PROOF_LEAVES:
                    return False
        masks, full = variable_masks([OWN] + list(leaves))
        values = {pin: cone_table(tree, masks, full) for pin, tree in inputs.items()}
        values[state] = masks[OWN]
        values[inverse] = full ^ masks[OWN]
        return evaluate(function, values, full) == masks[OWN]


def refine_hold(prover, register):
    hold = register.hold
    if hold in (None, FROZEN, WIDE) or all(len(cube) == 1 for cube in hold):
        return hold
    literals = sorted(set(literal for cube in hold for literal in cube))
    proven = [literal for literal in literals if prover.forces_hold(register, dict([literal]))]
    return tuple((literal,) for literal in proven) if proven else hold


def variable_masks(names):
    # Truth-table column of each variable: bit i of the row number
    size = 1 << len(names)
    full = (1 << size) - 1
    masks = {}
    for bit, name in enumerate(names):
        period = 1 << (bit + 1)
        block = ((1 << (1 << bit)) - 1) << (1 << bit)
        masks[name] = block * (full // ((1 << period) - 1))
    return masks, full


# ENABLE FUNCTIONS
# Synthesis splits one enable into several nets (a select and its complement
# from separate gates, copies for fan-out). Banks are therefore grouped by the
# enable's function over the registers and ports in front of it, where that
# function has few enough inputs; otherwise by the select nets themselves.
def boundary_tree(netlist, cells, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = None
    if net in ("1'b0", "1'b1"):
        result = (("const", int(net[-1])), frozenset())
    else:
        driver = netlist.drivers.get(net)
        result = (("pin", net), frozenset([net]))
        if driver and driver[0] != "port":
            instance, pin = driver
            master, pins = netlist.instances[instance]
            cell = cells.get(master)
            function = cell.functions.get(pin) if cell else None
            if cell and function and not (cell.ff or cell.latch or cell.clock_gate):
                inputs = {}
                leaves = frozenset()
                for name in pins_of(function):
                    inner = single(pins, instance, name)
                    found = boundary_tree(netlist, cells, inner, memo) if inner else None
                    if found is None:
                        return None
                    inputs[name] = found[0]
                    leaves |= found[1]
                    if len(leaves) > MOST_ENABLE_LEAVES:
                        return None
                result = (("cell", function, inputs), leaves)
    memo[net] = result
    return result


def enable_key(netlist, cells, condition, memo):
    trees = {}
    leaves = frozenset()
    for cube in condition:
        for net, value in cube:
            found = boundary_tree(netlist, cells, net, memo)
            if found is None:
                return ("nets", condition), ()
            trees[net] = found[0]
            leaves |= found[1]
    if len(leaves) > MOST_ENABLE_LEAVES:
        return ("nets", condition), ()

    def table_over(names):
        masks, full = variable_masks(names)
        for leaf in leaves:
            masks.setdefault(leaf, 0)
        values = {net: cone_table(tree, masks, full) for net, tree in trees.items()}
        table = 0
        for cube in condition:
            term = full
            for net, value in cube:
                term &= values[net] if value else full ^ values[net]
            table |= term
        return table, masks, full

    names = sorted(leaves)
    table, masks, full = table_over(names)
    used = [name for bit, name in enumerate(names)
            if (table & masks[name]) >> (1 << bit) != table & (full ^ masks[name])]
    table, masks, full = table_over(used)
    return ("function", tuple(used), table), tuple(used)


# REASONS
def read_reasons(path):
    rows = []
    if path is None:
        return rows
    if not os.path.isfile(path):
        raise ReportError(f"no reasons file at {path}")
    with open(path, newline="") as source:
        for number, row in enumerate(csv.reader(source), 1):
            if not row or not "".join(row).strip() or row[0].lstrip().startswith("#"):
                continue
            if number == 1 and [cell.strip() for cell in row] == ["pattern", "reason"]:
                continue
            if len(row) != 2 or not row[0].strip() or not row[1].strip():
                raise ReportError(f"{path}:{number}: expected 'pattern,reason', found {row}")
            # Only * and ? are wildcards, since register names hold brackets
            pattern = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in row[0].strip())
            rows.append((row[0].strip(), re.compile(pattern + r"$"), row[1].strip()))
    return rows


def reason_for(rows, name, used):
    for text, pattern, reason in rows:
        if pattern.match(name):
            used.add(text)
            return reason
    return None


# NAMES AND TEXT
def compress(names):
    # u_x.a[0] .. u_x.a[7] as u_x.a[0..7]
    groups = defaultdict(list)
    others = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            others.append(name)
    parts = []
    for stem, indices in sorted(groups.items()):
        indices.sort()
        runs = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append(f"{start}" if start == previous else f"{start}..{previous}")
            if index is not None:
                start = previous = index
        parts.append(f"{stem}[{','.join(runs)}]")
    return parts + sorted(others)


def condition_text(condition):
    return " | ".join(" & ".join(f"{net}={value}" for net, value in cube) for cube in condition)


def sum_of_products(names, table):
    # Prime cubes of a small function, covered greedily
    masks, full = variable_masks(names)
    cubes = [((), full)]
    for name in names:
        choices = (((), full), (((name, 1),), masks[name]), (((name, 0),), full ^ masks[name]))
        cubes = [(cube + literal, rows & mask) for cube, rows in cubes for literal, mask in choices]
    inside = [(cube, rows) for cube, rows in cubes if rows and not rows & ~table]
    primes = [(cube, rows) for cube, rows in inside
              if not any(other != rows and other & rows == rows for _, other in inside)]
    left = table
    terms = []
    while left:
        cube, rows = max(primes, key=lambda item: (bin(item[1] & left).count("1"), -len(item[0])))
        left &= ~rows
        terms.append(" & ".join(("" if value else "!") + name for name, value in cube) or "1")
    return " | ".join(terms) if terms else "0"


def enable_text(bank):
    key = bank["key"]
    if key[0] == "function" and len(key[1]) <= 8:
        return "holds when " + sum_of_products(list(key[1]), key[2])
    selects = bank["selects"]
    more = f"; {len(selects) - 3} more select forms" if len(selects) > 3 else ""
    return "holds when " + "; ".join(selects[:3]) + more


def by_unit(counts):
    return " (" + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())) + ")" if counts else ""


def main():
    parser = argparse.ArgumentParser(description="Clock-gated share of the registers of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reasons", help="CSV of register name pattern and reason for each ungated bank")
    parser.add_argument("--out", required=True, help="folder for the report and its tables")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.liberty):
        if not os.path.isfile(path):
            raise ReportError(f"no file at {path}")
    reasons = read_reasons(arguments.reasons)
    cells = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist, cells)

    # Registers and their clocks
    registers = []
    unknown = set()
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            if pins:
                unknown.add(master)
            continue
        if cell.latch and not cell.clock_gate:
            raise ReportError(f"latch {instance} ({master}) is not handled")
        if cell.ff:
            registers.append(Register(instance, cell, pins))
    macros = sorted(unknown)
    library_cells = [master for master in macros if master.startswith("sky130_fd_sc_")]
    if library_cells:
        raise ReportError(f"connected cells missing from the Liberty file: {', '.join(library_cells)}")
    if not registers:
        raise ReportError(f"no flip-flops in {arguments.netlist}")

    clock_memo = {}
    tied = []
    for register in registers:
        clocked_on = parse_function(register.cell.ff["clocked_on"])
        if clocked_on[0] == "not":
            raise ReportError(f"{register.instance} is clocked on the falling edge, which is not handled")
        net = single(register.pins, register.instance, clocked_on[1])
        if net is None:
            raise ReportError(f"clock pin of {register.instance} is open")
        root, register.gates = trace_clock(netlist, cells, net, clock_memo)
        if root == "tied":
            tied.append(register)
            continue
        if root not in CLOCKS:
            raise ReportError(f"{register.instance} is clocked from port {root}, which is no known clock")
        register.clock = CLOCKS[root]
    clocked = [register for register in registers if register.clock]

    # Hold forms
    prover = Prover(netlist, cells)
    for register in clocked:
        register.hold, register.form = find_hold(netlist, cells, register)
        register.hold = refine_hold(prover, register)

    # Shares
    counts = defaultdict(lambda: [0, 0])
    for register in clocked:
        gated = 1 if register.gates else 0
        for key in ((unit_of(register.instance), register.clock), ("all", register.clock), ("all", "all")):
            counts[key][0] += 1
            counts[key][1] += gated

    # Ungated banks
    banks = defaultdict(list)
    leaves_of = {}
    boundary_memo = {}
    for register in clocked:
        if register.hold not in (None, FROZEN, WIDE) and not register.gates:
            key, leaves = enable_key(netlist, cells, register.hold, boundary_memo)
            banks[(register.clock, key)].append(register)
            leaves_of[(register.clock, key)] = leaves
    listed = []
    unexplained = []
    used = set()
    for key, members in sorted(banks.items(), key=lambda item: (-len(item[1]), item[0][0], str(item[0][1]))):
        if len(members) < SMALLEST_BANK:
            continue
        names = [register_name(register.instance) for register in members]
        found = [reason_for(reasons, name, used) for name in names]
        missing = [name for name, reason in zip(names, found) if reason is None]
        reason = "; ".join(sorted(set(reason for reason in found if reason)))
        selects = sorted(set(condition_text(register.hold) for register in members))
        units = sorted(set(unit_of(register.instance) for register in members))
        bank = {"clock": key[0], "key": key[1], "units": units, "size": len(members), "selects": selects,
                "enable": leaves_of[key], "forms": sorted(set(register.form for register in members)),
                "names": names, "reason": reason if not missing else "", "missing": missing}
        listed.append(bank)
        if missing:
            unexplained.append(bank)

    # Name cross-check, on ungated registers only: gating takes the hold away
    named_not_found = [r for r in clocked if not r.gates and "$_DFFE_" in r.instance and not r.hold]
    found_not_named = [r for r in clocked if not r.gates and "$_DFFE_" not in r.instance and r.hold
                       and r.hold != FROZEN]
    holding = [r for r in clocked if r.hold and r.hold != FROZEN]
    wide = defaultdict(int)
    for register in holding:
        if register.hold == WIDE and not register.gates:
            wide[unit_of(register.instance)] += 1
    gated_holding = [r for r in holding if r.gates]
    frozen = [r for r in clocked if r.hold == FROZEN]
    small = defaultdict(int)
    for (clock, key), members in banks.items():
        if len(members) < SMALLEST_BANK:
            for register in members:
                small[unit_of(register.instance)] += 1

    # TABLES
    os.makedirs(arguments.out, exist_ok=True)
    units = sorted(set(unit for unit, _ in counts if unit != "all"), key=lambda unit: (unit == "top", unit))
    rows = []
    for unit in units:
        for clock in ("core_clk", "axi_clk"):
            if (unit, clock) in counts:
                rows.append((unit, clock) + tuple(counts[(unit, clock)]))
    for clock in ("core_clk", "axi_clk"):
        if ("all", clock) in counts:
            rows.append(("all", clock) + tuple(counts[("all", clock)]))
    rows.append(("all", "all") + tuple(counts[("all", "all")]))

    with open(os.path.join(arguments.out, "gating.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["unit", "clock", "registers", "gated", "share"])
        for unit, clock, total, gated in rows:
            writer.writerow([unit, clock, total, gated, f"{gated / total:.4f}"])

    with open(os.path.join(arguments.out, "banks.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["clock", "units", "registers", "enable", "forms", "reason", "names"])
        for bank in listed:
            writer.writerow([bank["clock"], " ".join(bank["units"]), bank["size"], enable_text(bank),
                             " ".join(bank["forms"]), bank["reason"] or "NONE",
                             " ".join(compress(bank["names"]))])

    with open(os.path.join(arguments.out, "registers.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "unit", "clock", "gates", "hold", "select", "form"])
        for register in clocked:
            hold = register.hold
            kind = hold if hold in (FROZEN, WIDE) else "no" if hold is None else "yes"
            select = condition_text(hold) if kind == "yes" else ""
            writer.writerow([register.instance, unit_of(register.instance), register.clock,
                             " ".join(register.gates), kind, select, register.form or ""])

    # REPORT
    table = [f"{'unit':<24} {'clock':<9} {'registers':>9} {'gated':>7} {'share':>7}"]
    for unit, clock, total, gated in rows:
        if unit == "all" and not table[-1].startswith("all"):
            table.append("")
        table.append(f"{unit:<24} {clock:<9} {total:>9} {gated:>7} {gated / total:>7.1%}")
    table.append("")
    gate_names = sorted(set(gate for register in clocked for gate in register.gates))
    inferred = [gate for gate in gate_names if gate.startswith("clockgate$")]
    table.append(f"clock gates in front of registers: {len(gate_names)}, "
                 f"{len(inferred)} of them inferred (clockgate$_N)")
    for clock in ("core_clk", "axi_clk"):
        behind = [r for r in clocked if r.clock == clock and r.gates]
        by_inferred = sum(1 for r in behind if any(gate.startswith("clockgate$") for gate in r.gates))
        table.append(f"  {clock}: {len(behind) - by_inferred} behind RTL gates only, "
                     f"{by_inferred} behind an inferred gate")

    lines = [f"Clock gating of {arguments.netlist}", ""] + table
    if tied:
        lines.append(f"registers with a tied clock, left out: {len(tied)} "
                     f"({' '.join(compress([register_name(r.instance) for r in tied])[:2])} ...)")
    if macros:
        lines.append(f"macros, not registers: {', '.join(macros)}")
    lines.append("")

    forms = defaultdict(int)
    for register in holding:
        forms[register.form] += 1
    lines.append(f"Registers that hold under a load enable: {len(holding)}, "
                 f"{len(gated_holding)} of them behind a gate")
    lines.append(f"Registers whose D is their own Q: {len(frozen)}")
    lines.append("Cell driving D, and the cone depth where the hold was found:")
    for form, count in sorted(forms.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {count:6d}  {form}")
    lines.append("")

    lines.append(f"Ungated banks of {SMALLEST_BANK} or more: {len(listed)} banks, "
                 f"{sum(bank['size'] for bank in listed)} registers")
    for bank in listed:
        lines.append(f"BANK {bank['clock']} {' '.join(bank['units'])}: {bank['size']} registers")
        lines.append(f"  {enable_text(bank)}")
        lines.append(f"  forms: {', '.join(bank['forms'])}")
        shown = compress(bank["names"])
        more = f" ... ({len(shown) - 12} more groups)" if len(shown) > 12 else ""
        lines.append("  registers: " + " ".join(shown[:12]) + more)
        lines.append(f"  reason: {bank['reason'] or 'NONE'}")
    lines.append(f"Ungated hold registers in groups of fewer than {SMALLEST_BANK}: "
                 f"{sum(small.values())}{by_unit(small)}")
    lines.append(f"Ungated hold registers that no {LONGEST_ENABLE} nets force, not grouped: "
                 f"{sum(wide.values())}{by_unit(wide)}")
    lines.append("")

    for text, _, _ in reasons:
        if text not in used:
            lines.append(f"reason row {text!r} matches no ungated bank")
    lines.append("")

    lines.append("Cross-check against the $_DFFE_ names of synthesis, ungated registers only")
    lines.append(f"  named enable, no hold found: {len(named_not_found)}")
    for name in compress([register_name(r.instance) for r in named_not_found])[:20]:
        lines.append(f"    {name}")
    lines.append(f"  hold found, not named enable: {len(found_not_named)}")
    for name in compress([register_name(r.instance) for r in found_not_named])[:20]:
        lines.append(f"    {name}")
    lines.append("")

    failures = []
    for bank in unexplained:
        failures.append(f"UNGATED BANK WITHOUT REASON: {bank['clock']} {' '.join(bank['units'])}, "
                        f"{bank['size']} registers: {' '.join(compress(bank['missing'])[:6])}")
    if unexplained:
        failures.append(f"FAIL {len(unexplained)} ungated banks of {SMALLEST_BANK} or more have no reason")
    else:
        failures.append(f"PASS every ungated bank of {SMALLEST_BANK} or more has a reason")
    with open(os.path.join(arguments.out, "gating.txt"), "w") as report:
        report.write("\n".join(lines + failures) + "\n")
    print("\n".join(table + [""] + failures))
    print(f"report in {os.path.join(arguments.out, 'gating.txt')}")
    return 1 if unexplained else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"ERROR {error}")
        sys.exit(2)
