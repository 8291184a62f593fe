#!/usr/bin/env python3
"""Placed cells of a final DEF by kind, with their area: function, test points (the cells that read test_mode),
spares, scan, clock, hold and repair buffers, and the macros apart."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("function", "test points", "spares", "scan", "clock", "hold buffers", "repair buffers", "macros")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    sys.exit(f"cell_kinds: {message}")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        if not Path(lef).is_file():
            fail(f"{lef} does not exist")
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S | re.M):
            sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--test-net", default="test_mode", help="net or register name that holds test_mode")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    if not Path(args.def_file).is_file():
        fail(f"{args.def_file} does not exist")
    text = Path(args.def_file).read_text()
    if "\nCOMPONENTS" not in text or "\nNETS" not in text:
        fail(f"{args.def_file} has no COMPONENTS or NETS section")

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section, re.M):
        components[match.group(1)] = match.group(2)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)

    # TEST POINTS: cells that read test_mode through buffers and inverters, and the observe flops
    outputs = {"Y", "QN", "Q"}
    net_of_output = {}
    loads = defaultdict(list)
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in outputs:
                net_of_output[inst] = name
            else:
                loads[name].append(inst)
    frontier = [name for name in nets if name == args.test_net]
    frontier += [net_of_output[inst] for inst in components if args.test_net in inst and inst in net_of_output]
    if not frontier:
        fail(f"no net or register named {args.test_net}")
    test_points, seen = set(), set()
    while frontier:
        net = frontier.pop()
        for inst in loads.get(net, []):
            if inst in seen:
                continue
            seen.add(inst)
            master = components.get(inst, "")
            if master.startswith(("BUF", "INV")) and inst in net_of_output:
                frontier.append(net_of_output[inst])
            else:
                test_points.add(inst)
    test_points |= {inst for inst in components if "observe_" in inst}

    counts = defaultdict(int)
    areas = defaultdict(float)
    for inst, master in components.items():
        if master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        plain = inst.replace("\\", "")
        if "_ASAP7_" not in master:
            kind = "macros"
        elif plain.startswith("spare_"):
            kind = "spares"
        elif inst in test_points:
            kind = "test points"
        elif re.match(r"(clkbuf|clkinv|clkload|cts_|memory_clock_buffer|hclk_delay)", plain):
            kind = "clock"
        elif re.match(r"hold\d", plain):
            kind = "hold buffers"
        elif re.match(r"(rebuffer|fanout|load_slew|split|input\d|output\d|wire\d|max_length|max_cap)", plain):
            kind = "repair buffers"
        elif plain.startswith("scan_") or master.startswith(("SDF", "DLL")):
            kind = "scan"
        else:
            kind = "function"
        counts[kind] += 1
        areas[kind] += sizes[master]
    if not counts:
        fail(f"{args.def_file} has no placed cell")
    print(f"{'kind':<16}{'cells':>8}{'um2':>10}")
    for kind in KINDS:
        print(f"{kind:<16}{counts[kind]:>8}{areas[kind]:>10.1f}")
    cells = [kind for kind in KINDS if kind != "macros"]
    print(f"{'cells':<16}{sum(counts[k] for k in cells):>8}{sum(areas[k] for k in cells):>10.1f}")


if __name__ == "__main__":
    main()
