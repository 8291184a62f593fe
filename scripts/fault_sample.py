#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from final_scan import read_definition
from scan_shift import MACRO_MODELS, PLAIN_NAME, ROOT, cell_models

BENCH = ROOT / "tb" / "final" / "fault_sample_tb.sv"
CLASSES = ("DT", "DS", "PT", "UD", "AU", "ND")
# Classes that no pattern may detect, which therefore run every pattern and the chain test.
UNDETECTED = ("PT", "UD", "AU", "ND")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def fail(message):
    sys.exit(f"fault_sample: {message}")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def escaped(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# PATTERN DUMP
def read_dump(path):
    """Flops, capture ports, test_setup, chain test and patterns of a dump, every line checked."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    lines = [(number, line.split()) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
             if line.strip() and not line.lstrip().startswith("#")]
    position = 0

    def take(keyword, fields=None):
        nonlocal position
        if position >= len(lines):
            fail(f"{path}: ends before '{keyword}'")
        number, words = lines[position]
        if words[0] != keyword or (fields is not None and len(words) != fields):
            fail(f"{path}:{number}: expected '{keyword}' with {fields} fields, found '{' '.join(words)[:80]}'")
        position += 1
        return number, words

    def count(keyword):
        number, words = take(keyword, 2)
        if not words[1].isdigit():
            fail(f"{path}:{number}: unparsed count")
        return int(words[1])

    def chars(number, text, length, allowed, what):
        if len(text) != length or not set(text) <= set(allowed):
            fail(f"{path}:{number}: {what} needs {length} characters of {allowed}, has {len(text)}")
        return text

    dump = {"flops": [], "inputs": [], "outputs": [], "setup": [], "si": {}, "so": {}, "patterns": []}
    for index in range(count("flops")):
        number, words = take("flop", 6)
        if words[1] != str(index) or not words[4].isdigit() or not words[5].isdigit():
            fail(f"{path}:{number}: flop {index} expected")
        dump["flops"].append({"path": words[2], "cell": words[3], "chain": int(words[4]),
                              "position": int(words[5])})
    for group, keyword in (("inputs", "input"), ("outputs", "output")):
        for index in range(count(group)):
            number, words = take(keyword, 3)
            if words[1] != str(index):
                fail(f"{path}:{number}: {keyword} {index} expected")
            dump[group].append(words[2])
    for _ in range(count("setup")):
        number, words = take("vector", 5)
        if words[1] not in ("_tap_", "_test_"):
            fail(f"{path}:{number}: unknown waveform table {words[1]}")
        dump["setup"].append({"table": words[1], "in": words[2], "clk": words[3], "tck": words[4],
                              "line": number})
    cycles = count("chaintest")
    dump["cycles"] = cycles
    for keyword in ("si", "so"):
        allowed = "01" if keyword == "si" else "LHX"
        while position < len(lines) and lines[position][1][0] == keyword:
            number, words = take(keyword, 3)
            if not words[1].isdigit() or int(words[1]) in dump[keyword]:
                fail(f"{path}:{number}: chain number missing or repeated")
            dump[keyword][int(words[1])] = chars(number, words[2], cycles, allowed, keyword)
    flops, inputs, outputs = len(dump["flops"]), len(dump["inputs"]), len(dump["outputs"])
    while position < len(lines) and lines[position][1][0] == "pattern":
        number, words = take("pattern", 2)
        if words[1] != str(len(dump["patterns"]) + 1):
            fail(f"{path}:{number}: pattern {len(dump['patterns']) + 1} expected")
        pattern = {"number": int(words[1])}
        for keyword, length, allowed in (("load", flops, "01"), ("pi", inputs, "01N"), ("po", outputs, "LHX"),
                                         ("capture", flops, "LHX")):
            number, words = take(keyword, 2)
            pattern[keyword] = chars(number, words[1], length, allowed, keyword)
        dump["patterns"].append(pattern)
        if position < len(lines) and lines[position][1] == ["end"] and position + 1 < len(lines):
            position += 1
    take("end", 1)
    if position != len(lines):
        fail(f"{path}:{lines[position][0]}: unparsed line after 'end'")
    if not dump["patterns"]:
        fail(f"{path} holds no pattern")
    if sorted(dump["si"]) != sorted(dump["so"]) or not dump["si"]:
        fail(f"{path}: the chain test needs one si and one so line for each chain")
    return dump


# FAULT LIST
def read_faults(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    faults, universe = [], None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "universe" and len(words) == 6 and words[2] == "collapsed" and words[4] == "excluded" \
                and all(word.isdigit() for word in words[1::2]):
            universe = {"uncollapsed": int(words[1]), "collapsed": int(words[3]), "excluded": int(words[5])}
        elif words[0] == "fault" and len(words) in (8, 9):
            if words[2] not in CLASSES or words[5] not in ("0", "1") or not words[7].isdigit():
                fail(f"{where}: unparsed fault line")
            if (words[2] == "DT") != (words[6] != "-") or (words[6] != "-" and not words[6].isdigit()):
                fail(f"{where}: a DT fault names its pattern, and no other class does")
            faults.append({"id": words[1], "class": words[2], "path": words[3], "pin": words[4],
                           "value": int(words[5]), "pattern": None if words[6] == "-" else int(words[6]),
                           "equivalents": int(words[7]), "reason": words[8] if len(words) == 9 else ""})
        else:
            fail(f"{where}: unparsed line")
    if universe is None:
        fail(f"{path} has no universe line")
    if len(faults) != universe["collapsed"]:
        fail(f"{path} lists {len(faults)} faults for a collapsed count of {universe['collapsed']}")
    if len({fault["id"] for fault in faults}) != len(faults):
        fail(f"{path} repeats a fault id")
    return faults, universe


# SAMPLE
def draw_sample(faults, seed, size, minimums):
    """A random draw of SIZE faults, topped up by class to the minimums, in fault list order."""
    generator = random.Random(seed)
    chosen = set(generator.sample(range(len(faults)), min(size, len(faults))))
    for name, minimum in minimums.items():
        have = sum(1 for index in chosen if faults[index]["class"] == name)
        rest = [index for index, fault in enumerate(faults) if fault["class"] == name and index not in chosen]
        chosen.update(generator.sample(rest, min(max(minimum - have, 0), len(rest))))
    return [faults[index] for index in sorted(chosen)]


def write_sample(sample, path, seed):
    lines = [f"# Written by scripts/fault_sample.py, seed {seed}: index, then the fault line's fields"]
    for index, fault in enumerate(sample):
        lines.append(f"{index} {fault['id']} {fault['class']} {fault['path']} {fault['pin']} {fault['value']} "
                     f"{fault['pattern'] if fault['pattern'] is not None else '-'} {fault['equivalents']}")
    Path(path).write_text("\n".join(lines) + "\n")


# STIL GROUPS AND PROCEDURES
def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"Ann\s*\{\*.*?\*\}", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def block(text, head):
    """Body of the first block that follows HEAD, braces matched."""
    match = re.search(head + r"\s*\{", text)
    if not match:
        return None
    depth, start = 1, match.end()
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    fail(f"unbalanced block after {head}")


def vector_items(body):
    return {plain(name.strip('"')): re.sub(r"\s+", "", value)
            for name, value in re.findall(r'("[^"]+"|\w+)\s*=\s*([^;]*);', body)}


def read_stil(path):
    """Signal groups, the first vectors of load_unload and capture, and the items of every capture Call."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    text = without_comments(Path(path).read_text())
    groups_text = block(text, r"\bSignalGroups")
    procedures = block(text, r"\bProcedures")
    if groups_text is None or procedures is None:
        fail(f"{path} has no SignalGroups or no Procedures block")
    groups = {}
    for name, members in re.findall(r'"(\w+)"\s*=\s*\'([^\']*)\'\s*;', groups_text):
        groups[name] = [member for member in re.findall(r'"([^"]+)"', members)]
    for name in ("_clk", "_tck", "_in", "_si", "_so", "_pi", "_po"):
        if not groups.get(name):
            fail(f"{path}: signal group {name} missing or empty")
    vectors = {}
    for procedure in ("load_unload", "capture"):
        body = block(procedures, f'"{procedure}"')
        vector = block(body, r"\bV") if body else None
        if vector is None:
            fail(f"{path}: procedure {procedure} or its first vector missing")
        vectors[procedure] = vector_items(vector)
    shift = vectors["load_unload"]
    if len(shift.get("_in", "")) != len(groups["_in"]) or not set(shift["_in"]) <= set("01N"):
        fail(f"{path}: the first vector of load_unload must assign every _in signal")
    calls = [vector_items(body) for body in re.findall(r'\bCall\s+"capture"\s*\{([^}]*)\}', text)]
    return groups, vectors, calls


# NETLISTS
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b(.*?)(?=;|\b(?:input|output|inout)\b|\)\s*;)", re.S)
INSTANCE = re.compile(r"^[ \t]*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(((?:[^()]|\([^()]*\))*)\)")


