#!/usr/bin/env python3
"""Lost faults of an ATPG run grouped by the registers and macros that their cells feed."""
import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import fail, flatten, read_verilog  # noqa: E402

LOST = ("AU", "ND", "PT")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")
DEPTH = 60


# REGION NAMES
# A register's name is cut at its bit index and its instance suffix, and the four slices are one
# region, so that a group reads as a piece of the RTL.
def region(path, depth):
    name = re.sub(r"^u_slice\d/", "slice/", path)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    parts = re.split(r"[./]", name)
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of an ATPG run")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=3, help="name parts kept of each register")
    parser.add_argument("--rows", type=int, default=40)
    args = parser.parse_args()

    leaves, _, _ = flatten(read_verilog(args.netlist), args.top)
    drives = defaultdict(list)
    loads = defaultdict(list)
    kinds = {}
    for cell, path, pins in leaves:
        kinds[path] = cell
        for pin, nets in pins.items():
            for net in nets:
                (drives if pin in OUTPUT_PINS else loads)[path if pin in OUTPUT_PINS else net].append(
                    net if pin in OUTPUT_PINS else path)

    def ends(start):
        """Names of the sequential cells that the start cell reaches first, through logic."""
        found = set()
        seen = {start}
        queue = deque([(start, 0)])
        while queue:
            cell, depth = queue.popleft()
            if depth >= DEPTH:
                found.add("(deeper than the search)")
                continue
            for net in drives.get(cell, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if SEQUENTIAL.match(kinds[load]):
                        found.add(load)
                    else:
                        queue.append((load, depth + 1))
        return found

    path = Path(args.run) / "faults.txt"
    if not path.is_file():
        fail(f"{path} does not exist")
    groups = Counter()
    reasons = defaultdict(Counter)
    cache = {}
    lost = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "fault":
            continue
        if len(words) != 9:
            fail(f"unparsed line in {path}: {line[:80]}")
        if words[2] not in LOST:
            continue
        lost += 1
        cell = words[3]
        if cell not in kinds:
            label = "(no cell)"
        elif SEQUENTIAL.match(kinds[cell]):
            label = region(cell, args.depth) + " (the register itself)"
        else:
            if cell not in cache:
                reached = ends(cell)
                names = sorted({region(name, args.depth) for name in reached}) or ["(no register)"]
                cache[cell] = " + ".join(names[:3]) + (" + ..." if len(names) > 3 else "")
            label = cache[cell]
        groups[label] += 1
        reasons[label][words[8]] += 1
    if not lost:
        fail(f"{path} lists no lost fault")
    print(f"{lost} lost faults of {args.run}, grouped by the registers that their cells feed")
    for label, count in groups.most_common(args.rows):
        detail = ", ".join(f"{reason} {number}" for reason, number in reasons[label].most_common())
        print(f"{count:8d}  {label}  ({detail})")
    rest = sum(groups.values()) - sum(count for _, count in groups.most_common(args.rows))
    print(f"{rest:8d}  in {max(len(groups) - args.rows, 0)} other groups")


if __name__ == "__main__":
    main()
