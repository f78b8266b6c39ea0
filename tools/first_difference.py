#!/usr/bin/env python3
"""First frame at which a rejected equivalence job parts its two designs.

Many inner nets of the checker's trace do not follow from their drivers, so
both netlists are simulated again from the trace's inputs, macro outputs and
start values, and only what that run reproduces is named.
"""

import argparse
import heapq
import json
import re
import sys
from pathlib import Path

import yaml


class Refused(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(([^()]*)\)\s*(\{|;)'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(\})', re.S)
STATE_KEYS = ("clocked_on", "next_state", "clear", "preset", "enable", "data_in")
GATE_ROLES = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")


def read_liberty(path, cells):
    text = Path(path).read_text(errors="replace")
    stack = []
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        group, arguments, opener, attribute, value, closer = token.groups()
        if closer:
            if stack and stack.pop()[0] == "cell":
                cell = None
            continue
        if group and opener == "{":
            name = arguments.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "state": None, "gate": None, "box": False})
            elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                cell["pins"][name] = {"direction": None, "function": None, "role": None}
            elif cell is not None and group in ("ff", "latch") and len(stack) == 3:
                names = [part.strip().strip('"') for part in arguments.split(",")]
                cell["state"] = {"kind": group, "names": names}
            elif cell is not None and group == "memory":
                cell["box"] = True
            continue
        if not attribute or cell is None:
            continue
        value = value.strip().strip('"')
        where = stack[-1][0] if stack else None
        if attribute == "clock_gating_integrated_cell":
            cell["gate"] = value
        elif where in ("ff", "latch") and attribute in STATE_KEYS:
            cell["state"][attribute] = value
        elif where in ("pin", "bus") and len(stack) == 3:
            pin = cell["pins"][stack[-1][1]]
            if attribute in ("direction", "function"):
                pin[attribute] = value
            elif attribute in GATE_ROLES and value == "true":
                pin["role"] = attribute
    return cells


FUNCTION_TOKEN = re.compile(r"[A-Za-z_]\w*|[!'&*|+^()01]")


def expression(function, name_of):
    """Python text of a Liberty function, with name_of giving each pin's text."""
    items = FUNCTION_TOKEN.findall(function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def either():
        nonlocal position
        text = exclusive()
        while peek() in ("|", "+"):
            position += 1
            text = f"({text} | {exclusive()})"
        return text

    def exclusive():
        nonlocal position
        text = both()
        while peek() == "^":
            position += 1
            text = f"({text} ^ {both()})"
        return text

    def both():
        nonlocal position
        text = single()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                position += 1
            text = f"({text} & {single()})"
        return text

    def single():
        nonlocal position
        item = peek()
        position += 1
        if item == "!":
            text = f"(1 ^ {single()})"
        elif item == "(":
            text = either()
            position += 1
        elif item in ("0", "1"):
            text = item
        elif item is None:
            raise Refused(f"the function {function} ends early")
        else:
            text = name_of(item)
        while peek() == "'":
            position += 1
            text = f"(1 ^ {text})"
        return text

    text = either()
    if position != len(items):
        raise Refused(f"cannot read the function {function}")
    return text


# NETLISTS
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|.)", re.S)


def constant_bits(word):
    size, rest = word.split("'")
    rest = rest.strip().lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        return ["x"] * int(size)
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in reversed(range(int(size)))]


def constant_value(word):
    return int("".join(constant_bits(word)).replace("x", "0") or "0", 2) if "'" in word else int(word)


