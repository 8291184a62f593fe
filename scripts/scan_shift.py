#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
import tkinter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["macros/macro_fault_pkg.sv", "macros/fakeregfile_128x64.sv",
                "macros/fakeram7_2048x39.sv", "macros/fakeram7_64x256.sv"]
CELL_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SLICES = 4
SLICE_CHAINS = 6
# Scan ports [5:0] run through slice 0, and [11:6] through slices 1, 2 and 3 in series.
SLICE_SERIES = (("u_slice0",), ("u_slice1", "u_slice2", "u_slice3"))
TOP_PORTS = 16
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


# NETLIST AND CELL MODELS
def write_netlist(def_file, lefs, verilog, layout):
    """Writes the Verilog netlist of a DEF, without physical-only cells."""
    script = verilog.with_suffix(".tcl")
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {def_file}", f"write_verilog -remove_cells {{TAPCELL_* FILLER* DECAP*}} {verilog}"]
    script.write_text("\n".join(lines) + "\n")
    log = verilog.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(layout) + [str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not verilog.exists():
        sys.exit(f"scan_shift: no netlist written from {def_file}, see {log}")
    return verilog


def netlist(path, lefs, work, name, layout):
    path = Path(path)
    if path.suffix == ".def":
        if not lefs or not layout:
            sys.exit("scan_shift: a DEF needs --layout and --lef for the technology, the cells and the macros")
        return write_netlist(path.resolve(), lefs, work / f"{name}.v", layout)
    return path.resolve()


def cell_models(platform, work):
    """The kit models are RVT only: the LVT and SLVT cells are the same functions under other names."""
    folder = Path(platform) / "verilog" / "stdcell"
    text = "\n".join((folder / name).read_text() for name in CELL_FILES)
    models = work / "cells.v"
    with open(models, "w") as handle:
        handle.write(text)
        for threshold in ("L", "SL"):
            handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
    return models


# CHAIN DEFINITIONS
def read_chains(path):
    tcl = tkinter.Tcl()
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = tcl.splitlist(line)
        if len(words) < 5 or words[0] != "chain":
            sys.exit(f"scan_shift: {path}:{number}: not a chain line")
        index, in_port, out_port, length = int(words[1]), words[2], words[3], int(words[4])
        flops = [re.sub(r"\\(.)", r"\1", name) for name in words[5:]]
        if len(flops) != length:
            sys.exit(f"scan_shift: {path}:{number}: chain {index} gives length {length} but lists {len(flops)} flops")
        in_bit = re.fullmatch(r"scan_in\[(\d+)\]", in_port)
        out_bit = re.fullmatch(r"scan_out\[(\d+)\]", out_port)
        if not in_bit or not out_bit or in_bit.group(1) != out_bit.group(1):
            sys.exit(f"scan_shift: {path}:{number}: chain {index} runs from {in_port} to {out_port}")
        chains.append({"name": f"chain {index}", "bit": int(in_bit.group(1)), "flops": [("", flop) for flop in flops]})
    if not chains:
        sys.exit(f"scan_shift: {path} defines no chain")
    return chains


def apply_edits(chains, path):
    """Fault cases: 'swap CHAIN FIRST SECOND' trades two flops, 'drop CHAIN POSITION' removes one."""
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        flops = chains[int(words[1])]["flops"]
        if words[0] == "swap":
            first, second = int(words[2]), int(words[3])
            flops[first], flops[second] = flops[second], flops[first]
            print(f"edit: chain {words[1]} positions {first} and {second} swapped")
        elif words[0] == "drop":
            del flops[int(words[2])]
            print(f"edit: chain {words[1]} position {words[2]} dropped")
        else:
            sys.exit(f"scan_shift: unknown edit '{line}'")


def reference(prefix, flop):
    name = flop if PLAIN_NAME.fullmatch(flop) else f"\\{flop} "
    return f"dut.{prefix}{name}.QN"


def top_chains(top_file, slice_file):
    """The top's own chains, then each slice chain, or each series of them, seen through its top ports."""
    chains = [dict(chain, name=f"top {chain['name']}") for chain in read_chains(top_file)]
    slice_chains = read_chains(slice_file)
    if len(slice_chains) != SLICE_CHAINS:
        sys.exit(f"scan_shift: {slice_file} defines {len(slice_chains)} chains, expected {SLICE_CHAINS}")
    for group, slices in enumerate(SLICE_SERIES):
        for chain in slice_chains:
            flops = [(f"{name}.", flop) for name in slices for _, flop in chain["flops"]]
            chains.append({"name": f"{'-'.join(slices)} {chain['name']}", "bit": SLICE_CHAINS * group + chain["bit"],
                           "flops": flops})
    return chains


def write_include(chains, ports, path):
    offsets, offset = [], 0
    for chain in chains:
        offsets.append(offset)
        offset += len(chain["flops"])
    lines = [
        f"localparam int PORTS = {ports};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {offset};",
        f"localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};",
        "localparam int PORT_BIT [CHAINS] = '{" + ", ".join(str(chain["bit"]) for chain in chains) + "};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain["flops"])) for chain in chains) + "};",
        "localparam int OFFSET [CHAINS] = '{" + ", ".join(str(value) for value in offsets) + "};",
        "wire [FLOPS-1:0] state;",
    ]
    for chain, start in zip(chains, offsets):
        for position, (prefix, flop) in enumerate(chain["flops"]):
            lines.append(f"assign state[{start + position}] = {reference(prefix, flop)};")
    path.write_text("\n".join(lines) + "\n")


