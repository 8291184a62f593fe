#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from pathlib import Path

from routed_def import load

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_DEPTH = 16


def is_scan_gate(design, inst, gate):
    """A scan_out gate: a cell of the gate's master whose output reaches a scan_out port, directly or
    through the port's buffers. Logic may use the same master."""
    if not gate or design.components.get(inst) != gate:
        return False
    known = design.__dict__.setdefault("scan_gates", {})
    if inst not in known:
        net = design.net_of.get((inst, "Y"))
        found = False
        for _ in range(MAX_DEPTH):
            terminals = design.nets.get(net, [])
            if any(name == "PIN" and pin.startswith("scan_out") for name, pin in terminals):
                found = True
                break
            repeaters = [name for name, pin in terminals
                         if pin == "A" and REPEATER.match(design.components.get(name, ""))]
            if len(repeaters) != 1 or len(terminals) != 2:
                break
            net = design.net_of.get((repeaters[0], "Y"))
        known[inst] = found
    return known[inst]


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def get(name):
        return tcl.getvar(name) if int(tcl.eval(f"info exists {name}")) else ""

    ports = [tuple(tcl.splitlist(item)) for item in tcl.splitlist(get("scan_ports"))]
    return ports, get("scan_out_gate"), get("slice_master")


def read_list(path):
    """Chains of a list in the stitching's format: chain INDEX SCAN_IN SCAN_OUT LENGTH FLOPS..."""
    tcl = tkinter.Tcl()
    chains = {}
    if not Path(path).is_file():
        sys.exit(f"scan_chains: {path} does not exist")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = tcl.splitlist(line)
        if len(words) < 5 or words[0] != "chain" or int(words[4]) != len(words) - 5:
            sys.exit(f"scan_chains: {path}:{number}: not a chain line")
        chains[words[2]] = [name.replace("\\", "") for name in words[5:]]
    if not chains:
        sys.exit(f"scan_chains: {path} defines no chain")
    return chains


