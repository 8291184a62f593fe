#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


class Refused(Exception):
    pass


SPARE = re.compile(r"(^|/)spare_[^/]*$")
TIED_UNUSED = ("unobserved", "tied", "unused_pin")


# LIBERTY
# Only the attributes that give a cell's logic are read. Groups are found by name, not by
# nesting, which holds for the kit's files and the memories' (no pin groups inside a bus).
LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*"?([^)"]*)"?\s*[,)][^{;]*\{'
    r'|\b(direction|function|clock|next_state|clocked_on|clear|preset|clear_preset_var1|enable|data_in'
    r'|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin'
    r'|clock_gate_out_pin|bus_type|bit_from|bit_to)\s*:\s*("[^"]*"|[^;]*?)\s*;')


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    types = {}
    cell = pin = group = None
    type_name = None
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip()
            if kind == "cell":
                cell = {"pins": {}, "ff": None, "latch": None, "icg": None, "statetable": False,
                        "library": str(path)}
                cells[name] = cell
                pin = group = type_name = None
            elif kind == "type":
                type_name = name
                types[name] = {}
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                if "[" in name:
                    continue
                pin = {"direction": None, "function": None, "clock": False, "role": None, "width": None}
                cell["pins"][name] = pin
                group = None
            elif kind in ("ff", "latch"):
                group = {"vars": [part.strip() for part in name.split(",")]}
                cell[kind] = group
            elif kind == "statetable":
                cell["statetable"] = True
            continue
        key, value = match.group(3), match.group(4).strip().strip('"')
        if cell is None:
            if type_name is not None and key in ("bit_from", "bit_to"):
                types[type_name][key] = int(value)
            continue
        if key == "clock_gating_integrated_cell":
            cell["icg"] = value
        elif key in ("next_state", "clocked_on", "clear", "preset", "clear_preset_var1", "data_in") \
                or (key == "enable" and group is not None):
            if group is not None:
                group[key] = value
        elif pin is not None:
            if key == "direction":
                pin["direction"] = value
            elif key == "function":
                pin["function"] = value
            elif key == "clock":
                pin["clock"] = value == "true"
            elif key.startswith("clock_gate_") and value == "true":
                pin["role"] = key[len("clock_gate_"):-len("_pin")]
            elif key == "bus_type":
                pin["width"] = value
    for cell in cells.values():
        for pin in cell["pins"].values():
            if isinstance(pin["width"], str):
                bounds = types.get(pin["width"])
                if not bounds or "bit_from" not in bounds:
                    raise Refused(f"{path}: bus type {pin['width']} has no bounds")
                pin["width"] = (bounds["bit_from"], bounds["bit_to"])


def load_liberty(paths, cache):
    for path in paths:
        if not Path(path).is_file():
            raise Refused(f"no Liberty file {path}")
    stamp = [[str(path), os.stat(path).st_size, int(os.stat(path).st_mtime)] for path in paths]
    if cache.is_file():
        saved = json.loads(cache.read_text())
        if saved.get("stamp") == stamp:
            return saved["cells"]
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    cache.parent.mkdir(parents=True, exist_ok=True)
    partial = cache.with_name(f"{cache.name}.{os.getpid()}")
    partial.write_text(json.dumps({"stamp": stamp, "cells": cells}))
    partial.replace(cache)
    return cells


def cell_kind(name, cell, macro):
    if macro:
        return "macro"
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise Refused(f"clock gate {name} is {cell['icg']}")
        return "icg"
    if cell["ff"]:
        return "flop"
    if cell["latch"]:
        return "latch"
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["statetable"] or not outputs or any(pin["function"] is None for pin in outputs):
        raise Refused(f"no logic model for cell {name}")
    return "logic"


# FUNCTIONS
# A Liberty function becomes a Verilog expression over the names that `names` gives its variables.
FUNCTION_TOKEN = re.compile(r"\s*([()!'*&+|^]|[01]|[A-Za-z_][A-Za-z0-9_]*)")