class Module:
    """One flat module: declarations, assigns and cells, with nets as bits."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.cells = []
        text = Path(path).read_text(errors="replace")
        self.parse([found for found in VERILOG_TOKEN.findall(text) if found])

    def bits(self, name, select=None):
        """Bit names, most significant first."""
        name = name[1:] if name.startswith("\\") else name
        if select is None:
            if name not in self.ranges:
                return [name]
            select = self.ranges[name]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, items, start):
        item = items[start]
        if item == "{":
            position = start + 1
            if re.fullmatch(r"\d+", items[position]) and items[position + 1] == "{":
                count = int(items[position])
                inner, position = self.expression(items, position + 1)
                return inner * count, position + 1
            result = []
            while True:
                part, position = self.expression(items, position)
                result += part
                if items[position] == "}":
                    return result, position + 1
                if items[position] != ",":
                    raise Refused(f"{self.path}: unexpected {items[position]} in a concatenation")
                position += 1
        if "'" in item:
            return constant_bits(item), start + 1
        if re.fullmatch(r"\d+", item):
            return constant_bits(f"32'd{item}"), start + 1
        position = start + 1
        select = None
        if position < len(items) and items[position] == "[":
            high = int(items[position + 1])
            low = high
            if items[position + 2] == ":":
                low = int(items[position + 3])
                position += 2
            position += 3
            select = (high, low)
        return self.bits(item, select), position

    def parse(self, items):
        position = 0
        while position < len(items):
            word = items[position]
            if word == "module":
                while items[position] != ";":
                    position += 1
                position += 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire", "reg"):
                position += 1
                while items[position] in ("wire", "reg", "signed"):
                    position += 1
                declared = None
                if items[position] == "[":
                    declared = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name = items[position].lstrip("\\")
                        if declared is not None:
                            self.ranges[name] = declared
                        if word == "input":
                            self.inputs.append(name)
                        elif word == "output":
                            self.outputs.append(name)
                    position += 1
                position += 1
            elif word == "assign":
                target, position = self.expression(items, position + 1)
                source, position = self.expression(items, position + 1)
                if len(target) != len(source):
                    source = (["0"] * len(target) + source)[-len(target):]
                self.assigns.append((target, source))
                position += 1
            else:
                position = self.cell(items, position)

    def cell(self, items, position):
        kind = items[position].lstrip("\\")
        position += 1
        parameters = {}
        if items[position] == "#":
            position += 2
            while items[position] != ")":
                if items[position] == ".":
                    key = items[position + 1]
                    position += 3
                    value = []
                    while items[position] != ")":
                        value.append(items[position])
                        position += 1
                    parameters[key] = constant_value("".join(value)) if value else 0
                position += 1
            position += 1
        name = items[position].lstrip("\\")
        position += 1
        if items[position] != "(":
            raise Refused(f"{self.path}: cannot read the statement at {kind} {name}")
        position += 1
        pins = {}
        while items[position] != ")":
            if items[position] == ".":
                pin = items[position + 1].lstrip("\\")
                position += 3
                if items[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = self.expression(items, position)
            position += 1
        self.cells.append((kind, name, parameters, pins))
        return position + 2


# SIMULATION
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
WORD_REGISTERS = ("$dff", "$adff", "$dffe", "$adffe")


def pack(slots):
    """Python text of the number that the bits hold, least significant first."""
    terms = []
    for shift, slot in enumerate(slots):
        terms.append(f"v[{slot}]" if shift == 0 else f"v[{slot}] << {shift}")
    return "(" + " | ".join(terms) + ")" if terms else "0"


def signed(text, width):
    return f"({text} - (({text} >> {width - 1} & 1) << {width}))" if width else "0"


class Design:
    """A netlist as straight-line Python over one list of bits."""

    def __init__(self, module, library, scope):
        self.module = module
        self.library = library
        self.scope = scope
        self.slot = {"0": 0, "1": 1, "x": 2}
        self.driven = set()
        self.statements = []
        self.registers = {}
        self.shown = {}
        self.feeds = {}
        self.transparent = set()
        self.clocked = []
        self.clears = []
        self.latches = []
        self.boxes = []
        for name in module.inputs:
            for bit in module.bits(name):
                self.drive(bit)
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.statements.append(([self.drive(left)], [self.at(right)], f"v[{self.at(left)}] = v[{self.at(right)}]"))
        for kind, name, parameters, pins in module.cells:
            if kind.startswith("$"):
                self.word_cell(kind, name, parameters, pins)
            elif kind in library:
                self.library_cell(kind, name, library[kind], pins)
            else:
                raise Refused(f"{scope}: no library holds the cell {kind} of {name}")
        self.compile()

    def at(self, bit):
        if bit not in self.slot:
            self.slot[bit] = len(self.slot)
        return self.slot[bit]

    def drive(self, bit):
        slot = self.at(bit)
        if slot < 3:
            raise Refused(f"{self.scope}: a constant is driven")
        if slot in self.driven:
            raise Refused(f"{self.scope}: {bit} has more than one driver")
        self.driven.add(slot)
        return slot

    # WORD CELLS OF THE REFERENCE
    def word_cell(self, kind, name, parameters, pins):
        if kind in WORD_REGISTERS:
            self.word_register(kind, name, parameters, pins)
            return
        outputs = [self.drive(bit) for bit in reversed(pins["Y"])]
        inputs = {pin: [self.at(bit) for bit in reversed(bits)] for pin, bits in pins.items() if pin != "Y"}
        a_width = len(inputs.get("A", []))
        b_width = len(inputs.get("B", []))
        y_width = len(outputs)
        mask = (1 << y_width) - 1
        both_signed = parameters.get("A_SIGNED", 0) and parameters.get("B_SIGNED", 0)
        a = pack(inputs.get("A", []))
        b = pack(inputs.get("B", []))
        if kind not in ("$not", "$neg", "$pos") and not kind.startswith("$reduce") and kind != "$logic_not":
            a_value = signed(a, a_width) if both_signed else a
        else:
            a_value = signed(a, a_width) if parameters.get("A_SIGNED", 0) else a
        b_value = signed(b, b_width) if both_signed else b
        binary = {"$and": "&", "$or": "|", "$xor": "^", "$add": "+", "$sub": "-", "$mul": "*"}
        compare = {"$eq": "==", "$ne": "!=", "$eqx": "==", "$nex": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
        if kind in binary:
            result = f"({a_value} {binary[kind]} {b_value}) & {mask}"
        elif kind == "$xnor":
            result = f"~({a_value} ^ {b_value}) & {mask}"
        elif kind == "$not":
            result = f"~{a_value} & {mask}"
        elif kind == "$neg":
            result = f"-{a_value} & {mask}"
        elif kind == "$pos":
            result = f"{a_value} & {mask}"
        elif kind in compare:
            result = f"int({a_value} {compare[kind]} {b_value})"
        elif kind == "$reduce_and":
            result = f"int({a} == {(1 << a_width) - 1})"
        elif kind in ("$reduce_or", "$reduce_bool"):
            result = f"int({a} != 0)"
        elif kind == "$reduce_xor":
            result = f"bin({a}).count('1') & 1"
        elif kind == "$reduce_xnor":
            result = f"1 ^ bin({a}).count('1') & 1"
        elif kind == "$logic_not":
            result = f"int({a} == 0)"
        elif kind == "$logic_and":
            result = f"int({a} != 0 and {b} != 0)"
        elif kind == "$logic_or":
            result = f"int({a} != 0 or {b} != 0)"
        elif kind == "$mux":
            result = f"({b} if v[{inputs['S'][0]}] else {a})"
        elif kind == "$pmux":
            width = parameters["WIDTH"]
            choices = inputs["S"]
            parts = inputs["B"]
            result = a
            for index in reversed(range(len(choices))):
                result = f"({pack(parts[index * width:(index + 1) * width])} if v[{choices[index]}] else {result})"
        elif kind in ("$shl", "$sshl"):
            result = f"({a_value if parameters.get('A_SIGNED', 0) else a} << {b}) & {mask}"
        elif kind == "$shr":
            result = f"({a} >> {b}) & {mask}"
        elif kind == "$sshr":
            result = f"({signed(a, a_width) if parameters.get('A_SIGNED', 0) else a} >> {b}) & {mask}"
        elif kind in ("$shift", "$shiftx"):
            shift = signed(b, b_width) if parameters.get("B_SIGNED", 0) else b
            result = f"(({a} >> {shift}) if {shift} >= 0 else ({a} << -{shift})) & {mask}"
        else:
            raise Refused(f"{self.scope}: the word cell {kind} of {name} is not simulated")
        text = f"t = {result}\n" + "\n".join(
            f"v[{slot}] = t >> {shift} & 1" if shift else f"v[{slot}] = t & 1" for shift, slot in enumerate(outputs))
        sources = sorted({slot for slots in inputs.values() for slot in slots})
        self.statements.append((outputs, sources, text))

    def word_register(self, kind, name, parameters, pins):
        clock = self.at(pins["CLK"][0])
        rising = parameters.get("CLK_POLARITY", 1)
        data = [self.at(bit) for bit in reversed(pins["D"])]
        enable = self.at(pins["EN"][0]) if "EN" in pins else None
        enable_level = parameters.get("EN_POLARITY", 1)
        reset = self.at(pins["ARST"][0]) if "ARST" in pins else None
        reset_level = parameters.get("ARST_POLARITY", 1)
        reset_value = parameters.get("ARST_VALUE", 0)
        for offset, bit in enumerate(reversed(pins["Q"])):
            state = self.drive(bit)
            self.registers[bit] = state
            load = f"prev[{data[offset]}]"
            if enable is not None:
                load = f"({load} if prev[{enable}] == {enable_level} else prev[{state}])"
            self.clocked.append((clock, rising, state, load))
            self.feeds[state] = [data[offset], clock] + ([enable] if enable is not None else [])
            if reset is not None:
                self.clears.append((reset, reset_level, state, reset_value >> offset & 1))

    # LIBRARY CELLS
    def library_cell(self, kind, name, cell, pins):
        if cell["box"]:
            outputs = {}
            for pin, bits in pins.items():
                view = cell["pins"].get(pin)
                if view and view["direction"] == "output":
                    outputs[pin] = [self.drive(bit) for bit in reversed(bits)]
            self.boxes.append((name, kind, outputs))
            return
        slots = {pin: self.at(bits[0]) for pin, bits in pins.items() if len(bits) == 1}
        state = None
        if cell["gate"] or cell["state"]:
            state = self.drive(f"{name}:state")
        if cell["gate"]:
            self.clock_gate(name, cell, pins, slots, state)
            return
        names = cell["state"]["names"] if cell["state"] else []

        def name_of(item):
            if item in names:
                return f"v[{state}]" if item == names[0] else f"(1 ^ v[{state}])"
            if item not in slots:
                raise Refused(f"{self.scope}: {name} has no net on {item}")
            return f"v[{slots[item]}]"

        for pin, view in cell["pins"].items():
            if view["direction"] != "output" or pin not in slots or not view["function"]:
                continue
            output = self.drive(pins[pin][0])
            if view["function"] in names and state not in self.shown:
                self.shown[state] = (pins[pin][0], view["function"] != names[0])
            text = expression(view["function"], name_of)
            sources = sorted({slots[item] for item in FUNCTION_TOKEN.findall(view["function"]) if item in slots})
            if state is not None and any(item in names for item in FUNCTION_TOKEN.findall(view["function"])):
                sources.append(state)
            self.statements.append(([output], sources, f"v[{output}] = {text}"))
        if not cell["state"]:
            return
        self.registers[SUFFIX.sub("", name)] = state

        def pins_of(*keys):
            return [slots[item] for key in keys for item in FUNCTION_TOKEN.findall(cell["state"][key]) if item in slots]

        if cell["state"]["kind"] == "latch":
            enable = expression(cell["state"]["enable"], name_of)
            data = expression(cell["state"]["data_in"], name_of)
            self.latches.append((state, enable, data, None))
            self.feeds[state] = pins_of("enable", "data_in")
            self.transparent.add(state)
            return
        clock = cell["state"]["clocked_on"]
        found = re.fullmatch(r"(!)?\s*(\w+)", clock)
        if not found or found[2] not in slots:
            raise Refused(f"{self.scope}: the clock {clock} of {name} is not a pin")

        def previous_of(item):
            return name_of(item).replace("v[", "prev[")

        load = expression(cell["state"]["next_state"], previous_of)
        self.clocked.append((slots[found[2]], 0 if found[1] else 1, state, load))
        self.feeds[state] = pins_of("next_state") + [slots[found[2]]]
        for key, value in (("clear", 0), ("preset", 1)):
            if key not in cell["state"]:
                continue
            control = re.fullmatch(r"(!)?\s*(\w+)", cell["state"][key])
            if not control or control[2] not in slots:
                raise Refused(f"{self.scope}: the {key} of {name} is not a pin")
            self.clears.append((slots[control[2]], 0 if control[1] else 1, state, value))

    def clock_gate(self, name, cell, pins, slots, state):
        if not cell["gate"].startswith("latch_posedge"):
            raise Refused(f"{self.scope}: the clock gate {name} is of kind {cell['gate']}")
        roles = {view["role"]: pin for pin, view in cell["pins"].items() if view["role"]}
        clock = slots[roles["clock_gate_clock_pin"]]
        enable = f"v[{slots[roles['clock_gate_enable_pin']]}]"
        if "clock_gate_test_pin" in roles and roles["clock_gate_test_pin"] in slots:
            enable = f"({enable} | v[{slots[roles['clock_gate_test_pin']]}])"
        output = self.drive(pins[roles["clock_gate_out_pin"]][0])
        self.statements.append(([output], [clock, state], f"v[{output}] = v[{clock}] & v[{state}]"))
        self.latches.append((state, f"(1 ^ v[{clock}])", enable, clock))
        self.feeds[state] = [slots[pin] for role, pin in roles.items() if role != "clock_gate_out_pin" and pin in slots]
        self.transparent.add(state)

    # PROGRAM
    def order(self, wanted=None):
        """Statements in the order of their drivers, or those behind the slots wanted."""
        driver = {}
        for index, (outputs, _, _) in enumerate(self.statements):
            for slot in outputs:
                driver[slot] = index
        if wanted is not None:
            needed = set()
            stack = [driver[slot] for slot in wanted if slot in driver]
            while stack:
                index = stack.pop()
                if index in needed:
                    continue
                needed.add(index)
                stack.extend(driver[slot] for slot in self.statements[index][1] if slot in driver)
        else:
            needed = set(range(len(self.statements)))
        placed = []
        mark = {}
        for start in sorted(needed):
            if start in mark:
                continue
            stack = [(start, iter(self.statements[start][1]))]
            mark[start] = 1
            while stack:
                index, sources = stack[-1]
                for slot in sources:
                    before = driver.get(slot)
                    if before is None or before not in needed:
                        continue
                    if mark.get(before) == 1:
                        raise Refused(f"{self.scope}: a loop runs through {self.statements[before][2][:60]}")
                    if before not in mark:
                        mark[before] = 1
                        stack.append((before, iter(self.statements[before][1])))
                        break
                else:
                    stack.pop()
                    mark[index] = 2
                    placed.append(index)
        return [self.statements[index][2] for index in placed]

    def compile(self):
        namespace = {}
        source = ["def evaluate(v):"] + ["    " + line for text in self.order() for line in text.split("\n")]
        clocks = {clock for clock, _, _, _ in self.clocked}
        source += ["def settle_clocks(v):", "    pass"]
        source += ["    " + line for text in self.order(clocks) for line in text.split("\n")]
        source += ["def load(prev, v):", "    pass"]
        by_clock = {}
        for clock, rising, state, load in self.clocked:
            by_clock.setdefault((clock, rising), []).append(f"v[{state}] = {load}")
        for (clock, rising), loads in by_clock.items():
            source.append(f"    if prev[{clock}] == {1 - rising} and v[{clock}] == {rising}:")
            source += ["        " + line for line in loads]
        source += ["def clear(v):", "    changed = False"]
        by_control = {}
        for control, level, state, value in self.clears:
            by_control.setdefault((control, level), []).append((state, value))
        for (control, level), states in by_control.items():
            source.append(f"    if v[{control}] == {level}:")
            for state, value in states:
                source.append(f"        if v[{state}] != {value}: v[{state}] = {value}; changed = True")
        source.append("    return changed")
        source += ["def hold(v):", "    changed = False"]
        for state, enable, data, clock in self.latches:
            source.append(f"    if {enable}:")
            source.append(f"        t = {data}")
            if clock is None:
                source.append(f"        if v[{state}] != t: v[{state}] = t; changed = True")
            else:
                source.append(f"        v[{state}] = t")
        source.append("    return changed")
        exec(compile("\n".join(source), f"<{self.scope}>", "exec"), namespace)
        self.evaluate = namespace["evaluate"]
        self.settle_clocks = namespace["settle_clocks"]
        self.load = namespace["load"]
        self.clear = namespace["clear"]
        self.hold = namespace["hold"]
        self.size = len(self.slot)

    def start(self):
        values = [0] * len(self.slot)
        values[1] = 1
        return values

    def step(self, prev, values):
        """One frame: the clock edges from prev, then the settled logic."""
        if prev is not None:
            self.settle_clocks(values)
            self.load(prev, values)
        for _ in range(8):
            self.evaluate(values)
            changed = self.clear(values)
            changed = self.hold(values) or changed
            if not changed:
                return
        raise Refused(f"{self.scope}: the clears and latches do not settle")

    def cone(self, slots):
        """Registers that the slots read within one frame, through the latches of clock gates."""
        if not hasattr(self, "sources"):
            self.sources = {}
            for outputs, sources, _ in self.statements:
                for slot in outputs:
                    self.sources[slot] = sources
            self.owner = {state: name for name, state in self.registers.items() if state not in self.transparent}
        found = set()
        seen = set()
        stack = list(slots)
        while stack:
            slot = stack.pop()
            if slot in seen:
                continue
            seen.add(slot)
            if slot in self.owner:
                found.add(self.owner[slot])
            elif slot in self.transparent:
                stack.extend(self.feeds[slot])
            else:
                stack.extend(self.sources.get(slot, ()))
        return found


# TRACE
class Trace:
    """Inputs and macro outputs of every frame, and every value where the run starts."""

    def __init__(self, path, golden, candidate, reset):
        self.path = path
        self.codes = {}
        boxes = {"golden": [], "candidate": []}
        scope = None
        with open(path) as trace:
            for line in trace:
                if line.startswith("$scope"):
                    scope = line.split()[2]
                    boxes.setdefault(scope, [])
                    seen = set()
                elif line.startswith("$var"):
                    fields = line.split()
                    name = fields[4]
                    if name.startswith("$box.cell:"):
                        pin = name[name.index(":") + 1:].split(".", 1)[1]
                        if pin in seen or not boxes[scope]:
                            boxes[scope].append({})
                            seen = set()
                        seen.add(pin)
                        boxes[scope][-1][pin] = fields[3]
                    else:
                        self.codes.setdefault((scope, name), fields[3])
                elif line.startswith("$enddefinitions"):
                    break
            else:
                raise Refused(f"{path} has no definitions")
            if not ({"golden", "candidate"} <= {scope for scope, _ in self.codes}):
                raise Refused(f"{path} lacks the scopes golden and candidate")
            self.inputs = [(self.codes[("golden", bit)], golden.slot[bit], candidate.slot.get(bit))
                           for name in golden.module.inputs for bit in golden.module.bits(name)
                           if ("golden", bit) in self.codes]
            if not self.inputs:
                raise Refused(f"{path} holds none of the inputs")
            self.reset = [(self.codes[("golden", name)], str(level)) for name, level in reset.items()]
            self.box_values = self.macros(boxes["golden"], golden, candidate)
            self.wanted = {code for code, _, _ in self.inputs} | {code for _, _, code in self.box_values}
            self.frames = []
            self.begin = None
            values = {}
            frame = None
            for line in trace:
                head = line[0]
                if head == "#":
                    if frame is not None:
                        self.keep(frame, values)
                    frame = int(line[1:])
                    changes = 0
                elif head in "01xz":
                    values[line[1:].strip()] = head
                    changes += 1
                elif head == "b":
                    raise Refused(f"{path} holds vectors, which are not read here")
            if frame is None:
                raise Refused(f"{path} holds no frame")
            self.keep(frame, values)
            self.empty_end = changes == 0
            if self.begin is None:
                raise Refused(f"{path}: the reset {reset} is never released")

    def macros(self, groups, golden, candidate):
        """Slots of the macros' outputs, taken by both designs in the reference's order of instances."""
        if len(groups) != len(golden.boxes):
            raise Refused(f"{self.path} holds the outputs of {len(groups)} macros, the reference has {len(golden.boxes)}")
        names = [name for name, _, _ in golden.boxes]
        found = []
        for design in (golden, candidate):
            for name, _, outputs in design.boxes:
                if name not in names:
                    raise Refused(f"{design.scope} has the macro {name}, which the reference lacks")
                group = groups[names.index(name)]
                for pin, slots in outputs.items():
                    for bit, slot in enumerate(slots):
                        code = group.get(f"{pin}[{bit}]") or group.get(pin)
                        if code is not None:
                            found.append((design.scope, slot, code))
        return found

    def keep(self, frame, values):
        if frame != len(self.frames):
            raise Refused(f"{self.path}: frame {frame} follows frame {len(self.frames) - 1}")
        self.frames.append({code: values[code] for code in self.wanted if code in values})
        if self.begin is None and all(values.get(code) != level for code, level in self.reset):
            self.begin = frame
            self.start = dict(values)

    def value(self, scope, net, inverted=False):
        """Value of a net where the run starts."""
        return (1 if self.start.get(self.codes.get((scope, net))) == "1" else 0) ^ inverted

    def apply(self, frame, golden_values, candidate_values):
        values = self.frames[frame]
        for code, golden_slot, candidate_slot in self.inputs:
            bit = 1 if values.get(code) == "1" else 0
            golden_values[golden_slot] = bit
            if candidate_slot is not None:
                candidate_values[candidate_slot] = bit
        for scope, slot, code in self.box_values:
            (golden_values if scope == "golden" else candidate_values)[slot] = 1 if values.get(code) == "1" else 0


# COMPARISON
def points(golden, candidate, kinds):
    """Registers, output bits and macro input pins that both designs hold."""
    found = []
    for name in sorted(set(golden.registers) & set(candidate.registers)):
        found.append((name, "register", golden.registers[name], candidate.registers[name]))
    for name in golden.module.outputs:
        for bit in golden.module.bits(name):
            if bit in candidate.slot:
                found.append((bit, "port", golden.slot[bit], candidate.slot[bit]))
    pins = {}
    for design in (golden, candidate):
        for kind, name, _, connections in design.module.cells:
            cell = design.library.get(kind)
            if not cell or not cell["box"]:
                continue
            for pin, bits in connections.items():
                view = cell["pins"].get(pin)
                if not view or view["direction"] != "input" or not bits:
                    continue
                for offset, bit in enumerate(bits):
                    label = f"{name}.{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else f"{name}.{pin}"
                    pins.setdefault(label, {})[design.scope] = design.slot[bit]
                    pins[label]["kind"] = f"{kind}.{label[len(name) + 1:]}"
    for label in sorted(pins):
        if "golden" in pins[label] and "candidate" in pins[label]:
            found.append((label, "pin", pins[label]["golden"], pins[label]["candidate"]))
            kinds[label] = pins[label]["kind"]
    return found


def words(labels, limit=24):
    groups = {}
    for label in labels:
        found = re.match(r"^(.*)\[(\d+)\]$", label)
        if found:
            groups.setdefault(found[1], []).append(int(found[2]))
        else:
            groups.setdefault(label, [])
    parts = []
    for name, bits in groups.items():
        if not bits:
            parts.append(name)
        else:
            parts.append(f"{name}[{','.join(str(bit) for bit in sorted(bits, reverse=True))}]")
    text = " ".join(parts[:limit])
    return text + (f" and {len(parts) - limit} more" if len(parts) > limit else "")


class History:
    """Register values of both designs at every frame of the run, by name."""

    def __init__(self, golden, candidate, begin):
        self.begin = begin
        self.names = sorted(set(golden.registers) | set(candidate.registers))
        self.golden = [golden.registers.get(name) for name in self.names]
        self.candidate = [candidate.registers.get(name) for name in self.names]
        self.position = {name: index for index, name in enumerate(self.names)}
        self.frames = []

    def keep(self, golden_values, candidate_values):
        self.frames.append((bytes(golden_values[slot] if slot is not None else 2 for slot in self.golden),
                            bytes(candidate_values[slot] if slot is not None else 2 for slot in self.candidate)))

    def differs(self, name, frame):
        index = self.position[name]
        left, right = self.frames[frame - self.begin]
        return left[index] != 2 and right[index] != 2 and left[index] != right[index]

    def onset(self, name, frame):
        while frame > self.begin and self.differs(name, frame - 1):
            frame -= 1
        return frame


def trace_back(golden, candidate, history, slots, frame, limit=100000):
    """Earliest register whose difference reaches the slots at the frame, the path to it, and whether the search ended."""
    paired = set(golden.registers) & set(candidate.registers)
    start = sorted(name for name in golden.cone([slots[0]]) | candidate.cone([slots[1]])
                   if name in paired and history.differs(name, frame))
    queue = [(history.onset(name, frame), name) for name in start]
    came = dict.fromkeys(queue)
    heapq.heapify(queue)
    best = None
    for _ in range(limit):
        if not queue:
            break
        onset, name = heapq.heappop(queue)
        behind = set()
        for design in (golden, candidate):
            state = design.registers.get(name)
            if state is not None:
                behind |= design.cone(design.feeds.get(state, ()))
        causes = [other for other in sorted(behind) if other in paired and history.differs(other, onset - 1)]
        if not causes and (best is None or onset < best[0]):
            best = (onset, name)
        for other in causes:
            item = (history.onset(other, onset - 1), other)
            if item not in came:
                came[item] = (onset, name)
                heapq.heappush(queue, item)
    if best is None:
        return None, [], not queue
    path = [best]
    while came.get(path[-1]) is not None:
        path.append(came[path[-1]])
    return best, path, not queue


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("job", help="folder of the job, with job.yaml")
    parser.add_argument("--report", help="report in place of the job's own")
    parser.add_argument("--trace", help="trace in place of the job's own")
    options = parser.parse_args()

    folder = Path(options.job)
    job = yaml.safe_load((folder / "job.yaml").read_text())
    report_path = Path(options.report) if options.report else folder / job["report_json"]
    trace_path = Path(options.trace) if options.trace else folder / job["trace_vcd"]
    for path in (report_path, trace_path):
        if not path.is_file():
            raise Refused(f"{path} is missing")
    report = json.loads(report_path.read_text())
    if report.get("exit_code") != 1:
        raise Refused(f"the report ends with exit status {report.get('exit_code')}, not 1")
    differences = report.get("comparison", {}).get("differences")
    if not differences:
        raise Refused("the report lists no difference")
    reported = differences[0]
    print(f"report: {report.get('why', reported.get('golden'))}")

    library = {}
    for path in job["liberty_files"]:
        read_liberty(path if Path(path).is_absolute() else folder / path, library)
    files = [paths[0] if isinstance(paths, list) else paths for paths in job["input_paths"]]
    golden = Design(Module(folder / files[0]), library, "golden")
    candidate = Design(Module(folder / files[1]), library, "candidate")
    kinds = {}
    compared = points(golden, candidate, kinds)
    paired = sum(kind == "register" for _, kind, _, _ in compared)
    alone = sorted(set(candidate.registers) - set(golden.registers))
    print(f"registers paired by name: {paired}, reference alone: {len(set(golden.registers) - set(candidate.registers))}, "
          f"netlist alone: {len(alone)}" + (f" ({words(alone, 4)})" if alone else ""))
    if not paired:
        raise Refused("no register pairs by name")

    # The run starts where the job's reset ends. Paired registers start from
    # the reference's value there, since the checker chooses the value of a
    # register that the reset leaves unset after the reset, once for a pair.
    reset = (job.get("reset") or {}) if job.get("mode") in ("reset", "twoway", "replace") else {}
    trace = Trace(trace_path, golden, candidate, reset)
    begin = trace.begin
    # The trace closes with the time of a frame past the last, with no values.
    if trace.empty_end and reported.get("frames") == len(trace.frames) - 1:
        trace.frames.pop()
    if reported.get("frames") != len(trace.frames):
        raise Refused(f"the trace holds {len(trace.frames)} frames, the report {reported.get('frames')}")
    last = len(trace.frames) - 1
    golden_values = golden.start()
    candidate_values = candidate.start()
    for name, state in golden.registers.items():
        golden_values[state] = trace.value("golden", name)
    for name, state in candidate.registers.items():
        if name in golden.registers:
            candidate_values[state] = trace.value("golden", name)
        elif state in candidate.shown:
            candidate_values[state] = trace.value("candidate", *candidate.shown[state])
    print(f"reset released at frame {begin}")

    clocks = job.get("clock", [])
    clocks = [clocks] if isinstance(clocks, str) else list(clocks)
    edges = {clock: 0 for clock in clocks}
    counted = {}
    first = {}
    history = History(golden, candidate, begin)
    golden_prev = candidate_prev = None
    for frame in range(begin, len(trace.frames)):
        if golden_prev is not None:
            golden_values = list(golden_prev)
            candidate_values = list(candidate_prev)
        trace.apply(frame, golden_values, candidate_values)
        golden.step(golden_prev, golden_values)
        candidate.step(candidate_prev, candidate_values)
        history.keep(golden_values, candidate_values)
        for clock in clocks:
            slot = golden.slot[clock]
            if golden_prev is not None and golden_prev[slot] == 0 and golden_values[slot] == 1:
                edges[clock] += 1
        counted[frame] = dict(edges)
        differing = [(label, kind) for label, kind, left, right in compared
                     if golden_values[left] != candidate_values[right]]
        for kind in ("register", "port", "pin"):
            if kind not in first and any(found == kind for _, found in differing):
                first[kind] = (frame, [label for label, found in differing if found == kind])
        for label, _ in differing:
            first.setdefault(label, frame)
        golden_prev, candidate_prev = golden_values, candidate_values

    # A macro pin may be reported by cell and pin alone. It is then the one
    # pin of that name that differs in the last frame.
    point = reported.get("golden")
    slots = {label: (left, right) for label, _, left, right in compared}
    if point and point.startswith("$box.cell:"):
        named = [label for label, kind in kinds.items() if f"$box.cell:{kind}" == point
                 and golden_prev[slots[label][0]] != candidate_prev[slots[label][1]]]
        if not named:
            raise Refused(f"the simulation from the trace does not part the designs at {point} in frame {last}")
        if len(named) > 1:
            raise Refused(f"{len(named)} macro pins differ as {point} in frame {last}")
        print(f"{point} is {named[0]}")
        point = named[0]
    if point not in slots:
        raise Refused(f"the reported point {point} is none of the points compared here")
    left, right = slots[point]
    if golden_prev[left] == candidate_prev[right]:
        raise Refused(f"the simulation from the trace does not part the designs at {point} in frame {last}")
    print(f"reproduced: {point} differs at frame {last}")

    def when(frame):
        return f"frame {frame} (" + ", ".join(f"{clock} edge {count}" for clock, count in counted[frame].items()) + ")"

    titles = {"register": "registers", "port": "ports", "pin": "macro pins"}
    print(f"first difference: {when(min(first[kind][0] for kind in titles if kind in first))}")
    for kind, title in titles.items():
        if kind in first:
            print(f"first {title}: {when(first[kind][0])}: {words(first[kind][1])}")
        else:
            print(f"first {title}: none differ")

    # BEHIND THE REPORTED POINT
    frame = first[point]
    print(f"{point}: differs from {when(frame)}")
    for design, slot, title in ((golden, left, "reference"), (candidate, right, "netlist")):
        read = sorted(design.cone([slot]))
        shown = [name for name in read if name not in history.position or history.differs(name, frame)
                 or name not in golden.registers or name not in candidate.registers]
        print(f"{title} registers at {point}: {words(read, 8)}" + (f", differing or alone: {words(shown, 8)}" if shown else ""))
    root, path, ended = trace_back(golden, candidate, history, (left, right), frame)
    if not ended:
        print("the search behind the point stopped at its limit, so an earlier register may lie behind it")
    if root is None:
        alone = [(design, title, name) for design, slot, title in ((golden, left, "reference"), (candidate, right, "netlist"))
                 for name in sorted(design.cone([slot])) if name not in history.position
                 or name not in golden.registers or name not in candidate.registers]
        if not alone:
            print(f"first register behind {point}: none, the logic before it differs")
        for design, title, name in alone:
            loads = design.cone(design.feeds.get(design.registers[name], ()))
            print(f"first register behind {point}: {name} ({title} alone, loads {words(sorted(loads), 8)})")
    else:
        print("path: " + " <- ".join(f"{name} from {when(onset)}" for onset, name in reversed(path)))
        print(f"first register behind {point}: {root[1]}, {when(root[0])}")


if __name__ == "__main__":
    try:
        main()
    except (Refused, OSError, KeyError, ValueError, TypeError, IndexError, yaml.YAMLError) as problem:
        print(f"first_difference: {type(problem).__name__ if not isinstance(problem, Refused) else 'refused'}: {problem}",
              file=sys.stderr)
        sys.exit(1)