def read_ports(text):
    """Direction and range of every port of each module in TEXT, in either header style."""
    modules = {}
    for match in MODULE.finditer(without_comments(text)):
        ports = {}
        for declaration in DECLARATION.finditer(match.group(0)):
            words = re.sub(r"\b(wire|logic|reg|signed)\b", " ", declaration.group(2))
            span = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", words)
            width = (int(span.group(1)), int(span.group(2))) if span else None
            names = words[span.end():] if span else words
            for name in names.split(","):
                if re.fullmatch(r"\s*" + IDENTIFIER + r"\s*", name):
                    ports[plain(name)] = (declaration.group(1), width)
        modules[plain(match.group(1))] = ports
    return modules


def read_netlist(path):
    """Modules of a structural netlist with the text span of every instance."""
    text = Path(path).read_text()
    modules = {}
    for match in MODULE.finditer(text):
        body_start = match.start(3)
        instances = {}
        for instance in INSTANCE.finditer(match.group(3)):
            master, name = plain(instance.group(1)), plain(instance.group(2))
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            instances[name] = {"master": master, "head": body_start + instance.end(1),
                               "start": body_start + instance.start(3),
                               "end": body_start + instance.end(3), "text": instance.group(3)}
        modules[plain(match.group(1))] = {"start": match.start(), "end": match.end(),
                                          "body": body_start, "instances": instances}
    return text, modules


