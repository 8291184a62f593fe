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
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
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
        self.escaped = set()
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        self.text = text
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
            self.escaped.add(clean(text))
            return clean(text)
        return text.replace(" ", "")

    def instance(self, statement, cells):
        match = re.match(r"(\w+)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: unread statement: {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if match.group(2).startswith("\\"):
            self.escaped.add(name)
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
        self.position = {}
        functions = {}
        self.functions = functions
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
            self.position[name] = done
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

    def cone(self, nets):
        """The combinational cells that the given nets reach, in evaluation order."""
        found = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for name, pin in self.loads.get(net, []):
                if not name or name in found:
                    continue
                master, pins = self.netlist.insts[name]
                if self.cells[master]["sequential"]:
                    continue
                found.add(name)
                frontier.extend(pins[output] for output in self.cells[master]["outputs"] if output in pins)
        return sorted(found, key=self.position.get)

    def cone_inputs(self, nets):
        """The combinational cells behind the given nets, up to registers and inputs."""
        found = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            driver = self.driver.get(net)
            if not driver or not driver[0] or driver[0] in found:
                continue
            master, pins = self.netlist.insts[driver[0]]
            if self.cells[master]["sequential"]:
                continue
            found.add(driver[0])
            frontier.extend(pins[pin] for pin in self.cells[master]["inputs"] if pin in pins)
        return found

    def resimulate(self, overrides):
        """Net values with some nets forced, for the cells those reach; the rest is unchanged."""
        values = dict(overrides)
        for name in self.cone(overrides):
            master, pins = self.netlist.insts[name]
            inputs = {pin: values.get(net, self.value.get(net, 0)) for pin, net in pins.items()}
            for pin in self.cells[master]["outputs"]:
                if pin in pins and pins[pin] not in overrides:
                    values[pins[pin]] = eval(self.functions[(master, pin)], {"v": inputs, "MASK": MASK})
        for left, right in self.netlist.assigns:
            if right in values:
                values[left] = values[right]
        return values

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
    parser.add_argument("--points", type=int, default=40, help="candidate points tried in each round; 0 for none")
    parser.add_argument("--probe-old", help="the old RTL synthesized with the named signals kept; --new then "
                        "is the new RTL synthesized so")
    parser.add_argument("--named", nargs="*", default=[], help="patterns of kept signals to try as points")
    parser.add_argument("-o", "--output", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", help="the patch as layout commands")
    parser.add_argument("--write-netlist", help="the old netlist with the patch applied")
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

    # Latest arrival of each routed net, where known
    arrival = defaultdict(lambda: float("inf"))
    if arguments.arrivals:
        for line in Path(arguments.arrivals).read_text().splitlines():
            net, time = line.rsplit(None, 1)
            arrival[net.replace("\\", "")] = float(time)

    # RECTIFICATION POINTS
    # Where one changed signal feeds many endpoints, its net in the routed netlist is given the new
    # function, and the logic behind it is kept. A point is a routed net close in value to a net of
    # the new netlist that has no equal among the routed ones; it is taken when the swap mends
    # endpoints and breaks none. What stays unmended is rebuilt endpoint by endpoint below.
    routed_values = set(old.value.values())
    mismatched = set(changed)
    substitutions = []
    overrides = {}
    # Named points: a kept signal of the probe of the old RTL, found in the routed netlist by its
    # value, takes the value of the same signal in the new RTL.
    named = []
    if arguments.probe_old:
        probe_netlist = Netlist(arguments.probe_old, cells)
        probe = Simulation(probe_netlist, cells, sources, held)
        by_value = defaultdict(list)
        for net, value in old.value.items():
            if net in old.driver and old.driver[net][0] and not cells[old_netlist.insts[old.driver[net][0]][0]]["sequential"]:
                by_value[value].append(net)
        patterns = [re.compile(pattern) for pattern in arguments.named]
        for net in sorted(probe.value):
            if not any(pattern.fullmatch(net) for pattern in patterns) or net not in new.value:
                continue
            if probe.value[net] == new.value[net]:
                continue
            for point in sorted(by_value.get(probe.value[net], []), key=lambda item: arrival[item]):
                named.append((point, net, False))
            for point in sorted(by_value.get(MASK ^ probe.value[net], []), key=lambda item: arrival[item]):
                named.append((point, net, True))
        print(f"netlist_patch.py: {len(named)} routed nets carry a changed named signal")
    # Bits of one named vector are also tried together, since a change often reaches all of them.
    groups = [[item] for item in named]
    by_base = defaultdict(dict)
    for point, net, inverted in named:
        base = re.sub(r"\[\d+\]$", "", net)
        if base != net:
            by_base[base].setdefault(net, (point, net, inverted))
    groups += [list(bits.values()) for bits in by_base.values() if len(bits) > 1]
    inverted_points = {}
    while mismatched and groups:
        chosen = None
        for group in groups:
            if any(point in overrides for point, _, _ in group):
                continue
            trial = dict(overrides)
            for point, net, inverted in group:
                trial[point] = (MASK ^ new.value[net]) if inverted else new.value[net]
            values = old.resimulate(trial)
            fixed = [key for key in mismatched if values.get(old_points[key][0], old.value[old_points[key][0]])
                     == new.value[new_points[key][0]]]
            broken = [key for key, (net_new, _, _) in new_points.items() if key not in mismatched
                      and key in old_points and old_points[key][0] in values
                      and values[old_points[key][0]] != new.value[net_new]
                      and not any(pattern.fullmatch(key) for pattern in ignored)]
            if fixed and not broken and (chosen is None or len(fixed) > len(chosen[1])):
                chosen = (group, fixed)
        if chosen is None:
            break
        group, fixed = chosen
        for point, net, inverted in group:
            overrides[point] = (MASK ^ new.value[net]) if inverted else new.value[net]
            substitutions.append((point, net))
            if inverted:
                inverted_points[point] = True
        mismatched -= set(fixed)
        names = ", ".join(("~" if inverted else "") + net for _, net, inverted in group)
        print(f"netlist_patch.py: {len(group)} point(s) take {names}, {len(fixed)} endpoints mended, "
              f"{len(mismatched)} left")

    gate_points = {}
    routed_pool = [(net, value) for net, value in sorted(old.value.items())
                   if net in old.driver and not is_constant(net) and value not in (0, MASK)]
    while mismatched and arguments.points:
        old_cone = set()
        for name in old.cone_inputs([old_points[key][0] for key in mismatched]):
            master, pins = old_netlist.insts[name]
            old_cone.update(pins[output] for output in cells[master]["outputs"] if output in pins)
        old_cone -= set(overrides)
        new_cone = set()
        for name in new.cone_inputs([new_points[key][0] for key in mismatched]):
            master, pins = new_netlist.insts[name]
            new_cone.update(pins[output] for output in cells[master]["outputs"] if output in pins)
        # Points that reach many unmended endpoints are tried first. Flipping a point shows
        # where each endpoint depends on it; the point can mend them alone if every difference
        # lies there. Its new value is then fixed where some endpoint depends on it, and a net of
        # the new netlist with that value is looked for.
        reach = defaultdict(int)
        for key in mismatched:
            for name in old.cone_inputs([old_points[key][0]]):
                master, pins = old_netlist.insts[name]
                for output in cells[master]["outputs"]:
                    if output in pins:
                        reach[pins[output]] += 1
        ranked = sorted((-reach[net], net) for net in old_cone if reach[net] > 1 or len(mismatched) < 50)
        new_nets = [(value, net) for net, value in new.value.items() if not is_constant(net)]
        chosen = None
        base = old.resimulate(overrides) if overrides else {}
        for _, point in ranked[:arguments.points]:
            value = base.get(point, old.value[point])
            trial = dict(overrides)
            trial[point] = MASK ^ value
            flipped = old.resimulate(trial)
            wanted = 0
            care = 0
            fits = True
            for key, (net_new, _, _) in new_points.items():
                old_net = old_points.get(key, (None,))[0]
                if old_net is None or old_net not in flipped:
                    continue
                if any(pattern.fullmatch(key) for pattern in ignored):
                    continue
                now = base.get(old_net, old.value[old_net])
                sensitive = now ^ flipped[old_net]
                difference = now ^ new.value[net_new]
                if difference & ~sensitive:
                    if key in mismatched:
                        fits = False
                        break
                    continue
                care |= sensitive
                wanted |= difference
            if not fits or not wanted:
                continue
            target = value ^ wanted
            match = next((net for candidate, net in new_nets if not (candidate ^ target) & care), None)
            gate = None
            if match is None:
                # Else one gate after the point's own driver, with a routed net outside its cone
                downstream = {point}
                for name in old.cone([point]):
                    master, pins = old_netlist.insts[name]
                    downstream.update(pins[output] for output in cells[master]["outputs"] if output in pins)
                for other, other_value in routed_pool:
                    if other in downstream:
                        continue
                    if not ((value | other_value) ^ target) & care:
                        gate = ("OR2x2_ASAP7_75t_R", other, value | other_value)
                        break
                    if not ((value & other_value) ^ target) & care:
                        gate = ("AND2x2_ASAP7_75t_R", other, value & other_value)
                        break
                if gate is None:
                    continue
                trial[point] = gate[2]
            else:
                trial[point] = new.value[match]
            values = old.resimulate(trial)
            fixed = [key for key in mismatched if values.get(old_points[key][0], old.value[old_points[key][0]])
                     == new.value[new_points[key][0]]]
            broken = [key for key, (net_new, _, _) in new_points.items() if key not in mismatched
                      and key in old_points and old_points[key][0] in values
                      and values[old_points[key][0]] != new.value[net_new]
                      and not any(pattern.fullmatch(key) for pattern in ignored)]
            if fixed and not broken:
                chosen = (point, match, fixed, gate)
                break
        if chosen is None:
            break
        point, net, fixed, gate = chosen
        if gate:
            overrides[point] = gate[2]
            gate_points[point] = gate[:2]
            net = f"{gate[0]} of {point} and {gate[1]}"
        else:
            overrides[point] = new.value[net]
            substitutions.append((point, net))
        mismatched -= set(fixed)
        print(f"netlist_patch.py: point {point} takes the function of {net}, {len(fixed)} endpoints mended, "
              f"{len(mismatched)} left")
    if overrides:
        old.value.update(old.resimulate(overrides))
    points = set(overrides)
    point_cones = set(points)
    for name in old.cone(list(overrides)):
        master, pins = old_netlist.insts[name]
        point_cones.update(pins[output] for output in cells[master]["outputs"] if output in pins)

    # NETS THE ROUTED NETLIST ALREADY HAS
    # Values are those of the patched netlist. Clock and constant nets are not reused, nor nets
    # whose value is the same in every run. Where several nets carry one function, registers and
    # then the earliest net come first. A point's own net keeps its 1.0 driver and loses its loads.
    known = defaultdict(list)
    for net, value in old.value.items():
        if is_constant(net) or value in (0, MASK) or net in points:
            continue
        if net in old.source_names and net not in old_netlist.inputs:
            score = 0.0
        else:
            score = arrival[net]
        known[value].append((score, net))
    for value in known:
        known[value].sort()
    block = set()

    def lookup(value):
        for score, net in known.get(value, []):
            if net not in block:
                return net
        return None

    def late(net):
        return 0.0 if net in old.source_names and net not in old_netlist.inputs else arrival[net]

    # CONES
    # A function is taken, in this order, from a routed net, from an inverter on one, from one
    # two-input gate on two routed nets, or else from the new netlist's gate, whose inputs are
    # then found the same way.
    pool = []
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

    def create(master, inputs, origin, outputs=None):
        master = strong(master)
        counter[0] += 1
        instance = f"{arguments.prefix}_cell_{counter[0]}"
        connections = dict(inputs)
        outputs = outputs or [list(cells[master]["outputs"])[0]]
        for index, output in enumerate(outputs):
            suffix = "" if index == 0 else f"_{output.lower()}"
            connections[output] = ("new", f"{arguments.prefix}_net_{counter[0]}{suffix}")
        added[instance] = {"master": master, "pins": connections, "from": origin, "outputs": outputs}
        return {output: connections[output] for output in outputs}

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
                    latest = max(late(fits[first][2]), late(fits[second][2]))
                    if best is None or latest < best[0]:
                        best = (latest, fits[first][2], fits[second][2])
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
        if lookup(target):
            built[target] = ("old", lookup(target))
            return built[target]
        if lookup(MASK ^ target):
            built[target] = create("INVx1_ASAP7_75t_R", {"A": ("old", lookup(MASK ^ target))}, "inverter")["Y"]
            return built[target]
        found = decompose(target)
        if found:
            master, (a, b) = found
            built[target] = create(master, {"A": ("old", a), "B": ("old", b)}, "two routed nets")["Y"]
            return built[target]
        driver = new.driver.get(net)
        if driver is None or not driver[0]:
            raise ValueError(f"new net {net} has no driver and no match")
        name, pin = driver
        master, pins = new_netlist.insts[name]
        if cells[master]["sequential"]:
            raise ValueError(f"new register {name} has no match in the old netlist")
        inputs = {input_pin: rebuild(pins[input_pin]) for input_pin in cells[master]["inputs"]}
        if target in built:
            return built[target]
        outputs = [output for output in cells[master]["outputs"] if output in pins]
        sources = create(master, inputs, name, outputs)
        for output in outputs:
            built.setdefault(new.value[pins[output]], sources[output])
        return sources[pin]

    # Points are built upstream first, from nets outside every point's cone and from the new nets
    # of points already built, so that no loop can form. Endpoints may then use any net but the
    # points' own.
    def set_block(nets):
        block.clear()
        block.update(nets)
        pool[:] = [(value, lookup(value)) for value in known if lookup(value)]

    set_block(point_cones)
    ordered = sorted(substitutions, key=lambda item: old.position.get(old.driver[item[0]][0], 0))
    for point, net in ordered:
        source = rebuild(net)
        if point in inverted_points:
            source = create("INVx1_ASAP7_75t_R", {"A": source}, "complement of a point")["Y"]
        built[old.value[point]] = source
        for name, pin in old.loads.get(point, []):
            if not name:
                raise ValueError(f"point {point} drives a port directly")
            moves.append({"endpoint": f"{name}/{pin}", "from": point, "to": source})

    # A gate after a point's own driver takes all its loads.
    for point, (master, other) in gate_points.items():
        source = create(master, {"A": ("old", point), "B": ("old", other)}, "gate after a point")["Y"]
        for name, pin in old.loads.get(point, []):
            if not name:
                raise ValueError(f"point {point} drives a port directly")
            moves.append({"endpoint": f"{name}/{pin}", "from": point, "to": source})

    set_block(points)
    for key in sorted(mismatched):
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
        "points": [list(item) for item in substitutions],
    }
    Path(arguments.output).write_text(json.dumps(report, indent=2) + "\n")
    if arguments.tcl:
        write_tcl(arguments.tcl, report)
    if arguments.write_netlist:
        write_netlist(arguments.write_netlist, old_netlist, report)
        written = Netlist(arguments.write_netlist, cells)
        again = Simulation(written, cells, sources, held)
        again_points = again.endpoints()
        differ = [key for key, (net, _, _) in new_points.items()
                  if not any(pattern.fullmatch(key) for pattern in ignored)
                  and again.value[again_points[key][0]] != new.value[net]]
        if differ:
            sys.exit(f"netlist_patch.py: the written netlist differs at {differ[:10]}")
    print(f"netlist_patch.py: {len(changed)} endpoints changed, {len(added)} cells added, "
          f"{len(moves)} pins moved, {len(dead)} routed cells left without load")


def write_tcl(path, report):
    lines = [f"# Generated by eco/netlist_patch.py from {report['old']} and {report['new']}"]
    for name, entry in report["cells"].items():
        for output in entry["outputs"]:
            lines.append(f"eco_net {{{entry['pins'][output][1]}}}")
    for name, entry in report["cells"].items():
        pins = " ".join(f"{pin} {{{source[1]}}}" for pin, source in entry["pins"].items())
        lines.append(f"eco_cell {name} {entry['master']} {{{pins}}}")
    for move in report["moves"]:
        instance, pin = move["endpoint"].rsplit("/", 1)
        lines.append(f"eco_move {{{instance}}} {pin} {{{move['to'][1]}}}")
    for name in report["unloaded"]:
        lines.append(f"eco_remove {{{name}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_netlist(path, netlist, report):
    """The old netlist's text with the patch: new nets and cells, moved pins, removed cells."""
    def spelled(name):
        if is_constant(name):
            return name
        if name in netlist.escaped or not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
            return "\\" + name + " "
        return name

    module = re.search(r"(\bmodule\s+\w+\s*\(.*?\);)(.*?)(\bendmodule)", netlist.text, re.S)
    moved = defaultdict(dict)
    for move in report["moves"]:
        instance, pin = move["endpoint"].rsplit("/", 1)
        moved[instance][pin] = move["to"][1]
    removed = set(report["unloaded"])
    declarations = []
    statements = []
    for statement in module.group(2).split(";"):
        if not statement.strip():
            continue
        words = statement.split(None, 2)
        if words[0] in ("input", "output", "wire", "tri"):
            declarations.append(statement.rstrip() + ";")
            continue
        name = clean(words[1]) if len(words) > 1 and words[0] != "assign" else None
        if name in removed:
            continue
        if name in moved:
            for pin, net in moved[name].items():
                statement, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % re.escape(pin),
                                           lambda match: f".{pin}({spelled(net)})", statement)
                if count != 1:
                    raise ValueError(f"{name}/{pin} is not connected once in {netlist.path}")
        statements.append(statement.rstrip() + ";")
    for name, entry in report["cells"].items():
        for output in entry["outputs"]:
            declarations.append(f"\n wire {entry['pins'][output][1]};")
    for name, entry in report["cells"].items():
        pins = ",\n    ".join(f".{pin}({spelled(source[1])})" for pin, source in entry["pins"].items())
        statements.append(f"\n {entry['master']} {name} ({pins});")
    text = f"// Generated by eco/netlist_patch.py from {report['old']} and {report['new']}\n" + \
        module.group(1) + "".join(declarations) + "".join(statements) + "\n" + module.group(3) + "\n"
    Path(path).write_text(text)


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
