#!/usr/bin/env python3
"""Gate-level patch from a routed netlist to the netlist of changed RTL.

Both netlists are simulated on the same random values of their registers, macros and inputs.
Each endpoint (a register or latch input, a clock gate enable, a macro input or an output port)
whose function differs is rebuilt from the new netlist's logic, cut at every net whose function
the routed netlist already has. The patch lists the new cells and nets, the pins to move and the
routed cells that are left with no load.
"""
import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 8192
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            types[match.group(1)] = int(width.group(1)) if width else 1
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body, types)
    return cells


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body, types):
    cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        bus = match.group(1)
        bus_body = group_body(body, match.end() - 1)
        width = types[re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body).group(1)]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body).group(1)
        cell["buses"][bus] = width
        cell["sequential"] = True
        for bit in range(width):
            if direction == "output":
                cell["outputs"][f"{bus}[{bit}]"] = None
            else:
                cell["inputs"].append(f"{bus}[{bit}]")
        body = body[:match.start()] + " " * (len(bus_body) + match.end() - match.start() + 1) + \
            body[match.end() + len(bus_body) + 1:]
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
            "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else "input"
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "output":
            cell["outputs"][pin] = function.group(1) if function else None
        elif direction == "input":
            cell["inputs"].append(pin)
    if any(function is None for function in cell["outputs"].values()):
        cell["sequential"] = True
    return cell


