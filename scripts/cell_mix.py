#!/usr/bin/env python3
import argparse
import re
import sys

# Cells that hold no logic: taps, fill and decap.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "SIZE" and master:
                sizes[master] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, blocks


def main():
    parser = argparse.ArgumentParser(description="Threshold mix and hold-buffer share of a placed or routed DEF.")
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold-names", default=r"hold\d+", help="regular expression that names hold buffers")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of cells")
    parser.add_argument("--max-hold-area", type=float, help="largest hold-buffer share of cell area")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    text = open(args.def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = 0
    area = 0.0
    by_vt = {}
    hold_cells = 0
    hold_area = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        if master in blocks or master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            sys.exit(f"cell_mix.py: no LEF gives the size of {master}")
        cells += 1
        area += sizes[master]
        vt = master.rsplit("_", 1)[-1]
        by_vt[vt] = by_vt.get(vt, 0) + 1
        if re.fullmatch(args.hold_names, name):
            hold_cells += 1
            hold_area += sizes[master]
    if not cells:
        sys.exit(f"cell_mix.py: {args.def_path} holds no logic cells")

    slvt = by_vt.get("SL", 0) / cells
    hold = hold_area / area
    print(f"cells {cells}, area {area:.1f} um2")
    print("thresholds " + ", ".join(f"{vt} {count} ({100 * count / cells:.1f}%)" for vt, count in sorted(by_vt.items())))
    print(f"hold buffers {hold_cells}, {hold_area:.1f} um2 ({100 * hold:.1f}% of cell area)")
    failures = []
    if args.max_slvt is not None and slvt > args.max_slvt:
        failures.append(f"SLVT share {100 * slvt:.1f}% over {100 * args.max_slvt:.0f}%")
    if args.max_hold_area is not None and hold > args.max_hold_area:
        failures.append(f"hold buffers {100 * hold:.1f}% of cell area, over {100 * args.max_hold_area:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
