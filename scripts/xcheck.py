#!/usr/bin/env python3
import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import MACRO_MODELS, ROOT, cell_models, netlist


def rtl_files(design, work, patch):
    """The design's RTL, or a patched copy of it for a fault case."""
    with open(ROOT / "designs" / f"{design}.json") as handle:
        names = [name for name in json.load(handle)["files"] if not name.startswith(("macros/", "tb/"))]
    if not patch:
        return [ROOT / name for name in names]
    copy = work / "rtl_copy"
    if copy.exists():
        shutil.rmtree(copy)
    for name in names:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"xcheck: {patch} does not apply: {result.stderr.strip()}")
    return [copy / name for name in names]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs.")
    parser.add_argument("design", choices=["ack_slice", "beccles_ack"])
    parser.add_argument("--netlist", help="Verilog netlist or DEF; the RTL when left out")
    parser.add_argument("--slice-netlist", help="netlist or DEF of ack_slice, for the top")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, for a DEF")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--patch", help="patch to a copy of the RTL, for a fault case")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--layout", help="command that runs an OpenROAD script, for a DEF")
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    top_level = args.design == "beccles_ack"

    # The RTL instantiates kit cells too: clock gates, synchronizers and reset flops.
    files = [cell_models(args.platform, work)] + [ROOT / name for name in MACRO_MODELS]
    if args.netlist:
        if args.patch:
            sys.exit("xcheck: --patch applies to the RTL only")
        if top_level and not args.slice_netlist:
            sys.exit("xcheck: the top netlist needs --slice-netlist")
        if top_level:
            files.append(netlist(args.slice_netlist, args.lef, work, "ack_slice", args.layout))
        files.append(netlist(args.netlist, args.lef, work, "level", args.layout))
        view = "netlist"
    else:
        files += rtl_files(args.design, work, args.patch)
        view = "RTL"
    files.append(ROOT / "tb" / "xcheck" / "xcheck_tb.sv")
    file_list = work / "files.f"
    options = ["+define+XCHECK_TOP"] if top_level else []
    file_list.write_text("\n".join(options + [str(name) for name in files]) + "\n")

    log = work / "xcheck.log"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.simulator) + [str(file_list), "xcheck_tb"],
                                stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("XCHECK ") and line.strip() != "XCHECK PASS":
            print(line)
    passed = result.returncode == 0 and "XCHECK PASS" in (line.strip() for line in lines)
    print(f"{'PASS' if passed else 'FAIL'} reset check of the {args.design} {view} in {time.time() - started:.0f} s, "
          f"log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