def verilog_function(text, names):
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Refused(f"unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def primary():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "(":
            result = alternatives()
            if tokens[index] != ")":
                raise Refused(f"unbalanced function '{text}'")
            index += 1
            result = f"({result})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            if token not in names:
                raise Refused(f"function '{text}' names {token}")
            result = f"({names[token]})"
        else:
            raise Refused(f"unexpected '{token}' in function '{text}'")
        while tokens[index] == "'":
            index += 1
            result = f"(~{result})"
        return result

    # Liberty binds ^ tighter than AND, and AND tighter than OR.
    def parity():
        nonlocal index
        items = [primary()]
        while tokens[index] == "^":
            index += 1
            items.append(primary())
        return f"({' ^ '.join(items)})" if len(items) > 1 else items[0]

    def product():
        nonlocal index
        items = [parity()]
        while tokens[index] not in (None, ")", "+", "|"):
            if tokens[index] in ("*", "&"):
                index += 1
            items.append(parity())
        return f"({' & '.join(items)})" if len(items) > 1 else items[0]

    def alternatives():
        nonlocal index
        items = [product()]
        while tokens[index] in ("+", "|"):
            index += 1
            items.append(product())
        return " | ".join(items)

    result = alternatives()
    if tokens[index] is not None:
        raise Refused(f"trailing text in function '{text}'")
    return f"({result})"


# VERILOG
VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bB][01xXzZ_]+)|(\d+)|([()\[\]{}:;,.#]))", re.S)


def tokenize(path):
    text = Path(path).read_text()
    tokens, position, end = [], 0, len(text.rstrip())
    while position < end:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Refused(f"{path}: unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            tokens.append(("id", match.group(2)[1:]))
        elif match.group(3):
            tokens.append(("id", match.group(3)))
        elif match.group(4):
            tokens.append(("const", match.group(4)))
        elif match.group(5):
            tokens.append(("num", match.group(5)))
        else:
            tokens.append(("sym", match.group(6)))
    return tokens


def read_verilog(path, modules):
    if not Path(path).is_file():
        raise Refused(f"no netlist {path}")
    tokens = tokenize(path)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def take(kind=None, value=None):
        nonlocal index
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise Refused(f"{path}: expected {value or kind}, found {token[1]!r} (token {index})")
        index += 1
        return token[1]

    def expression(widths):
        if peek() == ("sym", "{"):
            take()
            bits = []
            while True:
                bits += expression(widths)
                if peek() == ("sym", ","):
                    take()
                    continue
                take("sym", "}")
                return bits
        if peek()[0] == "const":
            digits = take().split("'")[1][1:].replace("_", "")
            if set(digits) - set("01"):
                raise Refused(f"{path}: constant with x or z")
            return [f"'{digit}" for digit in digits]
        if peek() == ("sym", ")"):
            return []
        name = take("id")
        if peek() == ("sym", "["):
            take()
            high = int(take("num"))
            low = high
            if peek() == ("sym", ":"):
                take()
                low = int(take("num"))
            take("sym", "]")
            return [f"{name}[{bit}]" for bit in span(high, low)]
        if widths.get(name):
            return [f"{name}[{bit}]" for bit in span(*widths[name])]
        return [name]

    while index < len(tokens):
        take("id", "module")
        name = take("id")
        module = {"order": [], "directions": {}, "widths": {}, "instances": []}
        take("sym", "(")
        while peek() != ("sym", ")"):
            module["order"].append(take("id"))
            if peek() == ("sym", ","):
                take()
        take("sym", ")")
        take("sym", ";")
        while peek() != ("id", "endmodule"):
            word = take("id")
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("sym", "["):
                    take()
                    high = int(take("num"))
                    take("sym", ":")
                    width = (high, int(take("num")))
                    take("sym", "]")
                while True:
                    item = take("id")
                    module["widths"][item] = width
                    if word != "wire":
                        module["directions"][item] = word
                    if peek() == ("sym", ","):
                        take()
                        continue
                    break
                take("sym", ";")
                continue
            if word in ("assign", "reg", "always", "initial", "supply0", "supply1", "tri", "generate"):
                raise Refused(f"{path}: '{word}' in module {name} is not a plain netlist")
            label = take("id")
            if peek() == ("sym", "#"):
                raise Refused(f"{path}: parameters on {label}")
            pins = {}
            take("sym", "(")
            while peek() != ("sym", ")"):
                take("sym", ".")
                pin = take("id")
                take("sym", "(")
                pins[pin] = expression(module["widths"])
                take("sym", ")")
                if peek() == ("sym", ","):
                    take()
            take("sym", ")")
            take("sym", ";")
            module["instances"].append((word, label, pins))
        take("id", "endmodule")
        for port in module["order"]:
            if port not in module["directions"]:
                raise Refused(f"{path}: port {port} of {name} has no direction")
        modules[name] = module


def span(high, low):
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


def port_bits(module, port):
    width = module["widths"].get(port)
    return [f"{port}[{bit}]" for bit in span(*width)] if width else [port]


# FLAT MODEL
class Design:
    def __init__(self, modules, top, cells, macro_cells, clocks):
        self.net_names = []
        self.net_index = {}
        self.leaves = []          # [kind, cell, path, {pin: [net, ...]}]
        self.by_path = {}
        self.spare_outputs = {}   # net -> spare cell pin
        self.spare_cells = 0
        self.ports = []           # [(bit, direction, net)]
        self.cells = cells
        if top not in modules:
            raise Refused(f"no module {top}")
        module = modules[top]
        binding = {}
        for port in module["order"]:
            for bit in port_bits(module, port):
                binding[bit] = self.net(bit)
                self.ports.append((bit, module["directions"][port], binding[bit]))
        self.flatten(modules, top, "", binding, macro_cells)
        self.connect()
        self.trace_clocks(clocks)

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def flatten(self, modules, name, prefix, binding, macro_cells):
        def resolve(bit):
            if bit.startswith("'"):
                return self.net(bit)
            return binding[bit] if bit in binding else self.net(prefix + bit)

        for cell, label, pins in modules[name]["instances"]:
            path = prefix + label
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    if pin not in child["directions"]:
                        raise Refused(f"{path}: {cell} has no port {pin}")
                    targets = port_bits(child, pin)
                    if len(targets) != len(bits):
                        raise Refused(f"{path}: port {pin} has {len(targets)} bits, its connection {len(bits)}")
                    for target, bit in zip(targets, bits):
                        inner[target] = resolve(bit)
                self.flatten(modules, cell, path + "/", inner, macro_cells)
                continue
            if cell not in self.cells:
                raise Refused(f"{path}: no Liberty cell {cell}")
            model = self.cells[cell]
            # A spare cell is left out, as the ATPG leaves it out: its inputs load nothing.
            if SPARE.search(path):
                self.spare_cells += 1
                for pin, bits in pins.items():
                    if pin in model["pins"] and model["pins"][pin]["direction"] == "output":
                        self.spare_outputs.update((resolve(bit), f"{path}/{pin}") for bit in bits)
                continue
            kind = cell_kind(cell, model, cell in macro_cells)
            connected = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pin not in model["pins"]:
                    raise Refused(f"{path}: {cell} has no pin {pin}")
                width = model["pins"][pin]["width"]
                if len(bits) > 1 or width:
                    expected = len(span(*width)) if width else 1
                    if len(bits) != expected:
                        raise Refused(f"{path}: pin {pin} takes {expected} bits, its connection {len(bits)}")
                connected[pin] = [resolve(bit) for bit in bits]
            if path in self.by_path:
                raise Refused(f"two instances named {path}")
            self.by_path[path] = len(self.leaves)
            self.leaves.append([kind, cell, path, connected])

    def pin(self, leaf, name):
        return self.cells[self.leaves[leaf][1]]["pins"][name]

    def connect(self):
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        for bit, direction, net in self.ports:
            if direction == "input":
                self.driver[net] = ("port", bit)
            elif direction == "output":
                self.loads[net].append(("port", bit))
            else:
                raise Refused(f"inout port {bit}")
        for leaf, (kind, cell, path, pins) in enumerate(self.leaves):
            for pin, nets in pins.items():
                direction = self.pin(leaf, pin)["direction"]
                for bit, net in enumerate(nets):
                    if direction == "output":
                        if self.driver[net] is not None:
                            raise Refused(f"net {self.net_names[net]} has two drivers")
                        self.driver[net] = (leaf, pin, bit)
                    elif direction == "input":
                        self.loads[net].append((leaf, pin, bit))
                    else:
                        raise Refused(f"{path}: pin {pin} is {direction}")
        for name, net in self.net_index.items():
            if name.startswith("'"):
                if self.driver[net] is not None:
                    raise Refused(f"constant {name} is driven")
                self.driver[net] = ("constant", name[1])
        for net, pin in sorted(self.spare_outputs.items()):
            if self.driver[net] is not None or self.loads[net]:
                raise Refused(f"spare cell pin {pin} is on net {self.net_names[net]}, which other pins use")

    def inputs(self, leaf):
        for pin, nets in self.leaves[leaf][3].items():
            if self.pin(leaf, pin)["direction"] == "input":
                for bit, net in enumerate(nets):
                    yield pin, bit, net

    def outputs(self, leaf):
        for pin, nets in self.leaves[leaf][3].items():
            if self.pin(leaf, pin)["direction"] == "output":
                for bit, net in enumerate(nets):
                    yield pin, bit, net

    def is_clock_pin(self, leaf, pin):
        kind = self.leaves[leaf][0]
        model = self.pin(leaf, pin)
        if kind == "icg":
            return model["role"] == "clock"
        return kind in ("flop", "latch", "macro") and model["clock"]

    # Nets reached from the clock ports through logic and through clock gates' clock pins are
    # clock nets, which the cone evaluates twice: with the clocks low and with them high.
    def trace_clocks(self, clocks):
        self.clock_nets = set()
        by_name = {bit: net for bit, direction, net in self.ports if direction == "input"}
        stack = []
        for clock in clocks:
            if clock not in by_name:
                raise Refused(f"no clock port {clock}")
            stack.append(by_name[clock])
        self.clock_ports = set(stack)
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for load in self.loads[net]:
                leaf, pin = load[0], load[1]
                if leaf == "port":
                    continue
                kind = self.leaves[leaf][0]
                if kind == "logic" or (kind == "icg" and self.is_clock_pin(leaf, pin)):
                    stack.extend(net for _, _, net in self.outputs(leaf))


# FAULT LIST
FAULT_LINE = re.compile(r"fault (\S+) (DS|DT|PT|UD|AU|ND) (\S+) (\S+) ([01]) (\S+) (\d+)(?: (\S+))?")


def read_faults(path):
    if not Path(path).is_file():
        raise Refused(f"no fault list {path}")
    faults, header = [], False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if re.fullmatch(r"universe \d+ collapsed \d+ excluded \d+", line):
            header = True
            continue
        match = FAULT_LINE.fullmatch(line)
        if not match:
            raise Refused(f"{path}:{number}: unparsed line '{line}'")
        faults.append({"id": match.group(1), "class": match.group(2), "path": match.group(3),
                       "pin": match.group(4), "value": int(match.group(5)), "reason": match.group(8) or "-"})
    if not header:
        raise Refused(f"{path}: no universe line")
    return faults


# CONES
# A fault site is a net (stem) or one input pin of one instance (branch). The points that it can
# reach are the next states of flops and latches, the macros' input pins and the outputs.
def locate(design, fault):
    path, pin = fault["path"], fault["pin"]
    if path in design.by_path:
        leaf = design.by_path[path]
        bit = 0
        name = pin
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        pins = design.leaves[leaf][3]
        if match and match.group(1) in pins and design.pin(leaf, match.group(1))["width"]:
            name = match.group(1)
            order = list(span(*design.pin(leaf, name)["width"]))
            if int(match.group(2)) not in order:
                raise Refused(f"{path} has no pin {pin}")
            bit = order.index(int(match.group(2)))
        model = design.cells[design.leaves[leaf][1]]["pins"]
        if name not in model:
            raise Refused(f"{path} has no pin {pin}")
        direction = model[name]["direction"]
        if name not in pins:
            if direction == "output":
                return ("open", None)
            raise Refused(f"{path}: input {pin} is not connected")
        if direction == "output":
            return ("stem", pins[name][bit])
        return ("branch", (leaf, name, bit))
    for bit, direction, net in design.ports:
        if bit == path:
            if direction == "input":
                return ("stem", net)
            return ("branch", ("port", bit, 0))
    raise Refused(f"no instance or port {path}")


def observed_from(design, site):
    points, seen = set(), set()
    stack = []

    def reach(load):
        leaf = load[0]
        if leaf == "port":
            points.add(("port", load[1]))
            return
        kind = design.leaves[leaf][0]
        if kind in ("logic", "icg"):
            stack.extend(net for _, _, net in design.outputs(leaf))
        elif kind in ("flop", "latch"):
            points.add(("state", leaf))
        else:
            points.add(("macro", leaf, load[1], load[2]))

    if site[0] == "stem":
        stack.append(site[1])
    elif site[0] == "branch":
        reach(site[1])
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads[net]:
            reach(load)
    return points


def fanin(design, points):
    cells, sources, nets = set(), set(), set()
    stack = []
    for point in points:
        if point[0] == "port":
            stack.append(next(net for bit, _, net in design.ports if bit == point[1]))
        elif point[0] == "state":
            stack.extend(net for _, _, net in design.inputs(point[1]))
            sources.add(("state", point[1]))
        else:
            stack.append(design.leaves[point[1]][3][point[2]][point[3]])
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = design.driver[net]
        if driver is None:
            sources.add(("undriven", net))
        elif driver[0] == "port":
            sources.add(("port", net))
        elif driver[0] == "constant":
            continue
        else:
            leaf = driver[0]
            kind = design.leaves[leaf][0]
            if kind in ("logic", "icg"):
                if leaf not in cells:
                    cells.add(leaf)
                    stack.extend(net for _, _, net in design.inputs(leaf))
            elif kind in ("flop", "latch"):
                sources.add(("state", leaf))
            else:
                sources.add(("macro", net))
    return cells, sources, nets


# TIES
# Constants spread from tie cells and constant connections through logic. A difference passes a
# cell only where its output depends on the pin with the constant side inputs held, so a fault
# whose value a constant fixes, or whose every path a constant blocks, is confirmed without the
# checker.
class Ties:
    def __init__(self, design):
        self.design = design
        self.compiled = {}
        self.cache = {}

    def function(self, leaf, pin):
        design = self.design
        names = tuple(name for name, _, _ in design.inputs(leaf))
        key = (design.leaves[leaf][1], pin, names)
        if key not in self.compiled:
            arguments = {name: f"p{index}" for index, name in enumerate(names)}
            if design.leaves[leaf][0] == "icg":
                roles = {design.pin(leaf, name)["role"]: arguments[name] for name in names}
                body = f"{roles['clock']} & ({roles['enable']} | {roles['test']})"
            else:
                body = python_function(design.cells[design.leaves[leaf][1]]["pins"][pin]["function"], arguments)
            self.compiled[key] = (names, eval(f"lambda {', '.join(arguments.values()) or '_=0'}: {body}"))
        return self.compiled[key]

    def table(self, leaf, pin, constants, flipped=None):
        """The output over every value of the free inputs, with the flipped pin at 0 and at 1."""
        design = self.design
        names, function = self.function(leaf, pin)
        nets = {name: net for name, _, net in design.inputs(leaf)}
        free = [name for name in names if name != flipped and
                (nets[name] not in constants or nets[name] in design.clock_nets)]
        if len(free) > 12:
            return None
        width = 1 << len(free)
        mask = (1 << width) - 1
        columns = {}
        for index, name in enumerate(free):
            columns[name] = sum(1 << row for row in range(width) if (row >> index) & 1)
        results = []
        for level in ((0, mask) if flipped else (None,)):
            values = [level if name == flipped else columns[name] if name in columns else
                      (mask if constants[nets[name]] else 0) for name in names]
            results.append(function(*values) & mask)
        return results, mask

    def constants(self, free_net=None):
        if free_net in self.cache:
            return self.cache[free_net]
        design = self.design
        found = {}
        for net, driver in enumerate(design.driver):
            if driver and driver[0] == "constant" and net != free_net:
                found[net] = int(driver[1])
        queue = [leaf for leaf, item in enumerate(design.leaves) if item[0] == "logic"]
        waiting = set(queue)
        while queue:
            leaf = queue.pop()
            waiting.discard(leaf)
            for pin, _, net in design.outputs(leaf):
                if net in found or net == free_net:
                    continue
                result = self.table(leaf, pin, found)
                if result is None:
                    continue
                (value,), mask = result
                if value in (0, mask):
                    found[net] = int(value == mask)
                    for load in design.loads[net]:
                        if load[0] != "port" and design.leaves[load[0]][0] == "logic" and load[0] not in waiting:
                            waiting.add(load[0])
                            queue.append(load[0])
        self.cache[free_net] = found
        return found

    def blocked(self, leaf, pin, constants):
        design = self.design
        for out_pin, _, _ in design.outputs(leaf):
            result = self.table(leaf, out_pin, constants, flipped=pin)
            if result is None or result[0][0] != result[0][1]:
                return False
        return True

    def points(self, site, constants):
        """Observed points that a difference at the site can reach past the constants."""
        design = self.design
        points, seen, stack = set(), set(), []

        def reach(load):
            leaf = load[0]
            if leaf == "port":
                points.add(("port", load[1]))
                return
            kind = design.leaves[leaf][0]
            if kind in ("logic", "icg"):
                if not self.blocked(leaf, load[1], constants):
                    stack.extend(net for _, _, net in design.outputs(leaf))
            elif kind in ("flop", "latch"):
                points.add(("state", leaf))
            else:
                points.add(("macro", leaf, load[1], load[2]))

        if site[0] == "stem":
            stack.append(site[1])
        elif site[0] == "branch":
            reach(site[1])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in design.loads[net]:
                reach(load)
        return points


def site_net(design, site):
    if site[0] == "stem":
        return site[1]
    if site[0] == "branch" and site[1][0] != "port":
        leaf, pin, bit = site[1]
        return design.leaves[leaf][3][pin][bit]
    return None


def confirm_tied(design, ties, simulator, fault):
    """A tied or unused fault is confirmed by the graph search alone, and by simulation where drawn."""
    start = time.monotonic()
    record = dict(fault, points=0, cells=0, verdict="error", detail="", seconds=0.0, simulated=None)
    try:
        site = locate(design, fault)
        net = site_net(design, site)
        plain = observed_from(design, site)
        constants = ties.constants()
        if net is not None and net in constants and constants[net] != fault["value"]:
            constants = ties.constants(free_net=net)
        if not plain:
            record["verdict"] = "unobserved"
            record["detail"] = "no path to an observed point"
        elif net is not None and constants.get(net) == fault["value"]:
            record["verdict"] = "tied"
            record["detail"] = f"the net is held at {fault['value']}"
        elif not ties.points(site, constants):
            record["verdict"] = "tied"
            record["detail"] = "every path is blocked by a constant"
        else:
            record["points"] = len(plain)
            record["detail"] = f"given as {fault['reason']}, but a difference reaches {len(plain)} points"
        if simulator and record["verdict"] != "error":
            record["simulated"] = simulator.differences(site, fault["value"])
            if record["simulated"]:
                point, patterns = record["simulated"][0]
                record["verdict"] = "error"
                record["detail"] = f"simulation differs at {describe(design, point)} in {patterns} patterns"
    except Refused as error:
        record["detail"] = str(error)
    except Exception as error:
        record["detail"] = f"crash: {type(error).__name__}: {error}"
    record["seconds"] = round(time.monotonic() - start, 1)
    return record


# RANDOM SIMULATION
# The whole flat design runs random patterns with and without the fault, as a check that does
# not rest on the cone: a difference here where the cone's proof says equivalent is an error.
# Values are bit-parallel integers, one bit a pattern, so ~ needs the final mask.
def python_function(text, names):
    return verilog_function(text, names).replace("1'b1", "(-1)").replace("1'b0", "0")


def select(condition, then, otherwise):
    return f"((({condition}) & ({then})) | (~({condition}) & ({otherwise})))"


class Simulator:
    def __init__(self, design, patterns, seed):
        self.design = design
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.compiled = {}
        self.order = self.levelize()
        self.points = []
        for leaf, (kind, cell, path, pins) in enumerate(design.leaves):
            if kind in ("flop", "latch"):
                self.points.append(("state", leaf))
            elif kind == "macro":
                for pin, bit, net in design.inputs(leaf):
                    self.points.append(("macro", leaf, pin, bit))
        self.points += [("port", bit) for bit, direction, _ in design.ports if direction == "output"]
        self.sources = {}
        for net, driver in enumerate(design.driver):
            if driver is None or driver[0] == "port":
                self.sources[net] = self.random.getrandbits(patterns)
            elif driver[0] == "constant":
                self.sources[net] = -1 if driver[1] == "1" else 0
            elif design.leaves[driver[0]][0] == "macro":
                self.sources[net] = self.random.getrandbits(patterns)
        self.states = {leaf: self.random.getrandbits(patterns)
                       for leaf, leaf_data in enumerate(design.leaves) if leaf_data[0] in ("flop", "latch")}
        self.good = self.observe(None)

    def levelize(self):
        design = self.design
        waiting, ready, order = {}, [], []
        for leaf, (kind, cell, path, pins) in enumerate(design.leaves):
            if kind not in ("logic", "icg"):
                continue
            count = 0
            for _, _, net in design.inputs(leaf):
                driver = design.driver[net]
                if driver and driver[0] not in ("port", "constant") and design.leaves[driver[0]][0] in ("logic", "icg"):
                    count += 1
            waiting[leaf] = count
            if count == 0:
                ready.append(leaf)
        while ready:
            leaf = ready.pop()
            order.append(leaf)
            for _, _, net in design.outputs(leaf):
                for load in design.loads[net]:
                    if load[0] != "port" and load[0] in waiting:
                        waiting[load[0]] -= 1
                        if waiting[load[0]] == 0:
                            ready.append(load[0])
        if len(order) != len(waiting):
            raise Refused(f"{len(waiting) - len(order)} cells sit on combinational loops")
        return [(leaf, [net for _, _, net in design.inputs(leaf)],
                 [(net, self.function(leaf, pin)) for pin, _, net in design.outputs(leaf)]) for leaf in order]

    def function(self, leaf, pin):
        design = self.design
        cell = design.leaves[leaf][1]
        key = (cell, pin, tuple(name for name, _, _ in design.inputs(leaf)))
        if key not in self.compiled:
            arguments = [f"p{index}" for index in range(len(key[2]))]
            names = dict(zip(key[2], arguments))
            if design.leaves[leaf][0] == "icg":
                roles = {design.pin(leaf, name)["role"]: names[name] for name in key[2]}
                body = f"{roles['clock']} & ({roles['enable']} | {roles['test']})"
            else:
                body = python_function(design.cells[cell]["pins"][pin]["function"], names)
            self.compiled[key] = eval(f"lambda {', '.join(arguments)}: {body}")
        return self.compiled[key]

    def evaluate(self, clock, stem, branch, value):
        design = self.design
        values = dict(self.sources)
        for net in design.clock_ports:
            values[net] = clock
        for leaf, state in self.states.items():
            model = design.cells[design.leaves[leaf][1]]
            group = model["ff"] or model["latch"]
            names = {group["vars"][0]: "s"}
            if len(group["vars"]) > 1:
                names[group["vars"][1]] = "~s"
            for pin, _, net in design.outputs(leaf):
                key = (model["pins"][pin]["function"], tuple(names.items()))
                if key not in self.compiled:
                    self.compiled[key] = eval(f"lambda s: {python_function(key[0], names)}")
                values[net] = self.compiled[key](state)
        constant = -1 if value else 0
        special = branch[0] if branch else None
        if stem is not None:
            values[stem] = constant
            driver = design.driver[stem]
            if driver and driver[0] not in ("port", "constant") and design.leaves[driver[0]][0] in ("logic", "icg"):
                special = driver[0]
        for leaf, inputs, outputs in self.order:
            arguments = [values[net] for net in inputs]
            if leaf == special:
                if branch:
                    position = [pin for pin, _, _ in design.inputs(leaf)].index(branch[1])
                    arguments[position] = constant
                for net, function in outputs:
                    values[net] = constant if net == stem else function(*arguments)
                continue
            for net, function in outputs:
                values[net] = function(*arguments)
        return values

    def observe(self, fault):
        stem = branch = None
        value = 0
        if fault:
            site, value = fault
            if site[0] == "stem":
                stem = site[1]
            elif site[0] == "branch":
                branch = site[1]
        low = self.evaluate(0, stem, branch, value)
        high = self.evaluate(-1, stem, branch, value)
        design = self.design
        constant = -1 if value else 0

        def pin_value(leaf, pin, bit, values):
            if branch == (leaf, pin, bit):
                return constant
            return values[design.leaves[leaf][3][pin][bit]]

        observed = []
        for point in self.points:
            if point[0] == "port":
                if branch == ("port", point[1], 0):
                    observed.append(constant)
                else:
                    observed.append(low[next(net for bit, _, net in design.ports if bit == point[1])])
            elif point[0] == "macro":
                _, leaf, pin, bit = point
                result = pin_value(leaf, pin, bit, low)
                if design.is_clock_pin(leaf, pin):
                    result ^= pin_value(leaf, pin, bit, high)
                observed.append(result)
            else:
                observed.extend(self.next_state(point[1], lambda pin, values: pin_value(point[1], pin, 0, values),
                                                low, high))
        return [item & self.mask for item in observed]

    def next_state(self, leaf, pin_value, low, high):
        design = self.design
        model = design.cells[design.leaves[leaf][1]]
        group = model["ff"] or model["latch"]
        pins = sorted(pin for pin in design.leaves[leaf][3] if design.pin(leaf, pin)["direction"] == "input")
        key = ("next", design.leaves[leaf][1], tuple(pins))
        if key not in self.compiled:
            names = {group["vars"][0]: "s"}
            if len(group["vars"]) > 1:
                names[group["vars"][1]] = "~s"
            low_names = dict(names, **{pin: f"l_{pin}" for pin in pins})
            high_names = dict(names, **{pin: f"h_{pin}" for pin in pins})
            if model["ff"]:
                clock = group["clocked_on"]
                result = select(f"l_{clock} ^ h_{clock}", python_function(group["next_state"], low_names), "s")
                clear = python_function(group["clear"], low_names) if "clear" in group else None
                preset = python_function(group["preset"], low_names) if "preset" in group else None
                if preset:
                    result = select(preset, "-1", result)
                if clear:
                    result = select(clear, "0", result)
                if clear and preset:
                    both = {"L": "0", "H": "-1"}[group["clear_preset_var1"]]
                    result = select(f"({clear}) & ({preset})", both, result)
                body = f"({result},)"
            else:
                data = python_function(group["data_in"], low_names)
                edge = select(python_function(group["enable"], low_names), data, "s")
                body = f"({edge}, {select(python_function(group['enable'], high_names), data, edge)})"
            arguments = ["s"] + [f"l_{pin}" for pin in pins] + [f"h_{pin}" for pin in pins]
            self.compiled[key] = eval(f"lambda {', '.join(arguments)}: {body}")
        values = [pin_value(pin, low) for pin in pins] + [pin_value(pin, high) for pin in pins]
        return self.compiled[key](self.states[leaf], *values)

    def differences(self, site, value):
        faulted = self.observe((site, value))
        found = []
        for point, good, bad in zip(self.expanded(), self.good, faulted):
            if good != bad:
                found.append((point, bin(good ^ bad).count("1")))
        return found

    def expanded(self):
        for point in self.points:
            if point[0] == "state" and self.design.leaves[point[1]][0] == "latch":
                yield ("edge",) + point[1:]
            yield point


# NETLIST WRITER
# Both copies of a cone come from one writer, so they share every port and instance name and
# differ only at the fault. Free inputs are ports, and every observed point is an output.
class Cone:
    def __init__(self, design, fault, site, dropped=()):
        self.design = design
        self.fault = fault
        self.site = site
        self.points = sorted((point for point in observed_from(design, site)
                              if describe(design, point) not in dropped), key=str)
        self.cells, self.sources, self.nets = fanin(design, self.points)
        self.names = []

    def net(self, net, phase=None):
        if net in self.design.clock_nets:
            if phase is None:
                raise Refused(f"clock net {self.design.net_names[net]} reaches a data pin in the cone")
            return f"n{net}_{phase}"
        return f"n{net}"

    def write(self, path, faulted):
        design = self.design
        value = f"1'b{self.fault['value']}"
        stem = self.site[1] if faulted and self.site[0] == "stem" else None
        branch = self.site[1] if faulted and self.site[0] == "branch" else None
        inputs, outputs, wires, body = [], [], [], []
        self.names = []

        def tied(net):
            return net == stem

        def drive(net, expression, phase=None):
            body.append(f"  assign {self.net(net, phase)} = {value if tied(net) else expression};")

        def at_pin(leaf, pin, bit, phase=None):
            if branch == (leaf, pin, bit):
                return value
            nets = design.leaves[leaf][3].get(pin, [])
            if not nets:
                raise Refused(f"{design.leaves[leaf][2]}: pin {pin} is not connected")
            net = nets[bit]
            if tied(net):
                return value
            if design.driver[net] and design.driver[net][0] == "constant":
                return f"1'b{design.driver[net][1]}"
            if phase is not None and net not in design.clock_nets:
                raise Refused(f"{design.leaves[leaf][2]}: clock pin {pin} is not reached from a clock port")
            return self.net(net, phase)

        for net in sorted(self.nets):
            if design.driver[net] and design.driver[net][0] == "constant":
                continue
            for phase in (0, 1) if net in design.clock_nets else (None,):
                wires.append(self.net(net, phase))

        # FREE INPUTS
        for source in sorted(self.sources, key=str):
            if source[0] == "state":
                leaf = source[1]
                name = f"s{leaf}"
                inputs.append(name)
                self.names.append((name, "state", f"{design.leaves[leaf][2]}.{self.variable(leaf)}"))
                self.state_outputs(leaf, name, drive)
            elif source[0] == "port" and source[1] in design.clock_ports:
                drive(source[1], "1'b0", 0)
                drive(source[1], "1'b1", 1)
            else:
                if source[1] in design.clock_nets:
                    raise Refused(f"clock net {design.net_names[source[1]]} has no clock port")
                name = f"i{source[1]}"
                inputs.append(name)
                self.names.append((name, source[0], design.net_names[source[1]]))
                drive(source[1], name)

        # LOGIC AND CLOCK GATES
        spare = 0
        for leaf in sorted(self.cells):
            kind, cell, _, pins = design.leaves[leaf]
            outs = list(design.outputs(leaf))
            clocked = any(net in design.clock_nets for _, _, net in outs)
            for phase in (0, 1) if clocked else (None,):
                suffix = "" if phase is None else f"_{phase}"
                if kind == "icg":
                    enable = " | ".join(at_pin(leaf, pin, 0) for pin in pins
                                        if design.pin(leaf, pin)["role"] in ("enable", "test"))
                    clock_pin = next(pin for pin in pins if design.pin(leaf, pin)["role"] == "clock")
                    for pin, bit, net in outs:
                        drive(net, f"{at_pin(leaf, clock_pin, 0, phase)} & ({enable})", phase)
                    continue
                connections = []
                for pin, nets in pins.items():
                    if design.pin(leaf, pin)["direction"] == "output":
                        if not nets or tied(nets[0]) or nets[0] not in self.nets:
                            spare += 1
                            wires.append(f"spare{spare}")
                            connections.append(f".{pin}(spare{spare})")
                        else:
                            connections.append(f".{pin}({self.net(nets[0], phase)})")
                    else:
                        clock = nets and nets[0] in design.clock_nets
                        connections.append(f".{pin}({at_pin(leaf, pin, 0, phase if clock else None)})")
                for pin, bit, net in outs:
                    if tied(net):
                        drive(net, value, phase)
                body.append(f"  {cell} c{leaf}{suffix} ({', '.join(connections)});")

        # OBSERVED POINTS
        for point in self.points:
            if point[0] == "port":
                name = f"o{len(outputs)}"
                net = next(net for bit, _, net in design.ports if bit == point[1])
                source = value if branch == ("port", point[1], 0) else self.net(net)
                outputs.append(name)
                self.names.append((name, "output", point[1]))
                body.append(f"  assign {name} = {source};")
            elif point[0] == "macro":
                _, leaf, pin, bit = point
                name = f"m{leaf}_{pin}_{bit}"
                if design.is_clock_pin(leaf, pin):
                    source = f"{at_pin(leaf, pin, bit, 0)} ^ {at_pin(leaf, pin, bit, 1)}"
                else:
                    source = at_pin(leaf, pin, bit)
                outputs.append(name)
                self.names.append((name, "macro pin", f"{design.leaves[leaf][2]} {pin} bit {bit}"))
                body.append(f"  assign {name} = {source};")
            else:
                for name, expression in self.next_state(point[1], at_pin):
                    outputs.append(name)
                    self.names.append((name, "next state", f"{design.leaves[point[1]][2]}.{self.variable(point[1])}"
                                       + (" at the edge" if name.startswith("e") else "")))
                    body.append(f"  assign {name} = {expression};")

        lines = [f"module cone ({', '.join(inputs + outputs)});"]
        lines += [f"  input {name};" for name in inputs]
        lines += [f"  output {name};" for name in outputs]
        lines += [f"  wire {name};" for name in wires]
        lines += body + ["endmodule", ""]
        Path(path).write_text("\n".join(lines))
        return len(inputs), len(outputs)

    def variable(self, leaf):
        model = self.design.cells[self.design.leaves[leaf][1]]
        return (model["ff"] or model["latch"])["vars"][0]

    def variables(self, leaf, state):
        model = self.design.cells[self.design.leaves[leaf][1]]
        group = model["ff"] or model["latch"]
        names = {group["vars"][0]: state}
        if len(group["vars"]) > 1:
            names[group["vars"][1]] = f"~{state}"
        return model, group, names

    def state_outputs(self, leaf, state, drive):
        model, group, names = self.variables(leaf, state)
        for pin, bit, net in self.design.outputs(leaf):
            if net in self.nets:
                drive(net, verilog_function(model["pins"][pin]["function"], names))

    # The flop captures where its clock pin sees an edge between the two phases. Clear and preset
    # act on the first state variable, as Liberty defines them.
    def next_state(self, leaf, at_pin):
        design = self.design
        model, group, names = self.variables(leaf, f"s{leaf}")
        pins = [pin for pin in design.leaves[leaf][3] if design.pin(leaf, pin)["direction"] == "input"]
        state = f"s{leaf}"
        for pin in pins:
            if design.is_clock_pin(leaf, pin):
                names[pin + "@0"] = at_pin(leaf, pin, 0, 0)
                names[pin + "@1"] = at_pin(leaf, pin, 0, 1)
            else:
                names[pin] = at_pin(leaf, pin, 0)
        if model["ff"]:
            clock = group.get("clocked_on", "")
            if not re.fullmatch(r"[A-Za-z_]\w*", clock) or clock not in pins:
                raise Refused(f"{design.leaves[leaf][1]}: clocked_on '{clock}' is not one pin")
            captured = f"(({names[clock + '@0']} ^ {names[clock + '@1']}) ? " \
                       f"{verilog_function(group['next_state'], names)} : {state})"
            clear = verilog_function(group["clear"], names) if "clear" in group else None
            preset = verilog_function(group["preset"], names) if "preset" in group else None
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1"}.get(group.get("clear_preset_var1"))
                if both is None:
                    raise Refused(f"{design.leaves[leaf][1]}: clear_preset_var1 is not L or H")
                captured = f"({clear} & {preset}) ? {both} : {clear} ? 1'b0 : {preset} ? 1'b1 : {captured}"
            elif clear:
                captured = f"{clear} ? 1'b0 : {captured}"
            elif preset:
                captured = f"{preset} ? 1'b1 : {captured}"
            return [(f"x{leaf}", captured)]
        if "clear" in group or "preset" in group:
            raise Refused(f"{design.leaves[leaf][1]}: latch with clear or preset")
        data = verilog_function(group["data_in"], names)
        open_low = {key: item for key, item in names.items() if "@" not in key}
        open_high = dict(open_low)
        for pin in pins:
            if design.is_clock_pin(leaf, pin):
                open_low[pin] = names[pin + "@0"]
                open_high[pin] = names[pin + "@1"]
        at_edge = f"({verilog_function(group['enable'], open_low)} ? {data} : {state})"
        after = f"({verilog_function(group['enable'], open_high)} ? {data} : {at_edge})"
        return [(f"e{leaf}", at_edge), (f"x{leaf}", after)]


# CHECKER RUNS
def confirm(design, simulator, fault, work, prover, budget, deadline, dropped):
    start = time.monotonic()
    record = dict(fault, points=0, cells=0, verdict="error", detail="", seconds=0.0, simulated=None)
    folder = work / f"fault_{re.sub(r'[^A-Za-z0-9_.-]', '_', fault['id'])}"
    try:
        site = locate(design, fault)
        cone = Cone(design, fault, site, dropped)
        record["points"], record["cells"] = len(cone.points), len(cone.cells)
        if simulator:
            record["simulated"] = simulator.differences(site, fault["value"])
            inside = set(cone.points)
            outside = [point for point, _ in record["simulated"]
                       if (("state",) + point[1:] if point[0] == "edge" else point) not in inside]
            if outside:
                raise Refused(f"simulation differs at {describe(design, outside[0])}, outside the cone")
        if not cone.points:
            record["verdict"] = "unobserved"
            record["detail"] = "no path to an observed point"
            return record
        inputs = folder / "inputs"
        inputs.mkdir(parents=True, exist_ok=True)
        _, good_outputs = cone.write(inputs / "good.v", False)
        _, faulted_outputs = cone.write(inputs / "faulted.v", True)
        if good_outputs != faulted_outputs:
            raise Refused("the two copies have different outputs")
        (folder / "names.tsv").write_text("".join(f"{name}\t{kind}\t{text}\n" for name, kind, text in cone.names))
        left = deadline - time.monotonic()
        if left < 10:
            record["verdict"] = "undecided"
            record["detail"] = "wall budget spent before the run"
            return record
        limit = int(min(budget, left))
        command = shlex.split(prover) + [str(inputs / "good.v"), str(inputs / "faulted.v"),
                                         "--top", "cone", "--work", str(folder), "--budget", str(limit)]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=limit + 120)
        except subprocess.TimeoutExpired:
            record["verdict"] = "undecided"
            record["detail"] = f"no answer in {limit + 120} s"
            return record
        (folder / "prover.txt").write_text(run.stdout + run.stderr)
        result_file = folder / "result.json"
        if not result_file.is_file():
            record["detail"] = f"prover exit {run.returncode} without a result: {(run.stdout + run.stderr).strip()[-200:]}"
            return record
        result = json.loads(result_file.read_text())
        record["verdict"] = result["verdict"]
        record["message"] = result.get("message", "")
        if result["verdict"] not in ("equivalent", "different"):
            record["detail"] = record["message"]
        if result["verdict"] == "equivalent":
            if run.returncode != 0:
                record["verdict"] = "error"
                record["detail"] = f"equivalent with exit {run.returncode}"
            elif result.get("compared") != good_outputs:
                record["verdict"] = "error"
                record["detail"] = f"{result.get('compared')} of {good_outputs} points compared"
        elif result["verdict"] == "different":
            described = {name: text for name, _, text in cone.names}
            differing = [f"{point} ({described.get(point, '?')})" for point in result.get("points", [])]
            witness = {described.get(name, name): bit for name, bit in result.get("witness", {}).items()}
            record["detail"] = f"differs at {', '.join(differing[:4])}"
            record["witness"] = witness
    except Refused as error:
        record["detail"] = str(error)
    except Exception as error:
        record["detail"] = f"crash: {type(error).__name__}: {error}"
    finally:
        record["seconds"] = round(time.monotonic() - start, 1)
        if record["simulated"] and record["verdict"] in ("equivalent", "unobserved"):
            point, patterns = record["simulated"][0]
            record["verdict"] = "error"
            record["detail"] = f"the cone passed, but simulation differs at {describe(design, point)} " \
                               f"in {patterns} patterns"
    return record


def describe(design, point):
    if point[0] == "port":
        return f"output {point[1]}"
    if point[0] == "macro":
        return f"{design.leaves[point[1]][2]} pin {point[2]} bit {point[3]}"
    return f"{design.leaves[point[1]][2]}" + (" at the edge" if point[0] == "edge" else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("faults")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--prover", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty-cache", help="the cells read from Liberty, kept between runs")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--proved", type=int, default=0, help="faults that the checker itself must prove")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="append", default=[], help="fault ids to take instead of a sample")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--budget", type=int, default=600, help="wall seconds for one fault")
    parser.add_argument("--wall", type=int, default=3600, help="wall seconds for the whole run")
    parser.add_argument("--simulate", type=int, default=1024, help="random patterns on the whole design, 0 for none")
    parser.add_argument("--tied-simulated", type=int, default=20,
                        help="tied or unused faults drawn for the random simulation")
    parser.add_argument("--drop-point", action="append", default=[],
                        help="leave this point out of every cone, to see the simulation catch it")
    args = parser.parse_args()

    deadline = time.monotonic() + args.wall
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    begun = time.monotonic()
    try:
        faults = read_faults(args.faults)
        spare = [fault for fault in faults if fault["class"] == "UD" and fault["reason"] == "spare"]
        misnamed = [fault["id"] for fault in spare if not SPARE.search(fault["path"])]
        if misnamed:
            raise Refused(f"faults {', '.join(misnamed[:5])} are given as spare on cells not named spare_*")
        tied = [fault for fault in faults if fault["class"] == "UD" and fault["reason"] in TIED_UNUSED]
        candidates = [fault for fault in faults if fault["class"] == "UD" and fault["reason"] != "spare"
                      and fault["reason"] not in TIED_UNUSED]
        if args.fault:
            by_id = {fault["id"]: fault for fault in faults}
            missing = [name for name in args.fault if name not in by_id]
            if missing:
                raise Refused(f"no fault {', '.join(missing)} in {args.faults}")
            chosen = [by_id[name] for name in args.fault]
            others = [fault["id"] for fault in chosen if fault["class"] != "UD" or fault["reason"] == "spare"]
            if others:
                raise Refused(f"faults {', '.join(others)} are not UD or are spare")
            tied = [fault for fault in chosen if fault["reason"] in TIED_UNUSED]
            chosen = [fault for fault in chosen if fault["reason"] not in TIED_UNUSED]
        else:
            chosen = random.Random(args.seed).sample(candidates, min(args.count, len(candidates)))
            chosen.sort(key=candidates.index)
        if not chosen and not tied:
            raise Refused(f"no UD fault in {args.faults}")
        cells = load_liberty(args.lib + args.macro_lib, Path(args.liberty_cache or work / "liberty.json"))
        macro_cells = set()
        for path in args.macro_lib:
            macro_cells |= {name for name, cell in cells.items() if cell["library"] == str(path)}
        modules = {}
        for path in args.netlist:
            read_verilog(path, modules)
        design = Design(modules, args.top, cells, macro_cells, args.clock)
        simulator = Simulator(design, args.simulate, args.seed) if args.simulate else None
        ties = Ties(design)
    except Refused as error:
        print(f"UD CONFIRM ERROR {error}")
        return 1
    except Exception as error:
        print(f"UD CONFIRM ERROR crash: {type(error).__name__}: {error}")
        return 1
    print(f"read {len(design.leaves)} cells and {len(design.net_names)} nets in "
          f"{time.monotonic() - begun:.0f} s; {len(chosen)} of {len(candidates)} redundant UD faults, seed {args.seed}, "
          f"{args.jobs} jobs, {args.simulate} random patterns", flush=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        records = list(pool.map(lambda fault: confirm(design, simulator, fault, work, args.prover, args.budget,
                                                      deadline, args.drop_point), chosen))
    for record in records:
        if record["verdict"] == "unobserved" and record["reason"] == "redundant_sat":
            record["verdict"] = "error"
            record["detail"] = "given as redundant_sat, but no path to an observed point"

    # TIED OR UNUSED
    tied_drawn = set(fault["id"] for fault in random.Random(args.seed).sample(tied, min(args.tied_simulated, len(tied))))
    tied_records = [confirm_tied(design, ties, simulator if fault["id"] in tied_drawn else None, fault)
                    for fault in tied]

    print(f"{'fault':>10} {'site':<56} {'pin':<8} sa {'reason':<24} {'points':>6} {'cells':>6} {'sim':>5} {'s':>6}"
          f"  verdict")
    shown_tied = [record for record in tied_records if record["simulated"] is not None or record["verdict"] == "error"]
    for record in records + shown_tied:
        site = record["path"] if len(record["path"]) <= 56 else "..." + record["path"][-53:]
        simulated = "-" if record["simulated"] is None else len(record["simulated"])
        print(f"{record['id']:>10} {site:<56} {record['pin']:<8} {record['value']:>2} {record['reason'][:24]:<24} "
              f"{record['points']:>6} {record['cells']:>6} {simulated:>5} {record['seconds']:>6.1f}  {record['verdict']}"
              + (f"  {record['detail']}" if record["detail"] else ""))
        if record.get("witness"):
            shown = ", ".join(f"{name}={bit}" for name, bit in list(record["witness"].items())[:12])
            print(f"{'':>12}witness: {shown}")
    (work / "results.json").write_text(json.dumps({"redundant": records, "tied_unused": tied_records}, indent=1))
    counts = {}
    for record in records:
        counts[record["verdict"]] = counts.get(record["verdict"], 0) + 1
    confirmed = counts.get("equivalent", 0) + counts.get("unobserved", 0)
    summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
    proved = counts.get("equivalent", 0)
    tied_counts = {}
    for record in tied_records:
        tied_counts[record["verdict"]] = tied_counts.get(record["verdict"], 0) + 1
    tied_confirmed = tied_counts.get("unobserved", 0) + tied_counts.get("tied", 0)
    tied_summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(tied_counts.items())) or "none"
    print(f"tied or unused: {tied_confirmed} of {len(tied_records)} confirmed by the graph search ({tied_summary}), "
          f"{sum(record['simulated'] is not None for record in tied_records)} of them simulated; spare cells: {design.spare_cells} cells, {len(spare)} UD faults "
          f"({100.0 * len(spare) / max(len(faults), 1):.2f}% of the list), never drawn")
    passed = confirmed == len(records) and proved >= args.proved and tied_confirmed == len(tied_records)
    print(f"UD CONFIRM {'PASS' if passed else 'FAIL'}: {confirmed} of {len(records)} "
          f"confirmed ({summary or 'none drawn'}), {proved} proved by the checker against {args.proved} asked, "
          f"{tied_confirmed} of {len(tied_records)} tied or unused, in {time.monotonic() - begun:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
