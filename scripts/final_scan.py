#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import MACRO_MODELS, PLAIN_NAME, ROOT, cell_models

BENCH = ["tb/ack_ref_pkg.sv", "tb/tb_ahb_master.sv", "tb/tb_tap_driver.sv", "tb/final/final_traffic.sv",
         "tb/final/final_scan_tb.sv"]
FLOP = re.compile(r"^\s*DFFHQNx\d+_ASAP7_75t_\w+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
MACRO = re.compile(r"^\s*(fakeregfile_128x64|fakeram7_2048x39|fakeram7_64x256)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)",
                   re.MULTILINE)
MACRO_OUTPUT = {"fakeregfile_128x64": ("rdata_out", 64), "fakeram7_2048x39": ("rd_out", 39),
                "fakeram7_64x256": ("rd_out", 256)}
SLICE_INSTANCE = re.compile(r"^\s*ack_slice\s+(\w+)\s*\(", re.MULTILINE)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


# CHAIN DEFINITION
def read_definition(path):
    """Chains of a definition written by scan_chains.py: port bit, flops with their inversion, lockups."""
    if not Path(path).is_file():
        sys.exit(f"final_scan: {path} does not exist")
    chains, current = [], None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#") or words[0] in ("level", "chains", "segment"):
            continue
        if words[0] == "chain":
            in_bit = re.fullmatch(r"scan_in\[(\d+)\]", words[1])
            out_bit = re.fullmatch(r"scan_out\[(\d+)\]", words[2])
            if len(words) != 9 or not in_bit or not out_bit or in_bit.group(1) != out_bit.group(1) \
                    or words[3] != "length" or words[7] != "inverting":
                sys.exit(f"final_scan: {where}: unparsed chain line")
            current = {"bit": int(in_bit.group(1)), "length": int(words[4]), "clocks": words[6],
                       "inverting": words[8] == "yes", "flops": [], "lockups": []}
            chains.append(current)
        elif words[0] == "flop" and current is not None and len(words) == 6:
            if int(words[1]) != len(current["flops"]):
                sys.exit(f"final_scan: {where}: flop {words[1]} out of order")
            current["flops"].append((words[2], words[5] == "inverted"))
        elif words[0] == "lockup" and current is not None and len(words) == 6 and words[1] == "after":
            current["lockups"].append((int(words[2]), words[3], words[5]))
        elif words[0] == "end" and current is not None:
            if len(current["flops"]) != current["length"]:
                sys.exit(f"final_scan: {where}: chain scan_in[{current['bit']}] lists {len(current['flops'])} "
                         f"flops for length {current['length']}")
            current = None
        else:
            sys.exit(f"final_scan: {where}: unparsed line")
    if not chains or current is not None:
        sys.exit(f"final_scan: {path} defines no complete chain")
    bits = sorted(chain["bit"] for chain in chains)
    if bits != list(range(len(chains))):
        sys.exit(f"final_scan: chains use scan ports {bits}, expected 0 to {len(chains) - 1} once each")
    return chains


def apply_drop(chains, words):
    """Fault case: one flop left out of a chain, as a definition that misses a cell would have it."""
    chain, position = (int(word) for word in words)
    item = next(item for item in chains if item["bit"] == chain)
    del item["flops"][position]
    item["length"] -= 1
    print(f"edit: scan_in[{chain}] position {position} dropped")


# NETLISTS
def escaped(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def path_of(top, name):
    """Hierarchical reference of a chain flop: top-level flops are flat, slice flops are SLICE/NAME."""
    parts = name.split("/")
    if len(parts) > 2:
        sys.exit(f"final_scan: flop {name} is deeper than a slice")
    return ".".join([top] + [escaped(part) for part in parts])


def instances(text, pattern):
    return {match.group(2).lstrip("\\").rstrip(): match.group(1) for match in pattern.finditer(text)}


def flops_of(path):
    return {match.group(1).lstrip("\\").rstrip() for match in FLOP.finditer(Path(path).read_text())}


def reference_copy(path, copy):
    """The synthesized netlist with every DFFHQN as reference_flop, the same function with a settable state."""
    text, count = re.subn(r"^(\s*)DFFHQNx\d+_ASAP7_75t_\w+(\s)", r"\1reference_flop\2", Path(path).read_text(),
                          flags=re.MULTILINE)
    copy.write_text(text)
    return copy, count


def macro_paths(top_text, slice_text, top, slice_names):
    """Every macro below TOP as (path, output, width), the slice macros in each slice instance."""
    paths = []
    for name, master in sorted(instances(top_text, MACRO).items()):
        port, width = MACRO_OUTPUT[master]
        paths.append((f"{top}.{escaped(name)}", port, width))
    for slice_name in slice_names:
        for name, master in sorted(instances(slice_text, MACRO).items()):
            port, width = MACRO_OUTPUT[master]
            paths.append((f"{top}.{slice_name}.{escaped(name)}", port, width))
    return paths


# BENCH INCLUDE AND PATTERNS
def write_include(chains, macros, patterns, path):
    flops = [flop for chain in chains for flop in chain["flops"]]
    offsets, offset = [], 0
    for chain in chains:
        offsets.append(offset)
        offset += chain["length"]
    inversion = "".join("1" if inverted else "0" for _, inverted in reversed(flops))
    lines = [
        f"localparam int PORTS = {len(chains)};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int LOCKUPS = {sum(len(chain['lockups']) for chain in chains)};",
        f"localparam int MACROS = {len(macros)};",
        f"localparam int PATTERNS = {patterns};",
        "localparam int PORT_BIT [CHAINS] = '{" + ", ".join(str(chain["bit"]) for chain in chains) + "};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam int OFFSET [CHAINS] = '{" + ", ".join(str(value) for value in offsets) + "};",
        "localparam bit OUT_INVERT [CHAINS] = '{" + ", ".join(str(int(chain["inverting"])) for chain in chains)
        + "};",
        f"localparam bit [FLOPS-1:0] FLOP_INVERT = {len(flops)}'b{inversion};",
        "wire [FLOPS-1:0] dut_state;",
    ]
    for index, (name, _) in enumerate(flops):
        lines.append(f"assign dut_state[{index}] = {path_of('dut', name)}.QN;")
    lines += ["logic [255:0] macro_words [PATTERNS * MACROS];", "task automatic set_macro_outputs(int pattern);"]
    for index, (macro, port, width) in enumerate(macros):
        lines.append(f"  {macro}.{port} = macro_words[pattern * MACROS + {index}][{width - 1}:0];")
    lines.append("endtask")

    # In the reference build every flop is a reference_flop, whose state the bench sets directly.
    lines += ["`ifdef FINAL_SCAN_REFERENCE", "task automatic load_reference(input logic [FLOPS-1:0] values);"]
    for index, (name, _) in enumerate(flops):
        lines.append(f"  {path_of('dut', name)}.state = values[{index}];")
    lines += ["endtask", "`endif"]
    path.write_text("\n".join(lines) + "\n")
    return flops


def write_patterns(flops, macros, patterns, seed, folder):
    """Random load values, inputs and macro read data. Each reset is asserted in one pattern in eight."""
    generator = random.Random(seed)
    digits = (len(flops) + 3) // 4
    loads = [f"{generator.getrandbits(len(flops)):0{digits}x}" for _ in range(patterns)]
    inputs = []
    for _ in range(patterns):
        word = generator.getrandbits(192)
        word |= (generator.randrange(8) != 0) << 192
        word |= (generator.randrange(8) != 0) << 193
        inputs.append(f"{word:049x}")
    words = [f"{generator.getrandbits(256):064x}" for _ in range(patterns * len(macros))]
    (folder / "loads.hex").write_text("\n".join(loads) + "\n")
    (folder / "inputs.hex").write_text("\n".join(inputs) + "\n")
    (folder / "macros.hex").write_text("\n".join(words) + "\n")
    for name in ("states.hex", "outputs.hex"):
        (folder / name).unlink(missing_ok=True)


# RESULTS
def annotate(text, flops):
    """The bench names flops by index; the report gives their names."""
    return re.sub(r"flop (\d+)", lambda match: f"{flops[int(match.group(1))][0]}", text)


def simulate(args, files, work, name, options):
    file_list = work / f"{name}.f"
    file_list.write_text("\n".join([f"+incdir+{work}"] + options + [str(item) for item in files]) + "\n")
    log = work / f"{name}.log"
    command = shlex.split(args.simulator) + [str(file_list), "final_scan_tb", f"+pattern_folder={work}"]
    if args.flip_expected is not None and name == "design":
        command.append(f"+flip_expected={args.flip_expected}")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(), log


def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture of the final netlists against synthesis.")
    parser.add_argument("netlist", help="routed Verilog netlist of beccles_ack")
    parser.add_argument("--slice-netlist", required=True, help="routed Verilog netlist of ack_slice")
    parser.add_argument("--chains", required=True, help="chain definition of beccles_ack from scan_chains.py")
    parser.add_argument("--reference", required=True, help="synthesized netlist of beccles_ack")
    parser.add_argument("--slice-reference", required=True, help="synthesized netlist of ack_slice")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--bench-root", default=str(ROOT), help="folder that holds tb/, such as a patched copy")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--result", required=True, help="result file to write")
    parser.add_argument("--patterns", type=int, default=100, help="capture patterns")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    parser.add_argument("--flip-expected", type=int, help="fault case: flop index whose expected bit is flipped")
    parser.add_argument("--drop", nargs=2, metavar=("CHAIN", "POSITION"),
                        help="fault case: a flop left out of the chain definition")
    args = parser.parse_args()

    started = time.time()
    chains = read_definition(args.chains)
    if args.drop:
        apply_drop(chains, args.drop)
    for path in (args.netlist, args.slice_netlist, args.reference, args.slice_reference):
        if not Path(path).is_file():
            sys.exit(f"final_scan: {path} does not exist")
    if args.patterns < 1:
        sys.exit("final_scan: at least one capture pattern is needed")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Every chain flop must have its twin in the reference, and the macros must match.
    top_text = Path(args.netlist).read_text()
    slice_text = Path(args.slice_netlist).read_text()
    reference_text = Path(args.reference).read_text()
    slice_names = sorted(SLICE_INSTANCE.findall(top_text))
    if sorted(SLICE_INSTANCE.findall(reference_text)) != slice_names:
        sys.exit("final_scan: the routed and synthesized tops place different slices")
    top_flops, slice_flops = flops_of(args.reference), flops_of(args.slice_reference)
    missing = []
    for chain in chains:
        for name, _ in chain["flops"]:
            parts = name.split("/")
            known = slice_flops if len(parts) == 2 and parts[0] in slice_names else top_flops
            if parts[-1] not in known:
                missing.append(name)
    if missing:
        sys.exit(f"final_scan: {len(missing)} chain flops have no twin in the synthesized netlists, "
                 f"such as {missing[0]}")
    if instances(top_text, MACRO) != instances(reference_text, MACRO) \
            or instances(slice_text, MACRO) != instances(Path(args.slice_reference).read_text(), MACRO):
        sys.exit("final_scan: the macros of the routed and synthesized netlists differ")
    macros = macro_paths(top_text, slice_text, "dut", slice_names)
    flops = write_include(chains, macros, args.patterns, work / "final_scan.svh")
    write_patterns(flops, macros, args.patterns, args.seed, work)
    lockups = sum(len(chain["lockups"]) for chain in chains)
    print(f"chains: {len(chains)} on scan ports 0 to {len(chains) - 1}, {len(flops)} flops, {lockups} lockup latches, "
          f"{len(macros)} macros, {len(top_flops)} top and {len(slice_flops)} slice flops in the reference")

    # REFERENCE, THEN DESIGN
    models = [cell_models(args.platform, work)] + [ROOT / name for name in MACRO_MODELS]
    bench = [Path(args.bench_root).resolve() / name for name in BENCH]
    lines = [f"netlist {args.netlist} sha256 {digest(args.netlist)}",
             f"slice netlist {args.slice_netlist} sha256 {digest(args.slice_netlist)}",
             f"reference {args.reference} sha256 {digest(args.reference)}",
             f"slice reference {args.slice_reference} sha256 {digest(args.slice_reference)}",
             f"chains {args.chains} sha256 {digest(args.chains)}"]
    for chain in chains:
        lines.append(f"chain scan_in[{chain['bit']}] {chain['length']} flops, {len(chain['lockups'])} lockup latches, "
                     f"clocks {chain['clocks']}, inverting {'yes' if chain['inverting'] else 'no'}")
    shown = len(lines)
    slice_copy, slice_count = reference_copy(args.slice_reference, work / "reference_ack_slice.v")
    top_copy, top_count = reference_copy(args.reference, work / "reference_beccles_ack.v")
    print(f"reference: {top_count} top flops and {slice_count} slice flops as reference_flop")
    code, text, log = simulate(args, models + [slice_copy, top_copy] + bench, work, "reference",
                               ["+define+FINAL_SCAN_REFERENCE"])
    lines += [line for line in text.splitlines() if line.startswith("SCAN ") or "rror" in line]
    passed = code == 0 and (work / "states.hex").is_file() and (work / "outputs.hex").is_file() \
        and any(line.startswith("SCAN REFERENCE ") for line in text.splitlines())
    if passed:
        code, text, log = simulate(args, models + [Path(args.slice_netlist).resolve(), Path(args.netlist).resolve()]
                                   + bench, work, "design", [])
        for line in text.splitlines():
            if line.startswith(("SCAN ", "TRAFFIC ")) or "rror" in line:
                lines.append(annotate(line, flops))
        passed = code == 0 and "SCAN PASS" in (line.strip() for line in text.splitlines())
    else:
        lines.append(f"the reference run failed, see {log}")
    lines.append(f"{'PASS' if passed else 'FAIL'} scan of the final netlists: {len(chains)} chains, "
                 f"{args.patterns} capture patterns, seed {args.seed}, {time.time() - started:.0f} s, log {log}")
    Path(args.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[shown:]))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