def connections(text):
    return {plain(pin): (expression.strip(), start, end) for pin, expression, start, end in
            ((item.group(1), item.group(2), item.start(2), item.end(2)) for item in CONNECTION.finditer(text))}


def split_concatenation(expression):
    inner = expression.strip()[1:-1]
    return [part.strip() for part in inner.split(",")]


class Design:
    """The top and the modules it instantiates, read from their netlists, with the pins of every master."""

    def __init__(self, top, paths, masters):
        self.top = top
        self.texts, self.modules, self.files = {}, {}, {}
        for path in paths:
            text, modules = read_netlist(path)
            for name, module in modules.items():
                if name in self.modules:
                    fail(f"module {name} is defined twice")
                self.modules[name] = module
                self.files[name] = Path(path)
            self.texts[Path(path)] = text
        if top not in self.modules:
            fail(f"no module {top} in {', '.join(str(path) for path in paths)}")
        self.masters = masters
        self.ports = read_ports("\n".join(self.texts.values()))
        self.children = {}
        for name, instance in self.modules[top]["instances"].items():
            if instance["master"] in self.modules:
                self.children.setdefault(instance["master"], []).append(name)

    def locate(self, flat):
        """Module and local instance name of a flat path, one level below the top at most."""
        parts = flat.split("/")
        if len(parts) == 1:
            module = self.top
        elif len(parts) == 2 and self.modules[self.top]["instances"].get(parts[0], {}).get("master") in self.modules:
            module = self.modules[self.top]["instances"][parts[0]]["master"]
        else:
            return None, None
        instance = self.modules[module]["instances"].get(parts[-1])
        return (module, instance) if instance else (None, None)

    def pin_direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        ports = self.masters.get(master) or self.ports.get(master)
        if not ports or base not in ports:
            return None
        return ports[base][0]

    def output_pin(self, master):
        outputs = [pin for pin, (direction, _) in (self.masters.get(master) or {}).items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def reference(self, flat, pin):
        """Hierarchical name in the bench of the net on PIN of a flat instance."""
        module, instance = self.locate(flat)
        expression = connections(instance["text"]).get(pin, ("",))[0]
        if not expression or expression.startswith("{"):
            return None
        parts = flat.split("/")
        prefix = "dut." + "".join(f"{escaped(part)}." for part in parts[:-1])
        match = re.fullmatch(r"(" + IDENTIFIER + r")\s*(\[\d+\])?", expression)
        if not match:
            return None
        return prefix + escaped(plain(match.group(1))) + (match.group(2) or "")

    def state(self, flat):
        parts = flat.split("/")
        return "dut." + ".".join(escaped(part) for part in parts) + ".state"


def bus_index(pin, width):
    """Base name of PIN and the place of its bit in a concatenation, most significant first."""
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not bit:
        return pin, None
    high, low = width or (0, 0)
    index = int(bit.group(2))
    return bit.group(1), (high - index) if high >= low else (index - high)


def fault_copies(design, sample, work, force_pins=False):
    """Copies of the netlists in which every sampled pin is cut from its net and driven through a select.

    A fault on an output pin drives the whole net, one on an input pin only the cut pin. With no
    fault selected every select passes the original net, so each copy is the original."""
    sites = {}
    for index, fault in enumerate(sample):
        module, instance = design.locate(fault["path"])
        if instance is None:
            fail(f"fault {fault['id']}: no instance {fault['path']} in the netlists")
        direction = design.pin_direction(instance["master"], fault["pin"])
        if direction not in ("input", "output"):
            fail(f"fault {fault['id']}: {instance['master']} has no input or output pin {fault['pin']}")
        if force_pins and direction == "input":
            continue
        parts = fault["path"].split("/")
        slot = design.children[module].index(parts[0]) if len(parts) == 2 else None
        site = sites.setdefault((module, parts[-1], fault["pin"]), {"direction": direction, "faults": []})
        site["faults"].append((index, slot, fault["value"]))

    edits = {path: [] for path in design.texts}
    declarations = {}
    cuts = {}
    for number, ((module, name, pin), site) in enumerate(sorted(sites.items())):
        instance = design.modules[module]["instances"][name]
        ports = design.masters.get(instance["master"]) or design.ports[instance["master"]]
        base, place = bus_index(pin, ports.get(re.sub(r"\[\d+\]$", "", pin), (None, None))[1])
        pins = connections(instance["text"])
        if base not in pins:
            fail(f"{module} {name}: pin {base} is not connected, so it cannot be cut")
        expression = pins[base][0]
        if place is None:
            net = expression
        elif expression.startswith("{") and len(split_concatenation(expression)) > place:
            net = split_concatenation(expression)[place]
        else:
            fail(f"{module} {name}: the connection of {pin} is not a concatenation of bits")
        wire = f"fault_site_{number}"
        cuts.setdefault((module, name, base), {})[place] = wire
        selects = ""
        for index, slot, value in site["faults"]:
            condition = f"fault_select == {index}" + (f" && FAULT_INSTANCE == {slot}" if slot is not None else "")
            selects += f"({condition}) ? 1'b{value} : "
        lines = declarations.setdefault(module, [])
        lines.append(f"  wire {wire};")
        if site["direction"] == "output":
            if net:
                lines.append(f"  assign {net} = {selects}{wire};")
        else:
            lines.append(f"  assign {wire} = {selects}{net or chr(39) + 'bz'};")

    # Connections cut
    for (module, name, base), wires in cuts.items():
        instance = design.modules[module]["instances"][name]
        expression, start, end = connections(instance["text"])[base]
        if None in wires:
            replacement = wires[None]
        else:
            parts = split_concatenation(expression)
            for place, wire in wires.items():
                parts[place] = wire
            replacement = "{" + ", ".join(parts) + "}"
        edits[design.files[module]].append((instance["start"] + start, instance["start"] + end, replacement))

    # Instance numbers of the modules below the top, so that a select can name its instance
    top = design.modules[design.top]
    for master, names in design.children.items():
        module = design.modules[master]
        header = design.texts[design.files[master]].index("(", module["start"])
        edits[design.files[master]].append((header, header, "#(parameter integer FAULT_INSTANCE = -1) "))
        for slot, name in enumerate(names):
            head = top["instances"][name]["head"]
            edits[design.files[design.top]].append((head, head, f" #(.FAULT_INSTANCE({slot}))"))

    for module, lines in declarations.items():
        text = design.texts[design.files[module]]
        first = min(instance["start"] for instance in design.modules[module]["instances"].values())
        first = text.rindex("\n", 0, first) + 1
        head = ["  // FAULT SITES", "  integer fault_select = -1;",
                "  initial if (!$value$plusargs(\"fault=%d\", fault_select)) fault_select = -1;"]
        edits[design.files[module]].append((first, first, "\n".join(head + lines) + "\n"))

    files = []
    for path, text in design.texts.items():
        for start, end, replacement in sorted(edits[path], key=lambda item: (item[0], item[1]), reverse=True):
            text = text[:start] + replacement + text[end:]
        copy = work / f"fault_{path.name}"
        copy.write_text(text)
        files.append(copy)
    return files, len(sites)


# CELL MODELS
def settable_models(platform, work, masters):
    """The kit's cell models, in which each chain flop keeps its function with a state that the bench sets.

    The flop's timing conditions are dropped with its specify block, since runs leave cell timing out
    and those gates made most of a flop's events. The delayed pins stand for the pins themselves."""
    text = cell_models(platform, work).read_text()
    for master in sorted(masters):
        module = re.search(r"^module " + re.escape(master) + r" \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        function = re.search(r"// Function\n(.*?)// Timing", module.group(2), re.S) if module else None
        table = re.search(r"altos_dff\s*\((\w+),\s*notifier,\s*(\w+),\s*(\w+),\s*xcr_0\);",
                          function.group(1)) if function else None
        if not table:
            fail(f"no model of the chain flop {master} with a plain flop table")
        declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", module.group(2), re.M)
        output, clock, data = table.groups()
        body = re.sub(r"^\s*altos_dff_err\b[^;]*;\n", "", function.group(1), flags=re.M)
        body = body.replace(table.group(0), f"reg state;\n\tassign {output} = state;\n"
                                            f"\talways @(posedge {clock}) state <= {data};")
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        body = re.sub(r",\s*xcr_0\b|\bxcr_0\s*,\s*", "", body)
        model = f"module {master} ({module.group(1)});\n" + "\n".join(declarations) + "\n" + body + "endmodule"
        text = text.replace(module.group(0), model)
    models = work / "cells_settable.v"
    models.write_text(text)
    return models


# BENCH INCLUDE AND DATA
def four_state(text):
    return text.translate(str.maketrans({"N": "x", "X": "x", "L": "0", "H": "1"}))


def port_bit(name, ports):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match or match.group(1) not in ports:
        fail(f"signal {name} is not a port of the top")
    width = ports[match.group(1)][1]
    if (match.group(2) is None) != (width is None):
        fail(f"signal {name} does not match the width of its port")
    return name


def write_bench(design, dump, groups, vectors, calls, chains, masters, forced, seed, work):
    """The bench include: ports, the top, pin groups, flop loads and reads, and the data files."""
    ports = design.ports[design.top]
    if dump["inputs"] != groups["_pi"] or dump["outputs"] != groups["_po"]:
        fail("the dump's inputs and outputs differ from the STIL file's _pi and _po groups")
    for group, port in (("_si", "scan_in"), ("_so", "scan_out")):
        if groups[group] != [f"{port}[{chain}]" for chain in range(len(chains))]:
            fail(f"the STIL file's {group} group is not {port}[0] to {port}[{len(chains) - 1}] in chain order")
    if sorted(dump["si"]) != list(range(len(chains))):
        fail(f"the chain test covers chains {sorted(dump['si'])}, the definition {len(chains)}")

    # Flops against the chain definition
    definition = {(chain["bit"], position): (name, inverted) for chain in chains
                  for position, (name, inverted) in enumerate(chain["flops"])}
    if len(definition) != len(dump["flops"]):
        fail(f"the dump lists {len(dump['flops'])} flops, the chain definition {len(definition)}")
    first_flops = {}
    for index, flop in enumerate(dump["flops"]):
        name, _ = definition.get((flop["chain"], flop["position"]), (None, None))
        if name != flop["path"]:
            fail(f"flop {index} {flop['path']} is not at chain {flop['chain']} position {flop['position']} "
                 f"of the chain definition")
        if flop["position"] == 0:
            first_flops[flop["chain"]] = index
    inverted_first = {chain["bit"]: chain["flops"][0][1] for chain in chains}

    lines = [f"// Written by scripts/fault_sample.py for {design.top}",
             f"localparam int FLOPS = {len(dump['flops'])};",
             f"localparam int INPUTS = {len(groups['_in'])};",
             f"localparam int CLOCKS = {len(groups['_clk'])};",
             f"localparam int PIS = {len(groups['_pi'])};",
             f"localparam int POS = {len(groups['_po'])};",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int SETUP = {len(dump['setup'])};",
             f"localparam int CYCLES = {dump['cycles']};",
             f"localparam int PATTERNS = {len(dump['patterns'])};"]

    # Ports and the top
    for name, (direction, width) in ports.items():
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"{'logic' if direction == 'input' else 'wire'}{span} {name};")
    lines.append(f"{design.top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")

    # Signal groups
    shift = vectors["load_unload"]
    capture = vectors["capture"]
    for group, task in (("_in", "drive_inputs"), ("_clk", "drive_clocks"), ("_pi", "drive_pi"),
                        ("_si", "drive_scan_in")):
        size = len(groups[group])
        lines.append(f"task automatic {task}(input logic [0:{size - 1}] values);")
        lines += [f"  {port_bit(name, ports)} = values[{index}];" for index, name in enumerate(groups[group])]
        lines.append("endtask")
    lines.append(f"task automatic drive_tck(input logic value);")
    lines += [f"  {port_bit(name, ports)} = value;" for name in groups["_tck"]]
    lines.append("endtask")
    for group, wire in (("_po", "po_seen"), ("_so", "so_seen")):
        lines.append(f"wire [0:{len(groups[group]) - 1}] {wire} = "
                     "{" + ", ".join(port_bit(name, ports) for name in groups[group]) + "};")
    for name in ("_in", "_clk"):
        if name not in shift:
            fail(f"the first vector of load_unload does not assign {name}")
    if set(shift) - {"_in", "_clk", "_tck", "_out"}:
        fail(f"the first vector of load_unload assigns {', '.join(sorted(set(shift) - {'_in', '_clk', '_tck', '_out'}))}")
    lines.append(f"localparam logic [0:INPUTS-1] SHIFT_INPUTS = {len(shift['_in'])}'b{four_state(shift['_in'])};")
    fixed = []
    for name, value in capture.items():
        if name in ("_pi", "_po"):
            if set(value) != {"#"} or len(value) != len(groups[name]):
                fail(f"the capture procedure's {name} is not one parameter character a signal")
        elif name == "_clk":
            lines.append(f"localparam logic [0:CLOCKS-1] CAPTURE_CLOCKS = {len(value)}'b"
                         f"{value.replace('P', '1')};")
        elif name == "_so":
            if len(value) != len(chains) or not set(value) <= set("LHX#") or "#" in value and set(value) != {"#"}:
                fail(f"the capture procedure's _so = {value} fits neither fixed values nor parameters")
        elif len(value) == 1 and value in "01":
            fixed.append(f"  {port_bit(name, ports)} = 1'b{value};")
        else:
            fail(f"the capture procedure assigns {name} = {value}, which the bench does not know")
    for name in ("_clk", "_so"):
        if name not in capture:
            fail(f"the capture procedure does not assign {name}")
    lines += ["task automatic drive_capture_fixed();"] + fixed + ["endtask"]

    # Chain flops by name
    lines.append("wire [0:FLOPS-1] flop_seen;")
    for index, flop in enumerate(dump["flops"]):
        if flop["cell"] not in masters:
            fail(f"flop {flop['path']} is a {flop['cell']}, which has no settable model")
        module, instance = design.locate(flop["path"])
        if instance is None or instance["master"] != flop["cell"]:
            fail(f"flop {flop['path']} is not a {flop['cell']} in the netlists")
        reference = design.reference(flop["path"], design.output_pin(flop["cell"]))
        if reference is None:
            fail(f"flop {flop['path']}: the net of its output pin cannot be named")
        lines.append(f"assign flop_seen[{index}] = {reference};")
    lines.append("task automatic force_fault(int fault);")
    if forced:
        lines.append("  case (fault)")
        for index, fault in forced:
            parts = fault["path"].split("/")
            pin = "dut." + "".join(f"{escaped(part)}." for part in parts) + fault["pin"]
            lines.append(f"    {index}: force {pin} = 1'b{fault['value']};")
        lines.append("  endcase")
    lines.append("endtask")
    lines.append("task automatic load_flops(input logic [0:FLOPS-1] values);")
    lines += [f"  {design.state(flop['path'])} = values[{index}];" for index, flop in enumerate(dump["flops"])]
    lines.append("endtask")
    (work / "fault_sample.svh").write_text("\n".join(lines) + "\n")

    # Data files: one line a vector, a cycle or a pattern, X for N and for unmasked bits
    setup = []
    for vector in dump["setup"]:
        if len(vector["in"]) != len(groups["_in"]) or len(vector["clk"]) != len(groups["_clk"]) \
                or len(vector["tck"]) != 1:
            fail(f"setup vector of line {vector['line']} does not match the _in, _clk and _tck groups")
        if not set(vector["in"]) <= set("01N") or not set(vector["clk"]) <= set("0P") or vector["tck"] not in "0P":
            fail(f"setup vector of line {vector['line']} has an unknown character")
        if vector["table"] == "_tap_" and "P" in vector["clk"] or vector["table"] == "_test_" and vector["tck"] == "P":
            fail(f"setup vector of line {vector['line']} pulses a clock that its table holds at 0")
        setup.append(("1" if vector["table"] == "_tap_" else "0") + vector["tck"].replace("P", "1")
                     + vector["clk"].replace("P", "1") + four_state(vector["in"]))
    chain_numbers = range(len(chains))
    shift_in = ["".join(dump["si"][chain][cycle] for chain in chain_numbers) for cycle in range(dump["cycles"])]
    shift_out = ["".join(four_state(dump["so"][chain][cycle]) for chain in chain_numbers)
                 for cycle in range(dump["cycles"])]
    last_in = []
    for pattern in dump["patterns"]:
        last_in.append("".join(str(int(pattern["load"][first_flops[chain]]) ^ int(inverted_first[chain]))
                               for chain in chain_numbers))
    # scan_out at each capture strobe, from the procedure or from each capture call of the STIL file
    if len(calls) != len(dump["patterns"]):
        fail(f"the STIL file calls capture {len(calls)} times for {len(dump['patterns'])} patterns in the dump")
    capture_so = []
    for pattern, call in zip(dump["patterns"], calls):
        if call.get("_pi") != pattern["pi"] or call.get("_po") != pattern["po"]:
            fail(f"pattern {pattern['number']}: the STIL file's capture call differs from the dump")
        value = call.get("_so") if "#" in capture["_so"] else capture["_so"]
        if value is None or len(value) != len(chains) or not set(value) <= set("LHX"):
            fail(f"pattern {pattern['number']}: no scan_out value for the capture strobe")
        capture_so.append(four_state(value))
    # Chain flops power up at random values, as silicon does at 0 or 1, so that a flop that is never
    # clocked shows a constant against the chain test's flush instead of an unknown.
    generator = random.Random(seed)
    power_up = ["".join(generator.choice("01") for _ in dump["flops"])]
    files = {"setup.mem": setup, "shift_in.mem": shift_in, "shift_out.mem": shift_out, "last_in.mem": last_in,
             "capture_so.mem": capture_so, "power_up.mem": power_up}
    for key in ("load", "pi", "po", "capture"):
        files[f"{key}.mem"] = [four_state(pattern[key]) for pattern in dump["patterns"]]
    for name, rows in files.items():
        (work / name).write_text("\n".join(rows) + "\n")


# RUNS
RESULT = re.compile(r"^FAULT RESULT fault (-?\d+) chain test (\d) patterns (\d+) to (\d+): (\d+) bits compared, "
                    r"(\d+) definite, (\d+) unknown, first failing (-?\d+)$", re.M)


def simulate(args, file_list, log, plusargs, timeout):
    """One run of the bench with one simulator thread, its result line and its wall time."""
    command = shlex.split(args.simulator) + [str(file_list), "fault_sample_tb", f"+data={args.work}"] + plusargs
    environment = dict(os.environ, SIM_THREADS="1", SIM_BUILD_THREADS="0", SIM_CACHE=str(Path(args.work) / "cache"))
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - started
    results = RESULT.findall(Path(log).read_text(errors="replace"))
    if code != 0 or len(results) != 1:
        return {"state": "timed out" if code == "timeout" else "crashed", "code": code, "seconds": seconds}
    fields = [int(value) for value in results[0]]
    return {"state": "ran", "code": code, "seconds": seconds, "compared": fields[4], "definite": fields[5],
            "unknown": fields[6], "first": fields[7]}


def plan(fault, patterns):
    """Plusargs of a fault's run: its detecting pattern, the chain test, or every pattern and the chain test."""
    if fault["class"] == "DT":
        if not 1 <= fault["pattern"] <= patterns:
            fail(f"fault {fault['id']} names pattern {fault['pattern']}, the dump has 1 to {patterns}")
        return [f"+first={fault['pattern']}", f"+last={fault['pattern']}", "+chain_test=0"]
    if fault["class"] == "DS":
        return ["+first=1", "+last=0", "+chain_test=1"]
    return ["+first=1", f"+last={patterns}", "+chain_test=1"]


def verdict(fault, run):
    """expected, missed, model (a fault the ATPG left undetected that fails), weak (only unknowns) or the run's state."""
    if run["state"] != "ran":
        return run["state"]
    if run["compared"] == 0:
        return "compared nothing"
    if fault["class"] in ("DT", "DS"):
        if run["definite"] > 0:
            return "failed"
        return "unknown only" if run["unknown"] > 0 else "not failed"
    if run["definite"] > 0:
        return "model fault"
    return "unknown only" if run["unknown"] > 0 else "not failed"


def main():
    parser = argparse.ArgumentParser(description="Fault sample of an ATPG fault list, simulated on the netlists.")
    parser.add_argument("--patterns", required=True, help="pattern dump patterns.txt")
    parser.add_argument("--faults", required=True, help="fault list faults.txt")
    parser.add_argument("--stil", required=True, help="STIL file of the same run, for its signal groups")
    parser.add_argument("--chains", required=True, help="chain definition of the top")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top or of a module below")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--result", required=True, help="report to write")
    parser.add_argument("--threads", type=int, default=6, help="simulator runs at once")
    parser.add_argument("--seed", type=int, default=1, help="seed of the draw")
    parser.add_argument("--size", type=int, default=500, help="faults drawn at random")
    parser.add_argument("--minimum", nargs=2, action="append", metavar=("CLASS", "COUNT"),
                        help="faults of a class to top the draw up to (default DT 100, AU 50, ND 50)")
    parser.add_argument("--all", action="store_true", help="every fault of the list instead of a sample")
    parser.add_argument("--macro-models", action="store_true", help="compile the project's macro models")
    parser.add_argument("--force-pins", action="store_true",
                        help="fault case: input-pin faults forced on the pin by name instead of cut")
    args = parser.parse_args()

    started = time.time()
    args.work = str(Path(args.work).resolve())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.patterns, args.faults, args.stil, args.chains] + args.netlist:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    if args.threads < 1:
        fail("at least one thread is needed")

    # INPUTS
    dump = read_dump(args.patterns)
    faults, universe = read_faults(args.faults)
    groups, vectors, calls = read_stil(args.stil)
    chains = read_definition(args.chains)
    minimums = {"DT": 100, "AU": 50, "ND": 50}
    for name, count in args.minimum or []:
        if name not in CLASSES or not count.isdigit():
            fail(f"unknown minimum {name} {count}")
        minimums[name] = int(count)
    # Spare cells are outside the design's logic: their faults are counted, never drawn.
    spare = [fault for fault in faults if fault["class"] == "UD" and fault["reason"] == "spare"]
    drawable = [fault for fault in faults if not (fault["class"] == "UD" and fault["reason"] == "spare")]
    sample = list(drawable) if args.all else draw_sample(drawable, args.seed, args.size, minimums)
    write_sample(sample, work / "sample.txt", args.seed)

    # NETLIST COPIES, MODELS AND BENCH
    masters = {flop["cell"] for flop in dump["flops"]}
    models = settable_models(args.platform, work, masters)
    macros = [ROOT / name for name in MACRO_MODELS] if args.macro_models else []
    design = Design(args.top, args.netlist, read_ports("\n".join(path.read_text() for path in [models] + macros)))
    copies, sites = fault_copies(design, sample, work, force_pins=args.force_pins)
    forced = [(index, fault) for index, fault in enumerate(sample) if args.force_pins
              and design.pin_direction(design.locate(fault["path"])[1]["master"], fault["pin"]) == "input"]
    write_bench(design, dump, groups, vectors, calls, chains, masters, forced, args.seed, work)
    sources = [models] + macros + copies + [BENCH]
    file_list = work / "files.f"
    file_list.write_text("\n".join([f"+incdir+{work}"] + [str(Path(item).resolve()) for item in sources]) + "\n")
    patterns = len(dump["patterns"])
    print(f"sample: {len(sample)} of {len(faults)} faults at {sites} sites, {patterns} patterns, "
          f"{len(dump['flops'])} chain flops, {args.threads} runs at once")

    # COMPILE AND GOOD RUN
    # The first run compiles and applies the setup alone, the second finds the compiled bench. The
    # chain test is timed alone, then the good run must match every bit before any fault runs.
    logs = work / "logs"
    logs.mkdir(exist_ok=True)
    shutil.rmtree(work / "cache", ignore_errors=True)
    setup_only = ["+first=1", "+last=0", "+chain_test=0"]
    first = simulate(args, file_list, logs / "compile.log", setup_only, None)
    again = simulate(args, file_list, logs / "setup.log", setup_only, None)
    chain = simulate(args, file_list, logs / "chain_test.log", ["+first=1", "+last=0", "+chain_test=1"], None)
    good = simulate(args, file_list, logs / "good.log", ["+first=1", f"+last={patterns}", "+chain_test=1"], None)
    lines = [f"patterns {args.patterns} sha256 {digest(args.patterns)}",
             f"faults {args.faults} sha256 {digest(args.faults)}",
             f"stil {args.stil} sha256 {digest(args.stil)}",
             f"chains {args.chains} sha256 {digest(args.chains)}"]
    lines += [f"netlist {path} sha256 {digest(path)}" for path in args.netlist]
    lines.append(f"universe {universe['uncollapsed']} collapsed {universe['collapsed']} excluded "
                 f"{universe['excluded']}, sample {len(sample)} ({'every fault' if args.all else f'seed {args.seed}'})")
    lines.append(f"spare: {len(spare)} UD faults of spare cells ({100.0 * len(spare) / len(faults):.2f}% of the "
                 f"collapsed faults), not drawn")
    for name, result in (("compile", first), ("setup", again), ("chain test", chain)):
        if result["state"] != "ran":
            lines.append(f"FAIL the {name} run {result['state']}, see {logs}")
            Path(args.result).write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
            return 1
    if good["state"] == "ran":
        lines.append(f"timing: compile {max(first['seconds'] - again['seconds'], 0.0):.1f} s, start and setup "
                     f"{again['seconds']:.1f} s, chain test {chain['seconds'] - again['seconds']:.1f} s, good run "
                     f"{good['seconds']:.1f} s for {patterns} patterns and the chain test")
    good_ok = good["state"] == "ran" and good["compared"] > 0 and good["definite"] + good["unknown"] == 0
    if good["state"] == "ran":
        lines.append(f"good run: {good['compared']} bits compared, {good['definite']} definite and "
                     f"{good['unknown']} unknown mismatches, first failing {good['first']}")
    else:
        lines.append(f"good run {good['state']}, see {logs / 'good.log'}")
    if not good_ok:
        lines.append(f"FAIL the good run must match every bit before any fault runs, see {logs / 'good.log'}")
        Path(args.result).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    # FAULT RUNS
    timeout = 4 * good["seconds"] + 120
    plans = [[f"+fault={index}"] + plan(fault, patterns) for index, fault in enumerate(sample)]

    def run(index):
        return simulate(args, file_list, logs / f"fault_{index}.log", plans[index], timeout)

    # The longest runs start first, so that no long run is left alone at the end: those of every
    # pattern, then the chain test's, then single patterns. The report keeps the sample's order.
    length = {name: 0 for name in UNDETECTED}
    length.update({"DS": 1, "DT": 2})
    order = sorted(range(len(sample)), key=lambda index: (length[sample[index]["class"]], index))
    runs_started = time.time()
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = dict(zip(order, pool.map(run, order)))
    runs = [results[index] for index in range(len(sample))]
    runs_seconds = time.time() - runs_started

    # REPORT
    table = {name: {"sampled": 0, "run": 0, "failed": 0, "not failed": 0, "unknown only": 0, "model fault": 0,
                    "other": 0} for name in CLASSES}
    unexpected = []
    for index, (fault, result) in enumerate(zip(sample, runs)):
        row = table[fault["class"]]
        row["sampled"] += 1
        outcome = verdict(fault, result)
        row["run"] += result["state"] == "ran"
        if outcome in row:
            row[outcome] += 1
        else:
            row["other"] += 1
        good_outcome = outcome == ("failed" if fault["class"] in ("DT", "DS") else "not failed")
        if not good_outcome:
            unexpected.append(f"{outcome.upper()} {index} {fault['id']} {fault['class']} {fault['path']} {fault['pin']} "
                              f"stuck-at-{fault['value']} pattern {fault['pattern'] or '-'}: "
                              + (f"{result['definite']} definite, {result['unknown']} unknown, first failing "
                                 f"{result['first']}" if result["state"] == "ran" else f"exit {result['code']}")
                              + f", log {logs / f'fault_{index}.log'}")
    lines.append("class  sampled  run  failed  not failed  unknown only  model fault  crashed, timed out or empty")
    for name in CLASSES:
        row = table[name]
        if row["sampled"]:
            lines.append(f"{name:5}  {row['sampled']:7}  {row['run']:3}  {row['failed']:6}  {row['not failed']:10}  "
                         f"{row['unknown only']:12}  {row['model fault']:11}  {row['other']:26}")
    lines += unexpected
    in_chain_test = sum(1 for fault, result in zip(sample, runs)
                        if verdict(fault, result) == "model fault" and result["first"] == 0)
    lines.append(f"model faults: {in_chain_test} fail first in the chain test, "
                 f"{sum(table[name]['model fault'] for name in UNDETECTED) - in_chain_test} in a capture pattern")
    detected_missed = sum(table[name]["not failed"] + table[name]["unknown only"] for name in ("DT", "DS"))
    broken = sum(row["other"] for row in table.values())
    models_failed = sum(table[name]["model fault"] for name in UNDETECTED)
    seconds = [result["seconds"] for result in runs]
    means = []
    for name in CLASSES:
        spent = [result["seconds"] for fault, result in zip(sample, runs) if fault["class"] == name]
        if spent:
            means.append(f"{name} {sum(spent) / len(spent):.1f} s")
    lines.append(f"runs: {len(runs)} in {runs_seconds:.0f} s at {args.threads} at once, one simulator thread each, "
                 f"longest {max(seconds):.0f} s, mean {', '.join(means)}, whole job {time.time() - started:.0f} s")

    # A run of every pattern less a chain test run gives the time of the patterns in a fault run.
    every = [result["seconds"] for fault, result in zip(sample, runs) if fault["class"] in UNDETECTED]
    chain_only = [result["seconds"] for fault, result in zip(sample, runs) if fault["class"] == "DS"]
    if every and chain_only:
        per_pattern = (sum(every) / len(every) - sum(chain_only) / len(chain_only)) / patterns
        lines.append(f"about {per_pattern:.4f} s a pattern in a fault run, from the runs of every pattern against "
                     f"those of the chain test alone")
    passed = detected_missed == 0 and broken == 0
    lines.append(f"{'PASS' if passed and models_failed == 0 else 'FAIL'} fault sample: {len(sample)} faults, "
                 f"{detected_missed} detected faults not failed, {broken} runs crashed or timed out, "
                 f"{models_failed} model faults")
    Path(args.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        return 1
    return 2 if models_failed else 0


if __name__ == "__main__":
    sys.exit(main())
