#!/usr/bin/env python3
"""Stuck-at ATPG of a scan netlist: fault list, patterns, STIL file and the class counts."""
import argparse
import hashlib
import json
import operator
import os
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from faults import Faults  # noqa: E402
from model import Model  # noqa: E402
from netlist import fail  # noqa: E402

CLASSES = ("DS", "DT", "PT", "UD", "AU", "ND")
TIED_UNUSED = ("unobserved", "tied", "unused_pin")


def ud_group(reason):
    """UD faults by reason: spare cells, tied or unused pins, and redundant logic that has a path."""
    if reason == "spare":
        return "spare"
    return "tied_unused" if reason in TIED_UNUSED else "redundant"


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# TAP ENTRY
def tap_vectors(length, opcode):
    """From power-up: TAP and core resets, SCAN_MODE through Shift-IR, Run-Test/Idle, then tck
    stopped. The core reset also clears the TAP's MBIST selection handshake."""
    vectors = []

    def add(table, clock, **pins):
        vectors.append((table, clock, pins))

    add("_tap_", "-", trst_n="0", rst_n="0", tms="1", tdi="0")
    add("_tap_", "-", trst_n="0", rst_n="0", tms="1", tdi="0")
    for _ in range(5):
        add("_tap_", "tck", trst_n="1", tms="1", tdi="0")
    for tms in "0110":                       # Run-Test/Idle, Select-DR, Select-IR, Capture-IR
        add("_tap_", "tck", trst_n="1", tms=tms, tdi="0")
    add("_tap_", "tck", trst_n="1", tms="0", tdi="0")  # Shift-IR
    for bit in range(length):
        add("_tap_", "tck", trst_n="1", tms="1" if bit == length - 1 else "0", tdi=str((opcode >> bit) & 1))
    add("_tap_", "tck", trst_n="1", tms="1", tdi="0")  # Update-IR
    add("_tap_", "tck", trst_n="1", tms="0", tdi="0")  # Run-Test/Idle
    add("_test_", "-", trst_n="1", tms="0", tdi="0")
    return vectors


# ENGINE INPUT
def write_model(model, faults, path, vectors, mode):
    with open(path, "w") as out:
        out.write(f"nodes {len(model.nodes)}\n")
        for op, fanins in model.nodes:
            out.write(f"{op} {len(fanins)} {' '.join(map(str, fanins))}\n")
        for node, kind, name in model.sources:
            out.write(f"source {node} {kind} {name.replace(' ', '_')}\n")
        for flop in model.flops:
            pins = model.leaves[flop["leaf"]][2]
            d_pin = model.pin_node.get((flop["leaf"], "D"), -1)
            si_pin = model.pin_node.get((flop["leaf"], "SI"), -1)
            values = [flop["state"], flop["next"], flop["data"], flop["clear"], flop["preset"], flop["enable"]]
            values = [-1 if value is None else value for value in values]
            out.write("flop " + " ".join(map(str, values)) +
                      f" {flop['port'] or '-'} {flop['edge']} {flop['chain']} {flop['position']} "
                      f"{int(flop['inverted'])} {d_pin} {si_pin}\n")
        scan_outs = {chain["out"] for chain in model.chains}
        for bit, direction, net in model.ports:
            if direction == "output":
                out.write(f"output {model.net_node[net]} {bit} {int(bit in scan_outs)}\n")
        for net, _ in model.macro_inputs:
            out.write(f"macro_input {model.net_node[net]}\n")
        # the modelled change of the gain runs, for gates whose test pin is not yet on scan_en
        for leaf, (cell, path_, pins) in enumerate(model.leaves):
            info = model.library[cell]
            if info["icg"] and leaf not in model.spare:
                for pin, data in info["pins"].items():
                    if data.get("icg_role") == "test" and pins.get(pin, [None])[0] not in faults.se_nets:
                        out.write(f"icg_test {model.pin_node[(leaf, pin)]}\n")
        for item in faults.classes:
            node = faults.node_of(faults.sites[item["site"]])
            kind = item["kind"]
            if node is None and kind == "frame":
                fail("a fault without a node has no structural class")
            out.write(f"fault {-1 if node is None else node} {item['value']} {kind} {item['se_group']}\n")
        for group in faults.se_groups:
            out.write(f"se_group {len(group)} {' '.join(map(str, group))}\n")
        for number, chain in enumerate(model.chains):
            out.write(f"chain {number} {chain['length']} {chain['in']}\n")
        out.write("default_input 0\n")
        for table, clock, pins in vectors:
            fixed = dict({"scan_en": "0", "rst_n": "1", "hresetn": "1"}, **pins)
            out.write(f"vector {clock} {len(fixed)} " + " ".join(f"{k}={v}" for k, v in fixed.items()) + "\n")


