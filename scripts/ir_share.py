#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_share.py: {message}", file=sys.stderr)
    print("IR SHARE ERROR")
    sys.exit(2)


def read_masters(def_path):
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < start:
        fail(f"{def_path} has no COMPONENTS section")
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        masters[name.replace("\\", "")] = master
    if not masters:
        fail(f"{def_path} lists no components")
    return masters


def read_voltages(path, net):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the voltage header")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER) or fields[1] != net:
                fail(f"{path}:{line}: cannot read {','.join(fields)!r}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{line}: cannot read {','.join(fields)!r}")
            if not math.isfinite(volts):
                fail(f"{path}:{line}: cannot read {','.join(fields)!r}")
            rows.append((fields[0].replace("\\", ""), x, y, volts))
    if not rows:
        fail(f"{path} holds no nodes")
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Worst static drop at the top's own cells and memories, apart from the hardened blocks' nodes.")
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run, with NET.voltage.csv for each net")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the run analysed")
    parser.add_argument("--limits", required=True, help="limits file whose [limits] ir_drop_pct applies")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis corner")
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--block-master", action="append", default=[], help="hardened block, reported apart")
    parser.add_argument("--memory-master", action="append", default=[], help="memory macro, judged on its own line")
    args = parser.parse_args()

    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        limit = float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no [limits] ir_drop_pct in {args.limits}: {error}")

    masters = read_masters(args.def_path)
    macros = {name: master for name, master in masters.items()
              if any(fnmatchcase(master, pattern) for pattern in args.block_master + args.memory_master)}

    # REPORT EACH NET
    failed = False
    print(f"{'net':5} {'group':9} {'nodes':>7} {'drop_mv':>8} {'drop_pct':>8}  worst node")
    for net, is_ground in ((args.power_net, False), (args.ground_net, True)):
        rows = read_voltages(Path(args.ir_dir) / f"{net}.voltage.csv", net)
        groups = {"cells": [], "memories": [], "blocks": []}
        for name, x, y, volts in rows:
            if name not in masters:
                fail(f"{net}: node {name} is not a component of {args.def_path}")
            master = masters[name]
            drop = volts if is_ground else args.supply - volts
            if any(fnmatchcase(master, pattern) for pattern in args.block_master):
                group = "blocks"
            elif any(fnmatchcase(master, pattern) for pattern in args.memory_master):
                group = "memories"
            else:
                group = "cells"
            groups[group].append((drop, name, x, y))
        missing = sorted(set(macros) - {name for group in ("memories", "blocks") for _, name, _, _ in groups[group]})
        if missing:
            fail(f"{net}: no node for {', '.join(missing)}")
        if not groups["cells"]:
            fail(f"{net}: no node of a standard cell")

        for group in ("cells", "memories", "blocks"):
            if not groups[group]:
                continue
            drop, name, x, y = max(groups[group])
            percent = 100.0 * drop / args.supply
            verdict = "not judged" if group == "blocks" else ("FAIL" if percent > limit else "pass")
            failed |= verdict == "FAIL"
            print(f"{net:5} {group:9} {len(groups[group]):7d} {1000 * drop:8.2f} {percent:8.3f}  "
                  f"{name} ({x:.3f}, {y:.3f}) {verdict}")

    print(f"limit {limit}% of {args.supply} V on the top's own cells and memories")
    print("IR SHARE FAIL" if failed else "IR SHARE PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