def compile_function(text, pins):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    for token in set(re.findall(r"[A-Za-z_]\w*", expression)):
        if token not in pins:
            raise ValueError(f"unknown pin {token} in {text}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("0", "1"):
        expression = "MASK" if expression.strip() == "1" else "0"
    return compile(f"({expression}) & MASK", text, "eval")


# VERILOG NETLIST
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        self.name = module.group(1)
        body = module.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "tri"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((clean(left), self.signal(right)))
            else:
                self.instance(statement, cells)

    def declare(self, kind, text):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = [clean(name) for name in (width.group(3) if width else text).split(",")]
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.append(f"{name}[{bit}]")
            else:
                target.append(name)

    def signal(self, text):
        text = text.strip()
        if re.fullmatch(r"1'b[01]", text):
            return text
        if text.startswith("\\"):
            return clean(text)
        return text.replace(" ", "")

    def instance(self, statement, cells):
        match = re.match(r"(\w+)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: unread statement: {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [self.signal(item) for item in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = self.signal(net)
        self.insts[name] = (master, pins)


def register_key(name):
    """A register's name without the suffix that synthesis gives its mapped type."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def is_constant(net):
    return net in ("1'b0", "1'b1")


class Simulation:
    """Bit-parallel values of every net, from named sources."""

    def __init__(self, netlist, cells, sources, held):
        self.netlist = netlist
        self.cells = cells
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.driver = {}
        self.loads = defaultdict(list)
        self.source_names = {}
        functions = {}
        pending = []
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{netlist.path}: no Liberty cell {master}")
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell["sequential"]:
                for pin in cell["outputs"]:
                    if pin in pins:
                        key = f"{register_key(name)}/{pin}"
                        self.source_names[pins[pin]] = key
                        self.value[pins[pin]] = sources(key)
            else:
                pending.append(name)
                for pin, text in cell["outputs"].items():
                    functions[(master, pin)] = compile_function(text, cell["inputs"])
        for port in netlist.inputs:
            self.source_names[port] = port
            self.value[port] = held[port] if port in held else sources(port)
            self.driver.setdefault(port, ("", port))
        for left, right in netlist.assigns:
            self.loads[right].append(("", left))
        # topological evaluation
        remaining = {name: sum(1 for pin, net in netlist.insts[name][1].items()
                               if pin not in cells[netlist.insts[name][0]]["outputs"]
                               and net not in self.value)
                     for name in pending}
        waiting = defaultdict(list)
        ready = []
        for name in pending:
            master, pins = netlist.insts[name]
            for pin, net in pins.items():
                if pin not in cells[master]["outputs"] and net not in self.value:
                    waiting[net].append(name)
            if remaining[name] == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = netlist.insts[name]
            values = {pin: self.value.get(net, 0) for pin, net in pins.items()}
            for pin in cells[master]["inputs"]:
                if pin not in pins:
                    raise ValueError(f"{netlist.path}: {name}/{pin} is unconnected")
            for pin in cells[master]["outputs"]:
                if pin in pins:
                    net = pins[pin]
                    self.value[net] = eval(functions[(master, pin)], {"v": values, "MASK": MASK})
                    for load in waiting.pop(net, []):
                        remaining[load] -= 1
                        if remaining[load] == 0:
                            ready.append(load)
        if done != len(pending):
            stuck = [name for name in pending if remaining[name] > 0][:5]
            raise ValueError(f"{netlist.path}: a loop or an undriven net stops evaluation at {stuck}")
        for left, right in netlist.assigns:
            self.value[left] = self.value[right]

    def endpoints(self):
        """Every input of a sequential cell or macro, and every output port, by name."""
        points = {}
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.cells[master]
            if cell["sequential"]:
                for pin in cell["inputs"]:
                    if pin in pins:
                        points[f"{register_key(name)}/{pin}"] = (pins[pin], name, pin)
        for port in self.netlist.outputs:
            points[port] = (port, "", port)
        return points


def source_values(seed):
    cache = {}

    def value(key):
        if key not in cache:
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            cache[key] = random.Random(digest).getrandbits(WIDTH)
        return cache[key]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoint patterns not compared")
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--search", type=int, default=300, help="candidates kept for a two-net gate")
    parser.add_argument("--arrivals", help="latest arrival of each routed net, in ps")
    parser.add_argument("-o", "--output", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", help="the patch as layout commands")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, level = item.split("=")
        held[port] = MASK if level == "1" else 0
    sources = source_values(arguments.seed)
    old_netlist = Netlist(arguments.old, cells)
    new_netlist = Netlist(arguments.new, cells)
    old = Simulation(old_netlist, cells, sources, held)
    new = Simulation(new_netlist, cells, sources, held)

    # ENDPOINTS
    # Register names match. A scan flop's D pin carries the function.
    old_points = old.endpoints()
    new_points = new.endpoints()
    ignored = [re.compile(pattern) for pattern in arguments.ignore]
    changed = []
    missing = []
    for key, (net, _, _) in sorted(new_points.items()):
        if any(pattern.fullmatch(key) for pattern in ignored):
            continue
        if key not in old_points:
            missing.append(key)
            continue
        if new.value[net] != old.value[old_points[key][0]]:
            changed.append(key)
    if missing:
        sys.exit(f"netlist_patch.py: endpoints of the new netlist missing in the old: {missing[:10]}")

    # NETS THE ROUTED NETLIST ALREADY HAS
    # Clock and constant nets are not reused, nor nets whose value is the same in every run.
    # Where several nets carry one function, the earliest is taken.
    arrival = defaultdict(lambda: float("inf"))
    if arguments.arrivals:
        for line in Path(arguments.arrivals).read_text().splitlines():
            net, time = line.rsplit(None, 1)
            arrival[net.replace("\\", "")] = float(time)
    known = {}
    for net, value in old.value.items():
        if is_constant(net) or value in (0, MASK):
            continue
        if net in old.source_names and net not in old_netlist.inputs:
            score = 0.0
        else:
            score = arrival[net]
        if value not in known or (score, net) < known[value][0]:
            known[value] = ((score, net), net)

    # CONES
    # A function is taken, in this order, from a routed net, from an inverter on one, from one
    # two-input gate on two routed nets, or else from the new netlist's gate, whose inputs are
    # then found the same way.
    pool = [(value, entry[1]) for value, entry in known.items()]
    added = {}
    built = {}
    moves = []
    counter = [0]

    # New cells take the strongest of one and two times drive that the family has, in the
    # fastest threshold, since they sit on paths that were timed without them.
    def strong(master):
        match = re.fullmatch(r"(\w+?)x(\d+)(f?)_ASAP7_75t_\w+", master)
        if not match:
            return master
        for drive in ("2", match.group(2)):
            candidate = f"{match.group(1)}x{drive}{match.group(3)}_ASAP7_75t_SL"
            if candidate in cells and cells[candidate]["inputs"] == cells[master]["inputs"]:
                return candidate
        return master

    def create(master, inputs, origin):
        master = strong(master)
        counter[0] += 1
        created = f"{arguments.prefix}_net_{counter[0]}"
        instance = f"{arguments.prefix}_cell_{counter[0]}"
        connections = dict(inputs)
        output = [pin for pin in cells[master]["outputs"]][0]
        connections[output] = ("new", created)
        added[instance] = {"master": master, "pins": connections, "from": origin}
        return ("new", created)

    def pair(target, combine):
        if combine == "and":
            fits = [(bin(value).count("1"), value, net) for value, net in pool if not target & ~value]
            fits.sort(key=lambda item: item[0])
        else:
            fits = [(bin(value).count("1"), value, net) for value, net in pool if not value & ~target]
            fits.sort(key=lambda item: -item[0])
        fits = fits[:arguments.search]
        best = None
        for first in range(len(fits)):
            for second in range(first + 1, len(fits)):
                a, b = fits[first][1], fits[second][1]
                if (a & b if combine == "and" else a | b) == target:
                    late = max(known[a][0][0], known[b][0][0])
                    if best is None or late < best[0]:
                        best = (late, fits[first][2], fits[second][2])
        return best[1:] if best else None

    def decompose(target):
        for value, combine, master in ((target, "and", "AND2x2_ASAP7_75t_R"),
                                       (target, "or", "OR2x2_ASAP7_75t_R"),
                                       (MASK ^ target, "and", "NAND2x1_ASAP7_75t_R"),
                                       (MASK ^ target, "or", "NOR2x1_ASAP7_75t_R")):
            found = pair(value, combine)
            if found:
                return master, found
        return None

    def rebuild(net):
        if is_constant(net):
            return ("constant", net)
        target = new.value[net]
        if target in built:
            return built[target]
        if target in known:
            built[target] = ("old", known[target][1])
            return built[target]
        if MASK ^ target in known:
            built[target] = create("INVx1_ASAP7_75t_R", {"A": ("old", known[MASK ^ target][1])}, "inverter")
            return built[target]
        found = decompose(target)
        if found:
            master, (a, b) = found
            built[target] = create(master, {"A": ("old", a), "B": ("old", b)}, "two routed nets")
            return built[target]
        driver = new.driver.get(net)
        if driver is None or not driver[0]:
            raise ValueError(f"new net {net} has no driver and no match")
        name, pin = driver
        master, pins = new_netlist.insts[name]
        if cells[master]["sequential"]:
            raise ValueError(f"new register {name} has no match in the old netlist")
        if len(cells[master]["outputs"]) > 1:
            raise ValueError(f"new cell {name} ({master}) has several outputs")
        inputs = {input_pin: rebuild(pins[input_pin]) for input_pin in cells[master]["inputs"]}
        built[target] = create(master, inputs, name)
        return built[target]

    for key in changed:
        source = rebuild(new_points[key][0])
        old_net, instance, pin = old_points[key]
        if source == ("old", old_net):
            continue
        moves.append({"endpoint": f"{instance}/{pin}" if instance else pin, "from": old_net, "to": source})

    # CHECK
    # The patched netlist is simulated again: every endpoint must now equal the new netlist's.
    patched = apply(old_netlist, added, moves, cells)
    check = Simulation(patched, cells, sources, held)
    check_points = check.endpoints()
    failures = [key for key, (net, _, _) in new_points.items()
                if not any(pattern.fullmatch(key) for pattern in ignored)
                and check.value[check_points[key][0]] != new.value[net]]
    if failures:
        sys.exit(f"netlist_patch.py: patched netlist still differs at {failures[:10]}")

    # Routed cells whose outputs lost every load, and then the cells that fed only those
    loads = defaultdict(int)
    for name, (master, pins) in patched.insts.items():
        for pin, net in pins.items():
            if pin not in cells[master]["outputs"]:
                loads[net] += 1
    for left, right in patched.assigns:
        loads[right] += 1
    for port in patched.outputs:
        loads[port] += 1
    dead = []
    candidates = list(patched.insts)
    while candidates:
        name = candidates.pop()
        if name in added or name in dead:
            continue
        master, pins = patched.insts[name]
        if cells[master]["sequential"]:
            continue
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
        if not outputs or any(loads[net] for net in outputs):
            continue
        if not any(old.loads.get(net) or net in old_netlist.outputs for net in outputs):
            continue
        dead.append(name)
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                continue
            loads[net] -= 1
            if loads[net] == 0 and net in old.driver and old.driver[net][0]:
                candidates.append(old.driver[net][0])

    report = {
        "old": arguments.old,
        "new": arguments.new,
        "changed_endpoints": changed,
        "cells": added,
        "moves": moves,
        "unloaded": dead,
        "patterns": WIDTH,
    }
    Path(arguments.output).write_text(json.dumps(report, indent=2) + "\n")
    if arguments.tcl:
        write_tcl(arguments.tcl, report)
    print(f"netlist_patch.py: {len(changed)} endpoints changed, {len(added)} cells added, "
          f"{len(moves)} pins moved, {len(dead)} routed cells left without load")


def write_tcl(path, report):
    lines = [f"# Generated by eco/netlist_patch.py from {report['old']} and {report['new']}"]
    for name, entry in report["cells"].items():
        lines.append(f"eco_net {{{entry['pins'][output_pin(entry)][1]}}}")
    for name, entry in report["cells"].items():
        pins = " ".join(f"{pin} {{{source[1]}}}" for pin, source in entry["pins"].items())
        lines.append(f"eco_cell {name} {entry['master']} {{{pins}}}")
    for move in report["moves"]:
        instance, pin = move["endpoint"].rsplit("/", 1)
        lines.append(f"eco_move {{{instance}}} {pin} {{{move['to'][1]}}}")
    for name in report["unloaded"]:
        lines.append(f"eco_remove {{{name}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def output_pin(entry):
    return [pin for pin, source in entry["pins"].items() if source[0] == "new"
            and pin in ("Y", "QN", "CON", "SN")][0]


def apply(netlist, added, moves, cells):
    patched = Netlist.__new__(Netlist)
    patched.path = netlist.path + " (patched)"
    patched.name = netlist.name
    patched.inputs = list(netlist.inputs)
    patched.outputs = list(netlist.outputs)
    patched.assigns = list(netlist.assigns)
    patched.insts = {name: (master, dict(pins)) for name, (master, pins) in netlist.insts.items()}

    def net_of(source):
        return source[1]
    for name, entry in added.items():
        patched.insts[name] = (entry["master"], {pin: net_of(source) for pin, source in entry["pins"].items()})
    for move in moves:
        key = move["endpoint"]
        target = net_of(move["to"])
        if key in patched.insts or "/" in key and key.rsplit("/", 1)[0] in patched.insts:
            name, pin = key.rsplit("/", 1)
            patched.insts[name][1][pin] = target
        else:
            patched.assigns = [(left, right) for left, right in patched.assigns if left != key]
            patched.assigns.append((key, target))
            moved = [(name, pin) for name, (master, pins) in patched.insts.items()
                     for pin, net in pins.items() if net == key and pin in cells[master]["outputs"]]
            for name, pin in moved:
                raise ValueError(f"output port {key} is driven by {name}/{pin}: move its driver")
    return patched


if __name__ == "__main__":
    main()