def read_result(path, model, faults):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    words = lines[0].split()
    if words[0] != "setup_state" or len(words) != len(model.flops) + 1:
        fail(f"{path}: no set-up state")
    held = words[1:]
    count = int(lines[1].split()[1])
    patterns = []
    position = 2
    for number in range(count):
        block = lines[position:position + 5]
        if block[0] != f"pattern {number}":
            fail(f"{path}: pattern {number} missing")
        pattern = {}
        for line in block[1:]:
            key, _, value = line.partition(" ")
            pattern[key] = value
        patterns.append(pattern)
        position += 5
    results = []
    for line in lines[position:-1]:
        words = line.split()
        if words[0] != "result" or len(words) != 5:
            fail(f"{path}: unparsed line {line[:60]}")
        results.append((words[1], int(words[2]), words[3], words[4] == "1"))
    if len(results) != len(faults.classes):
        fail(f"{path}: {len(results)} results for {len(faults.classes)} faults")
    return held, patterns, results


# STIL
def stil_string(text, width=100):
    return "\n    ".join(text[start:start + width] for start in range(0, len(text), width)) if text else ""


UNLOAD_X = bytes.maketrans(b"\\", b"X")


class Writer:
    def __init__(self, model, mode, patterns, vectors):
        self.model = model
        self.mode = mode
        self.patterns = patterns
        self.vectors = vectors
        self.inputs = [bit for bit, direction, _ in model.ports if direction == "input"]
        self.outputs = [bit for bit, direction, _ in model.ports if direction == "output"]
        self.clocks = [bit for bit in ("clk", "hclk") if bit in self.inputs]
        self.in_group = [bit for bit in self.inputs if bit not in ("clk", "hclk", "tck")]
        self.scan_in = [chain["in"] for chain in model.chains]
        self.scan_out = [chain["out"] for chain in model.chains]
        self.kinds = {name: kind for _, kind, name in model.sources if kind.startswith("pi_")}
        self.source_order = [name for _, kind, name in model.sources if kind.startswith("pi_")]
        captured = ("pi_data", "pi_reset") if mode == "wrapped" else ("pi_data",)
        self.pi_group = [bit for bit in self.in_group if self.kinds.get(bit) in captured]
        self.po_group = [bit for bit in self.outputs if bit not in self.scan_out]
        self.cycles = max(chain["length"] for chain in model.chains)
        self.chain_flops = []
        for number, chain in enumerate(model.chains):
            self.chain_flops.append([model.flop_index[path] for path, _ in chain["flops"]])
        self.load_index = {}
        position = 0
        for index, flop in enumerate(model.flops):
            if flop["chain"] >= 0:
                self.load_index[index] = position
                position += 1
        # Per chain, the load positions in shift order and the parities that turn a flop's value
        # into its scan_in or scan_out character, so that a pattern's strings are built whole.
        self.pick, self.load_flip, self.unload_flip = [], [], []
        for number, chain in enumerate(model.chains):
            flops = self.chain_flops[number]
            order = list(reversed(flops))
            self.pick.append(operator.itemgetter(*[self.load_index[flop] for flop in order]))
            self.load_flip.append(int.from_bytes(bytes(int(model.flops[flop]["inverted"]) for flop in order), "big"))
            self.unload_flip.append(int.from_bytes(
                bytes(4 * (bool(model.flops[flop]["inverted"]) ^ bool(chain["inverting"])) for flop in order), "big"))

    def shift_value(self, held):
        """The data inputs during shift and set-up: 0, or unknown without a wrapper."""
        values = {}
        for bit in self.in_group:
            kind = self.kinds.get(bit)
            values[bit] = "N" if (kind == "pi_data" and self.mode == "nowrap") else "0"
        values.update(rst_n="1", hresetn="1", trst_n="1", tms="0", tdi="0")
        values.update(held)
        return values

    def loads(self, pattern):
        """scan_in strings of a pattern's load, from each flop's output value."""
        load = pattern["load"]
        if load.strip("01"):
            fail("a load value is not 0 or 1")
        strings = []
        for number, chain in enumerate(self.model.chains):
            length = chain["length"]
            # the last flop of the chain is shifted in first; '0' ^ 1 = '1' in ASCII
            values = "".join(self.pick[number](load))
            flipped = (int.from_bytes(values.encode(), "big") ^ self.load_flip[number]).to_bytes(length, "big")
            strings.append("0" * (self.cycles - length) + flipped.decode())
        return strings

    def unloads(self, values):
        """scan_out strings from each flop's output value after capture (L/H/X)."""
        strings = []
        for number, chain in enumerate(self.model.chains):
            length = chain["length"]
            # shift order: the last flop of the chain reaches scan_out first; 'H' ^ 4 = 'L', and an
            # X turned to a backslash is put back
            picked = "".join(self.pick[number](values))
            flipped = (int.from_bytes(picked.encode(), "big") ^ self.unload_flip[number]).to_bytes(length, "big")
            strings.append(flipped.translate(UNLOAD_X).decode() + "X" * (self.cycles - length))
        return strings

    def flush(self, call):
        """Chain test: 0011 through every chain for two loads; scan_out compared once known."""
        inputs, outputs = [], []
        for number, chain in enumerate(self.model.chains):
            length = chain["length"]
            sin, sout = [], []
            for step in range(self.cycles):
                cycle = call * self.cycles + step
                sin.append(str((cycle >> 1) & 1))
                entered = cycle - length
                if entered < 0:
                    sout.append("X")
                else:
                    sout.append("H" if ((entered >> 1) & 1) ^ chain["inverting"] else "L")
            inputs.append("".join(sin))
            outputs.append("".join(sout))
        return inputs, outputs

    def flush_contents(self):
        """Each flop's output value after the chain test, as capture characters."""
        values = [""] * len(self.load_index)
        total = 2 * self.cycles
        for number, chain in enumerate(self.model.chains):
            for position, flop in enumerate(self.chain_flops[number]):
                bit = ((total - 1 - position) >> 1) & 1
                value = bit ^ int(self.model.flops[flop]["inverted"])
                values[self.load_index[flop]] = "H" if value else "L"
        return "".join(values)

    def write(self, path, title, source):
        model = self.model
        quote = lambda name: f'"{name}"'
        group = lambda names: "'" + " + ".join(quote(name) for name in names) + "'"
        out = open(path, "w")
        out.write("STIL 1.0;\n\n")
        out.write(f'Header {{\n  Title "{title}";\n  Source "{source}";\n}}\n\n')
        out.write("Signals {\n")
        for bit in self.inputs:
            out.write(f"  {quote(bit)} In" + (" { ScanIn; }\n" if bit in self.scan_in else ";\n"))
        for bit in self.outputs:
            out.write(f"  {quote(bit)} Out" + (" { ScanOut; }\n" if bit in self.scan_out else ";\n"))
        out.write("}\n\nSignalGroups {\n")
        out.write(f'  "_clk" = {group(self.clocks)};\n  "_tck" = {group(["tck"])};\n')
        out.write(f'  "_in" = {group(self.in_group)};\n  "_out" = {group(self.outputs)};\n')
        out.write(f'  "_si" = {group(self.scan_in)};\n  "_so" = {group(self.scan_out)};\n')
        out.write(f'  "_pi" = {group(self.pi_group)};\n  "_po" = {group(self.po_group)};\n}}\n\n')
        out.write("""Timing {
  WaveformTable "_tap_" {
    Period '100ns';
    Waveforms {
      "_in" { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }
      "_clk" { 0 { '0ns' D; } }
      "_tck" { 0 { '0ns' D; } P { '0ns' D; '50ns' U; '90ns' D; } }
      "_out" { X { '0ns' X; } L { '0ns' X; '40ns' L; } H { '0ns' X; '40ns' H; } }
    }
  }
  WaveformTable "_test_" {
    Period '10ns';
    Waveforms {
      "_in" { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }
      "_tck" { 0 { '0ns' D; } }
      "_clk" { 0 { '0ns' D; } P { '0ns' D; '6ns' U; '9ns' D; } }
      "_out" { X { '0ns' X; } L { '0ns' X; '2ns' L; } H { '0ns' X; '2ns' H; } }
    }
  }
}

PatternBurst "_burst_" { PatList { "_pattern_"; } }
PatternExec { PatternBurst "_burst_"; }

""")
        shift = self.shift_value({"scan_en": "1"})
        in_chars = "".join(shift[bit] for bit in self.in_group)
        out.write("Procedures {\n  \"load_unload\" {\n    W \"_test_\";\n")
        out.write(f'    V {{ "_in" = {in_chars}; "_clk" = {"0" * len(self.clocks)}; "_tck" = 0; '
                  f'"_out" = {"X" * len(self.outputs)}; }}\n')
        hashes = "#" * len(self.scan_in)
        out.write(f'    Shift {{ V {{ "_si" = {hashes}; "_so" = {hashes}; "_clk" = {"P" * len(self.clocks)}; }} }}\n  }}\n')
        out.write("  \"capture\" {\n    W \"_test_\";\n")
        out.write(f'    V {{ "_pi" = {"#" * len(self.pi_group)}; "_po" = {"#" * len(self.po_group)}; '
                  f'"_so" = {"#" * len(self.scan_out)}; "scan_en" = 0; "_clk" = {"P" * len(self.clocks)}; }}\n  }}\n}}\n\n')
        out.write("MacroDefs {\n  \"test_setup\" {\n")
        table = None
        for vector_table, clock, pins in self.vectors:
            if vector_table != table:
                out.write(f'    W "{vector_table}";\n')
                table = vector_table
            values = self.shift_value(dict(pins, scan_en="0"))
            chars = "".join(values[bit] for bit in self.in_group)
            out.write(f'    V {{ "_in" = {chars}; "_clk" = {"0" * len(self.clocks)}; "_tck" = {"P" if clock == "tck" else "0"}; '
                      f'"_out" = {"X" * len(self.outputs)}; }}\n')
        out.write("  }\n}\n\n")
        out.write('Pattern "_pattern_" {\n  W "_test_";\n  "setup": Macro "test_setup";\n')

        def call(label, loads, unloads):
            out.write(f'  "{label}": Call "load_unload" {{\n')
            for bit, text in zip(self.scan_in, loads):
                out.write(f'    {quote(bit)} = {stil_string(text)};\n')
            for bit, text in zip(self.scan_out, unloads):
                out.write(f'    {quote(bit)} = {stil_string(text)};\n')
            out.write("  }\n")

        for number in range(2):
            loads, unloads = self.flush(number)
            call("chain_test", loads, unloads)
        previous = self.flush_contents()
        for number, pattern in enumerate(self.patterns, 1):
            call(f"pattern {number}", self.loads(pattern), self.unloads(previous))
            pi, po, so = self.capture_strings(pattern)
            out.write(f'  "pattern {number}": Call "capture" {{ "_pi" = {stil_string(pi)}; '
                      f'"_po" = {stil_string(po)}; "_so" = {so}; }}\n')
            previous = pattern["capture"]
        call("end", ["0" * self.cycles] * len(self.scan_in), self.unloads(previous))
        out.write("}\n")
        out.close()

    def capture_strings(self, pattern):
        inputs = dict(zip(self.source_order, pattern["inputs"]))
        pi = "".join(inputs[bit] for bit in self.pi_group)
        outputs = dict(zip(self.outputs, pattern["outputs"]))
        if self.mode == "wrapped":
            po = "".join(outputs[bit] for bit in self.po_group)
        else:
            po = "X" * len(self.po_group)
        so = "".join(outputs[bit] for bit in self.scan_out)
        return pi, po, so

    def dump(self, path):
        model = self.model
        with open(path, "w") as out:
            chain_order = [flop for members in self.chain_flops for flop in members]
            out.write(f"flops {len(self.load_index)}\n")
            by_load = sorted(self.load_index, key=lambda flop: self.load_index[flop])
            for flop in by_load:
                item = model.flops[flop]
                out.write(f"flop {self.load_index[flop]} {item['path']} {item['cell']} {item['chain']} "
                          f"{item['position']}\n")
            out.write(f"inputs {len(self.pi_group)}\n")
            for number, bit in enumerate(self.pi_group):
                out.write(f"input {number} {bit}\n")
            out.write(f"outputs {len(self.po_group)}\n")
            for number, bit in enumerate(self.po_group):
                out.write(f"output {number} {bit}\n")
            out.write(f"setup {len(self.vectors)}\n")
            for table, clock, pins in self.vectors:
                values = self.shift_value(dict(pins, scan_en="0"))
                out.write(f"vector {table} {''.join(values[bit] for bit in self.in_group)} {'0' * len(self.clocks)} "
                          f"{'P' if clock == 'tck' else '0'}\n")
            out.write(f"chaintest {2 * self.cycles}\n")
            first, second = self.flush(0), self.flush(1)
            for number in range(len(model.chains)):
                out.write(f"si {number} {first[0][number]}{second[0][number]}\n")
            for number in range(len(model.chains)):
                out.write(f"so {number} {first[1][number]}{second[1][number]}\n")
            for number, pattern in enumerate(self.patterns, 1):
                pi, po, so = self.capture_strings(pattern)
                out.write(f"pattern {number}\nload {pattern['load']}\npi {pi}\npo {po}\n"
                          f"capture {pattern['capture']}\n")
            out.write("end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tap", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], help="DEF:COPIES")
    parser.add_argument("--engine", required=True)
    parser.add_argument("--mode", choices=("wrapped", "nowrap"), default="wrapped")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model-option", action="append", default=[])
    parser.add_argument("--no-stil", action="store_true")
    parser.add_argument("--only-lost", help="a run's faults.txt: take only the faults it left AU, ND or PT")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    defs = [(item.rsplit(":", 1)[0], int(item.rsplit(":", 1)[1])) for item in args.defs]
    model = Model(args.netlist, args.top, args.liberty, args.chains, args.tap, defs)
    faults = Faults(model)
    vectors = tap_vectors(model.ir_length, model.scan_mode)
    write_model(model, faults, out / "model.txt", vectors, args.mode)
    print(f"model: {len(model.leaves)} cells, {len(model.flops)} flops, {len(faults.sites)} pins, "
          f"{2 * len(faults.sites)} faults, {len(faults.classes)} collapsed ({time.time() - start:.0f} s)",
          flush=True)
    command = [args.engine, "--model", str(out / "model.txt"), "--out", str(out / "engine.txt"),
               "--mode", args.mode, "--threads", str(args.threads)] + \
        [f"--{option}" for option in args.model_option]
    if args.only_lost:
        lost = []
        for line in Path(args.only_lost).read_text().splitlines():
            words = line.split()
            if words and words[0] == "fault" and words[2] in ("AU", "ND", "PT"):
                lost.append(words[1])
        if not lost:
            fail(f"{args.only_lost} lists no lost fault")
        (out / "only.txt").write_text("\n".join(lost) + "\n")
        command += ["--only", str(out / "only.txt")]
    with open(out / "engine.log", "w") as log:
        result = subprocess.run(command, stderr=log)
    if result.returncode != 0:
        fail(f"engine exited {result.returncode}, see {out / 'engine.log'}")
    held, patterns, results = read_result(out / "engine.txt", model, faults)
    tap_unknown = sum(1 for flop, value in zip(model.flops, held) if flop["port"] == "tck" and value == "X")
    counts = Counter()
    weighted = Counter()
    ud_counts = Counter()
    ud_weighted = Counter()
    lines = []
    for number, (item, result) in enumerate(zip(faults.classes, results)):
        cls, pattern, reason, possible = result
        leaf, pin = faults.sites[item["site"]]
        if reason == "-" and item["reason"] != "-":
            reason = item["reason"]
        counts[cls] += 1
        weighted[cls] += len(item["members"])
        if cls == "UD":
            ud_counts[ud_group(reason)] += 1
            ud_weighted[ud_group(reason)] += len(item["members"])
        lines.append(f"fault {number} {cls} {model.leaves[leaf][1]} {pin} {item['value']} "
                     f"{pattern + 1 if pattern >= 0 else '-'} {len(item['members'])} {reason}\n")
    with open(out / "faults_all.txt", "w") as handle:
        handle.write("# every uncollapsed fault: instance, pin, stuck value, class, reason, collapsed fault\n")
        for number, (item, result) in enumerate(zip(faults.classes, results)):
            reason = result[2] if result[2] != "-" else item["reason"]
            for member in sorted(item["members"]):
                leaf, pin = faults.sites[member // 2]
                handle.write(f"{model.leaves[leaf][1]} {pin} {member % 2} {result[0]} {reason} {number}\n")
    physical = sum(model.physical.values())
    with open(out / "faults.txt", "w") as handle:
        handle.write(f"# {args.top} {args.mode}: stuck-at faults on every pin of every standard cell\n")
        handle.write(f"universe {2 * len(faults.sites)} collapsed {len(faults.classes)} excluded {physical}\n")
        handle.writelines(lines)
    summary = {"mode": args.mode, "cells": len(model.leaves), "pins": len(faults.sites),
               "uncollapsed": 2 * len(faults.sites), "collapsed": len(faults.classes),
               "physical": model.physical, "classes": {c: counts[c] for c in CLASSES},
               "uncollapsed_classes": {c: weighted[c] for c in CLASSES},
               "ud": {group: ud_counts[group] for group in ("redundant", "tied_unused", "spare")},
               "uncollapsed_ud": {group: ud_weighted[group] for group in ("redundant", "tied_unused", "spare")},
               "patterns": len(patterns), "shift_cycles": max(c["length"] for c in model.chains),
               "tap_flops_unknown": tap_unknown, "threads": args.threads,
               "netlists": {Path(p).name: sha256(p) for p in args.netlist}}
    total = len(faults.classes)
    detected = counts["DT"] + counts["DS"]
    summary["fault_coverage"] = 100.0 * detected / total
    summary["test_coverage"] = 100.0 * detected / (total - counts["UD"])
    summary["spare"] = {"cells": len(model.spare), "faults": ud_counts["spare"],
                        "share": 100.0 * ud_counts["spare"] / total}
    writer = Writer(model, args.mode, patterns, vectors)
    if not args.no_stil:
        title = f"{args.top} stuck-at patterns, {'block test access' if args.mode == 'wrapped' else 'no wrapper'}"
        source = " ".join(f"{Path(p).name} {sha256(p)[:16]}" for p in args.netlist)
        writer.write(out / "patterns.stil", title, source)
        writer.dump(out / "patterns.txt")
        summary["stil_sha256"] = sha256(out / "patterns.stil")
    cycles = writer.cycles
    tap = sum(1 for table, _, _ in vectors if table == "_tap_")
    test_cycles = (len(patterns) + 3) * (cycles + 1) + len(patterns) + len(vectors) - tap
    summary["tester_cycles"] = test_cycles + tap
    summary["tester_time_ms"] = (test_cycles * 10 + tap * 100) / 1e6
    summary["seconds"] = round(time.time() - start)
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(json.dumps({k: summary[k] for k in ("classes", "ud", "spare", "patterns", "fault_coverage", "test_coverage",
                                                "tap_flops_unknown", "seconds")}))


if __name__ == "__main__":
    main()