# RESULTS
def report(log_text, chains, shown=8):
    failed = {}
    for line in log_text.splitlines():
        flop = re.match(r"SCAN FLOP chain (\d+) position (\d+)", line)
        if flop:
            failed.setdefault(int(flop.group(1)), []).append(int(flop.group(2)))
    for index, positions in sorted(failed.items()):
        chain = chains[index]
        for position in sorted(positions)[:shown]:
            prefix, flop = chain["flops"][position]
            print(f"FLOP {chain['name']} position {position}: {prefix}{flop}")
        if len(positions) > shown:
            print(f"FLOP {chain['name']}: {len(positions) - shown} more flops differ")
    for line in log_text.splitlines():
        outputs = re.match(r"SCAN CHAIN (\d+) .*: (\d+) scan_out mismatches", line)
        if outputs:
            chain = chains[int(outputs.group(1))]
            print(f"CHAIN {chain['name']} scan_out[{chain['bit']}] length {len(chain['flops'])}: "
                  f"{outputs.group(2)} mismatches")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist through every chain.")
    parser.add_argument("netlist", help="Verilog netlist or DEF of the level")
    parser.add_argument("chains", help="chain definitions written by the stitching")
    parser.add_argument("--slice-netlist", help="netlist or DEF of ack_slice, for the top")
    parser.add_argument("--slice-chains", help="chain definitions of ack_slice, for the top")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, for a DEF")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--layout", help="command that runs an OpenROAD script, for a DEF")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--edit", help="chain edits that make a fault case")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    top_level = args.slice_chains is not None
    if top_level != (args.slice_netlist is not None):
        sys.exit("scan_shift: the top needs both --slice-netlist and --slice-chains")

    if top_level:
        chains = top_chains(args.chains, args.slice_chains)
        ports = TOP_PORTS
    else:
        chains = read_chains(args.chains)
        ports = SLICE_CHAINS
    if args.edit:
        apply_edits(chains, args.edit)
    bits = sorted(chain["bit"] for chain in chains)
    if bits != list(range(ports)):
        sys.exit(f"scan_shift: chains use scan ports {bits}, expected 0 to {ports - 1} once each")
    write_include(chains, ports, work / "scan_chains.svh")

    files = [cell_models(args.platform, work)] + [ROOT / name for name in MACRO_MODELS]
    if top_level:
        files.append(netlist(args.slice_netlist, args.lef, work, "ack_slice", args.layout))
    files.append(netlist(args.netlist, args.lef, work, "level", args.layout))
    files.append(ROOT / "tb" / "scan" / "scan_shift_tb.sv")
    file_list = work / "files.f"
    options = [f"+incdir+{work}"] + (["+define+SCAN_TOP"] if top_level else [])
    file_list.write_text("\n".join(options + [str(name) for name in files]) + "\n")

    log = work / "scan_shift.log"
    command = shlex.split(args.simulator) + [str(file_list), "scan_shift_tb"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    log_text = log.read_text()
    report(log_text, chains)
    summary = [line for line in log_text.splitlines() if line.startswith("SCAN ") and "chains," in line]
    for line in summary:
        print(line)
    passed = result.returncode == 0 and any(line.strip() == "SCAN PASS" for line in log_text.splitlines())
    print(f"{'PASS' if passed else 'FAIL'} scan shift of {len(chains)} chains in {time.time() - started:.0f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