class Tracer:
    def __init__(self, design, scan_outputs, gate, block_master):
        self.design = design
        self.scan_outputs = scan_outputs
        self.gate = gate
        self.block_master = block_master

    def master(self, inst):
        return self.design.components.get(inst, "")

    def loads(self, net, inverted, depth=0):
        """Scan endpoints that a net reaches through repeaters and the scan_out gate."""
        found = []
        if net is None or depth > MAX_DEPTH:
            return found
        for inst, pin in self.design.nets.get(net, []):
            master = self.master(inst)
            if inst == "PIN":
                if pin in self.scan_outputs:
                    found.append(("port", pin, None, inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, master, inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", inst, master, inverted))
            elif master == self.block_master and pin.startswith("scan_in"):
                found.append(("block", inst, pin, inverted))
            elif REPEATER.match(master) and pin == "A":
                found += self.loads(self.design.net_of.get((inst, "Y")), inverted ^ bool(INVERTER.match(master)),
                                    depth + 1)
            elif pin == "A" and is_scan_gate(self.design, inst, self.gate):
                found += self.loads(self.design.net_of.get((inst, "Y")), inverted, depth + 1)
        return found

    def clock(self, inst):
        """The port that clocks a register, back through the tree's buffers and clock gates."""
        net = self.design.net_of.get((inst, "CLK"))
        for _ in range(64):
            terminals = self.design.nets.get(net, [])
            ports = [pin for name, pin in terminals if name == "PIN"]
            if ports:
                return ports[0]
            drivers = [(name, pin) for name, pin in terminals if pin in ("Y", "GCLK")]
            if not drivers:
                return net or "none"
            name, pin = drivers[0]
            net = self.design.net_of.get((name, "CLK" if pin == "GCLK" else "A"))
        return net

    def trace(self, scan_in, scan_out, faults):
        """Elements of one chain from its scan_in port to its scan_out port, in shift order."""
        elements = []
        seen = set()
        net = self.design.net_of.get(("PIN", scan_in))
        inverted = False
        if net is None:
            faults.append(f"{scan_in} is not connected")
            return elements
        while True:
            steps = self.loads(net, inverted)
            if len(steps) != 1:
                faults.append(f"{scan_in}: net {net} reaches {len(steps)} scan loads, expected one")
                return elements
            kind, name, detail, inverted = steps[0]
            if kind == "port":
                if name != scan_out:
                    faults.append(f"{scan_in} ends at {name}, expected {scan_out}")
                return elements
            if name in seen:
                faults.append(f"{scan_in}: the chain loops at {name}")
                return elements
            seen.add(name)
            if kind == "block":
                bit = re.fullmatch(r"scan_in\[(\d+)\]", detail).group(1)
                elements.append({"kind": "block", "name": name, "master": self.master(name), "bit": int(bit),
                                 "inverted": inverted})
                net = self.design.net_of.get((name, f"scan_out[{bit}]"))
                continue
            # An SDFH passes its scan input to QN inverted, and a latch passes it as it is.
            if kind == "flop":
                inverted = not inverted
                net = self.design.net_of.get((name, "QN"))
            else:
                net = self.design.net_of.get((name, "Q"))
            elements.append({"kind": kind, "name": name, "master": detail, "clock": self.clock(name),
                             "inverted": inverted})


# OUTPUT
def flops_of(elements):
    return [element["name"] for element in elements if element["kind"] == "flop"]


def braced(name):
    return "{" + re.sub(r"([\[\]])", r"\\\1", name) + "}"


def expand(elements, slice_chains):
    """Elements of a chain with each block segment replaced by the block's own chain. The trace at this
    level sees no inversion inside a block, so the parity of every earlier segment is added."""
    expanded = []
    carried = False
    for element in elements:
        if element["kind"] != "block":
            expanded.append(dict(element, inverted=element["inverted"] ^ carried))
            continue
        inner = slice_chains[f"scan_in[{element['bit']}]"]
        for member in inner:
            expanded.append(dict(member, name=f"{element['name']}/{member['name']}",
                                 inverted=member["inverted"] ^ element["inverted"] ^ carried))
        if inner:
            carried ^= inner[-1]["inverted"]
    return expanded


def write_definition(path, level, source, chains, slice_chains):
    lines = [f"# Scan chains of {level}, traced from {source} by scripts/scan_chains.py.",
             "# Positions count from scan_in. 'inverted' is the parity of the cell's output against scan_in.",
             f"level {level}", f"chains {len(chains)}"]
    for scan_in, scan_out, elements in chains:
        expanded = expand(elements, slice_chains)
        flops = [element for element in expanded if element["kind"] == "flop"]
        clocks = sorted({element["clock"] for element in flops})
        inverted = expanded[-1]["inverted"] if expanded else False
        lines.append(f"chain {scan_in} {scan_out} length {len(flops)} clocks {','.join(clocks)} "
                     f"inverting {'yes' if inverted else 'no'}")
        position = 0
        for element in elements:
            if element["kind"] == "block":
                lines.append(f"  segment {element['name']} {element['master']} scan_in[{element['bit']}] "
                             f"scan_out[{element['bit']}]")
        for element in expanded:
            if element["kind"] == "flop":
                lines.append(f"  flop {position} {element['name']} {element['master']} {element['clock']} "
                             f"{'inverted' if element['inverted'] else 'true'}")
                position += 1
            else:
                lines.append(f"  lockup after {position} {element['name']} {element['master']} {element['clock']}")
        lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


def write_list(path, chains):
    lines = []
    for scan_in, scan_out, elements in chains:
        if any(element["kind"] == "block" for element in elements):
            continue
        index = re.fullmatch(r"scan_in\[(\d+)\]", scan_in).group(1)
        flops = flops_of(elements)
        lines.append(f"chain {index} {scan_in} {scan_out} {len(flops)} " + " ".join(braced(name) for name in flops))
    Path(path).write_text("\n".join(lines) + "\n")


def read_definition(path):
    """Elements of each chain of a definition written here, for the chains that run through a block."""
    chains = {}
    current = None
    if not Path(path).is_file():
        sys.exit(f"scan_chains: {path} does not exist")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] in ("#", "level", "chains", "segment"):
            continue
        if words[0] == "chain":
            current = chains.setdefault(words[1], [])
        elif words[0] == "flop" and current is not None and len(words) == 6:
            current.append({"kind": "flop", "name": words[2], "master": words[3], "clock": words[4],
                            "inverted": words[5] == "inverted"})
        elif words[0] == "lockup" and current is not None and len(words) == 6:
            current.append({"kind": "latch", "name": words[3], "master": words[4], "clock": words[5],
                            "inverted": current[-1]["inverted"] if current else False})
        elif words[0] == "end":
            current = None
        else:
            sys.exit(f"scan_chains: {path}:{number}: unparsed line")
    if not chains:
        sys.exit(f"scan_chains: {path} defines no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed level and write their definition.")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings, for its scan ports")
    parser.add_argument("--stitched", help="the stitching's chain list, to compare with the trace")
    parser.add_argument("--slice-definition", help="the slice's definition written here, for the top")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest spread of chain lengths")
    parser.add_argument("--definition", required=True, help="chain definition to write")
    parser.add_argument("--list", required=True, help="chain list to write, in the stitching's format")
    args = parser.parse_args()

    design = load(args.def_file, "scan_chains")
    ports, gate, block_master = read_settings(args.settings)
    if not ports:
        sys.exit(f"scan_chains: {args.settings} lists no scan ports")
    slice_chains = read_definition(args.slice_definition) if args.slice_definition else {}

    # TRACE
    faults = []
    scan_outputs = {name for (inst, name) in design.net_of if inst == "PIN" and name.startswith("scan_out")}
    tracer = Tracer(design, scan_outputs, gate, block_master)
    chains = []
    all_inputs = sorted((name for (inst, name) in design.net_of if inst == "PIN" and name.startswith("scan_in")),
                        key=lambda name: int(re.search(r"\d+", name).group()))
    own = {scan_in for scan_in, _ in ports}
    for scan_in in all_inputs:
        scan_out = scan_in.replace("scan_in", "scan_out")
        elements = tracer.trace(scan_in, scan_out, faults)
        chains.append((scan_in, scan_out, elements))
        blocks = [element for element in elements if element["kind"] == "block"]
        if scan_in in own:
            if blocks:
                faults.append(f"{scan_in} runs through {blocks[0]['name']}, expected a chain of this level")
            continue
        # A chain of the blocks runs through one block or several in series, with nothing of this
        # level between them. Each block's chain ends on its own lockup latch, which covers the join.
        if not blocks or len(blocks) != len(elements):
            faults.append(f"{scan_in} is not a chain of this level and does not run through blocks alone")
        elif not slice_chains:
            faults.append(f"{scan_in} runs through {blocks[0]['name']}, and no --slice-definition was given")
        for position, block in enumerate(blocks):
            inner = slice_chains.get(f"scan_in[{block['bit']}]")
            if slice_chains and inner is None:
                faults.append(f"{scan_in} enters {block['name']} at scan_in[{block['bit']}], "
                              f"which the slice definition does not have")
            elif inner is not None and position + 1 < len(blocks) and inner[-1]["kind"] != "latch":
                faults.append(f"{scan_in} passes from {block['name']} to {blocks[position + 1]['name']} "
                              f"without a lockup latch at the end of scan_out[{block['bit']}]")
        names = [block["name"] for block in blocks]
        if len(set(names)) != len(names):
            faults.append(f"{scan_in} passes {names} and so runs through one block twice")
    missing = own - set(all_inputs)
    for scan_in in sorted(missing):
        faults.append(f"{scan_in} is not a port of the layout")

    # LENGTHS AND MEMBERS
    print(f"{'chain':<14} {'flops':>6} {'latches':>8} clocks")
    lengths = []
    block_lengths = {}
    chained = set()
    for scan_in, scan_out, elements in chains:
        if scan_in not in own:
            segments = " ".join(f"{element['name']} scan_in[{element['bit']}]" for element in elements
                                if element["kind"] == "block") or "?"
            length = None
            if slice_chains and all(f"scan_in[{element.get('bit')}]" in slice_chains for element in elements):
                length = len(flops_of(expand(elements, slice_chains)))
                block_lengths[scan_in] = length
            print(f"{scan_in:<14} {'' if length is None else length:>6} {'':>8} through {segments}")
            continue
        flops = flops_of(elements)
        latches = [position for position, element in enumerate(elements) if element["kind"] == "latch"]
        clocks = sorted({element["clock"] for element in elements if element["kind"] == "flop"})
        print(f"{scan_in:<14} {len(flops):>6} {len(latches):>8} {','.join(clocks)}")
        lengths.append(len(flops))
        chained |= set(flops)
        # Every change of clock along the chain needs a lockup latch between the two flops.
        previous = None
        for element in elements:
            if element["kind"] == "latch":
                previous = None
            elif element["kind"] == "flop":
                if previous and previous["clock"] != element["clock"]:
                    faults.append(f"{scan_in} changes from {previous['clock']} to {element['clock']} at "
                                  f"{element['name']} without a lockup latch")
                previous = element
    flops = {name for name, master in design.components.items() if SCAN_FLOP.match(master)}
    if flops - chained:
        faults.append(f"{len(flops - chained)} scan flops are in no chain, such as {sorted(flops - chained)[0]}")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        print(f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}% "
              f"(at most {100 * args.tolerance:.0f}%)")
        if spread > args.tolerance:
            faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.2f}%, "
                          f"more than {100 * args.tolerance:.0f}%")
    # The longest own chain sets the shift time, and a chain through the blocks must not exceed it.
    if lengths and block_lengths:
        longest = max(block_lengths, key=block_lengths.get)
        print(f"chains through blocks {min(block_lengths.values())} to {block_lengths[longest]} flops")
        if block_lengths[longest] > max(lengths):
            faults.append(f"{longest} runs {block_lengths[longest]} flops through blocks, longer than the "
                          f"longest chain of this level ({max(lengths)})")

    # STITCHING
    # The definition follows the layout, so an order that differs from the stitching's is only noted.
    if args.stitched:
        stitched = read_list(args.stitched)
        for scan_in, _, elements in chains:
            if scan_in not in own:
                continue
            expected = stitched.get(scan_in)
            traced = flops_of(elements)
            if expected is None:
                print(f"note: {scan_in} is not in the stitching's list")
            elif expected != traced:
                position = next((index for index, (one, other) in enumerate(zip(expected, traced)) if one != other),
                                min(len(expected), len(traced)))
                print(f"note: {scan_in} differs from the stitching's list at position {position} "
                      f"({len(traced)} flops traced, {len(expected)} listed)")

    write_definition(args.definition, args.level, args.def_file, chains, slice_chains)
    write_list(args.list, chains)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{'FAIL' if faults else 'PASS'} scan chains of {args.level}: {len(lengths)} own chains, "
          f"{len(chains) - len(lengths)} through blocks, definition {args.definition}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
