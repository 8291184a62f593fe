#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import MACRO_MODELS, ROOT, cell_models

BENCH = ["tb/ack_ref_pkg.sv", "tb/tb_ahb_master.sv", "tb/tb_tap_driver.sv", "tb/final/final_traffic.sv",
         "tb/final/final_mbist_tb.sv"]
MBIST_LIMIT = 25000

# One stuck cell a run: a register file of slice 2, the timer memory and the staging memory.
# Stuck at 1 fails in the first read element, stuck at 0 in the second.
FAULTS = {
    "none": [],
    "slice": ["+fault_slice=2", "+fault_bank=1", "+fault_column=3", "+fault_addr=90", "+fault_bit=17",
              "+fault_value=1"],
    "timer": ["+fault_addr=1233", "+fault_bit=20", "+fault_value=0"],
    "staging": ["+fault_addr=41", "+fault_bit=200", "+fault_value=1"],
}
CASES = [(start, fault) for fault in FAULTS for start in ("tap", "ahb")]


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def run_case(start, fault, args, file_list, work, extra):
    name = f"{start}_{fault}" + ("_expect_clean" if extra else "")
    log = work / f"{name}.log"
    command = shlex.split(args.simulator) + [str(file_list), "final_mbist_tb", f"+start={start}", f"+fault={fault}"]
    command += FAULTS[fault] + extra
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    text = log.read_text()
    figures = re.findall(r"^FIGURE mbist_cycles (\d+)", text, re.MULTILINE)
    first = re.search(r"^MBIST fault \S+: macro (\d+) word \d+ bit \d+ stuck at \d, first failing address (-?\d+)",
                      text, re.MULTILINE)
    traffic = re.findall(r"^TRAFFIC (after \S+(?: \S+)?): (.*), \d+ errors", text, re.MULTILINE)
    passed = result.returncode == 0 and re.search(rf"^MBIST PASS start {start} fault {fault}$", text, re.MULTILINE)
    for line in text.splitlines():
        if line.startswith(("MBIST FAIL", "TRAFFIC FAIL")) or "Error" in line or "error:" in line:
            print(f"{name}: {line}")
    return {
        "name": name, "start": start, "fault": fault, "passed": bool(passed),
        "cycles": int(figures[-1]) if figures else None,
        "macro": int(first.group(1)) if first else None,
        "address": int(first.group(2)) if first else None,
        "traffic": "; ".join(f"{label} {outcome}" for label, outcome in traffic),
        "seconds": seconds, "log": log,
    }


def main():
    parser = argparse.ArgumentParser(description="March C- from the TAP and AHB-Lite on the final netlists.")
    parser.add_argument("netlist", help="routed Verilog netlist of beccles_ack")
    parser.add_argument("--slice-netlist", required=True, help="routed Verilog netlist of ack_slice")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell models")
    parser.add_argument("--bench-root", default=str(ROOT), help="folder that holds tb/, such as a patched copy")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: FILELIST TOP ARGS")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--result", required=True, help="result file to write")
    parser.add_argument("--case", action="append", help="START_FAULT to run, such as tap_slice; all when left out")
    parser.add_argument("--expect-clean", action="store_true",
                        help="fault case of the bench: a clean result is expected from a stuck cell")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.slice_netlist):
        if not Path(path).is_file():
            sys.exit(f"final_mbist: {path} does not exist")
    cases = CASES
    if args.case:
        cases = [case for case in CASES if f"{case[0]}_{case[1]}" in args.case]
        if len(cases) != len(args.case):
            sys.exit(f"final_mbist: unknown case among {args.case}")

    files = [cell_models(args.platform, work)] + [ROOT / name for name in MACRO_MODELS]
    files += [Path(args.slice_netlist).resolve(), Path(args.netlist).resolve()] + [Path(args.bench_root).resolve() / name for name in BENCH]
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(name) for name in files) + "\n")

    extra = ["+expect_clean"] if args.expect_clean else []
    results = [run_case(start, fault, args, file_list, work, extra) for start, fault in cases]

    lines = [f"netlist {args.netlist} sha256 {digest(args.netlist)}",
             f"slice netlist {args.slice_netlist} sha256 {digest(args.slice_netlist)}",
             f"{'case':<22} {'macro':>5} {'first fail':>10} {'cycles':>7}  result  traffic after the run"]
    for result in results:
        macro = "" if result["macro"] is None else str(result["macro"])
        address = "" if result["address"] is None else str(result["address"])
        cycles = "none" if result["cycles"] is None else str(result["cycles"])
        lines.append(f"{result['name']:<22} {macro:>5} {address:>10} {cycles:>7}  "
                     f"{'PASS' if result['passed'] else 'FAIL':<6}  {result['traffic']} "
                     f"({result['seconds']:.0f} s)")
    failed = [result["name"] for result in results if not result["passed"]]
    over = [result["name"] for result in results if result["cycles"] is not None and result["cycles"] > MBIST_LIMIT]
    passed = not failed and not over
    lines.append(f"{'PASS' if passed else 'FAIL'} MBIST on the final netlists: {len(results) - len(failed)} of "
                 f"{len(results)} runs pass, longest run "
                 f"{max((result['cycles'] or 0) for result in results)} cycles against {MBIST_LIMIT}")
    Path(args.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
