#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIGURES = {
    "setup_wns": r"^worst slack max (\S+)",
    "setup_tns": r"^tns max (\S+)",
    "hold_wns": r"^worst slack min (\S+)",
    "hold_tns": r"^tns min (\S+)",
    "instances": r"^instances (\d+)",
    "unannotated": r"^unannotated loaded drivers (\d+)",
}


def session(args, mode, sdc, corner, work):
    """One timing session of a mode at a corner; returns its figures, or the reason it gave none."""
    reports = work / f"{mode}_{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=args.platform, FLAT_CORNER=corner, FLAT_REPORTS=str(reports),
                       FLAT_LIBS=" ".join(args.lib), FLAT_NETLISTS=" ".join(args.netlist), FLAT_TOP=args.top,
                       FLAT_TOP_SPEF=args.top_spef, FLAT_BLOCKS=" ".join(args.block),
                       FLAT_BLOCK_SPEF=args.block_spef or "", FLAT_SDC=sdc)
    environment.setdefault("THREADS", "1")
    log = work / f"{mode}_{corner}.log"
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.layout) + [str(ROOT / "flow" / "flat_timing.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0:
        return None, f"the session exited with {result.returncode}, see {log}"
    figures = {"seconds": time.time() - started}
    for name, pattern in FIGURES.items():
        match = re.search(pattern, text, re.M)
        if not match:
            return None, f"no {name} in {log}"
        try:
            figures[name] = float(match.group(1))
        except ValueError:
            return None, f"{name} reads '{match.group(1)}' in {log}"
    annotation = (reports / "annotation.txt").read_text() if (reports / "annotation.txt").exists() else ""
    counts = re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", annotation, re.M)
    if len(counts) != 2:
        return None, f"no annotation counts in {reports / 'annotation.txt'}"
    figures["unloaded"] = sum(int(count) for count in counts) - figures["unannotated"]
    return figures, None


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a top with its hardened blocks linked in.")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="block netlists first, then the top's")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", help="parasitics of the block, read under every --block instance")
    parser.add_argument("--block", action="append", default=[], help="instance path of each block copy")
    parser.add_argument("--lib", action="append", default=[], help="macro Liberty, the same at every corner")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, one for each mode")
    parser.add_argument("--corner", action="append", help="kit corners, SS and FF by default")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in args.netlist + [args.top_spef] + args.lib + ([args.block_spef] if args.block_spef else []):
        if not Path(path).is_file():
            sys.exit(f"flat_timing: {path} does not exist")
    if args.block and not args.block_spef:
        sys.exit("flat_timing: --block needs --block-spef")
    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        if not sdc or not Path(sdc).is_file():
            sys.exit(f"flat_timing: mode '{entry}' names no SDC file")
        modes.append((name, sdc))
    corners = args.corner or ["SS", "FF"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    failures = []
    print(f"{'mode':<8} {'corner':<6} {'setup WNS ps':>12} {'setup TNS ps':>12} {'hold WNS ps':>11} "
          f"{'hold TNS ps':>11} {'unannotated':>11} {'unloaded':>8} {'seconds':>7}")
    for mode, sdc in modes:
        for corner in corners:
            figures, problem = session(args, mode, sdc, corner, work)
            if problem:
                failures.append(f"{mode} {corner}: {problem}")
                print(f"{mode:<8} {corner:<6} no result: {problem}")
                continue
            print(f"{mode:<8} {corner:<6} {figures['setup_wns']:>12.1f} {figures['setup_tns']:>12.1f} "
                  f"{figures['hold_wns']:>11.1f} {figures['hold_tns']:>11.1f} {figures['unannotated']:>11.0f} "
                  f"{figures['unloaded']:>8.0f} {figures['seconds']:>7.0f}")
            if figures["setup_wns"] < 0:
                failures.append(f"{mode} {corner}: setup slack {figures['setup_wns']:.1f} ps, "
                                f"paths in {work / f'{mode}_{corner}' / 'setup_paths.txt'}")
            if figures["hold_wns"] < 0:
                failures.append(f"{mode} {corner}: hold slack {figures['hold_wns']:.1f} ps, "
                                f"paths in {work / f'{mode}_{corner}' / 'hold_paths.txt'}")
            if figures["unannotated"]:
                failures.append(f"{mode} {corner}: {figures['unannotated']:.0f} loaded drivers lack parasitics, "
                                f"listed in {work / f'{mode}_{corner}' / 'unannotated_loaded.txt'}")
    for failure in failures:
        print(f"FAIL {failure}")
    sessions = len(modes) * len(corners)
    print(f"{'FAIL' if failures else 'PASS'} flat timing of {args.top}: {sessions} sessions, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
