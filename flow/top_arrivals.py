#!/usr/bin/env python3
import argparse
import csv
import sys


def read_rows(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(
        description="Clock arrivals of one clock at a top, optionally with each block's registers in place of its clock pin.")
    parser.add_argument("top", help="arrivals of the top, from flow/clock_arrivals.tcl")
    parser.add_argument("--clock-pins", required=True, help="clock pin and clock name of every register of the top")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--block", help="arrivals inside the block, from its own clock port")
    parser.add_argument("--master", help="cell name of the block")
    parser.add_argument("--block-pin", default="clk", help="the block's clock pin")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    clock_of = {}
    with open(args.clock_pins) as table:
        for line in table:
            pin, clock = line.split()
            clock_of.setdefault(pin, set()).add(clock)
    block_rows = read_rows(args.block) if args.block else []
    block_corners = {row["corner"] for row in block_rows}

    kept = []
    instances = set()
    for row in read_rows(args.top):
        if row["pin"] not in clock_of:
            sys.exit(f"top_arrivals.py: {row['pin']} has no clock in {args.clock_pins}")
        if args.clock not in clock_of[row["pin"]]:
            continue
        instance, _, pin = row["pin"].rpartition("/")
        if not args.block or row["cell"] != args.master:
            kept.append(row)
            continue
        if pin != args.block_pin:
            continue
        if row["corner"] not in block_corners:
            sys.exit(f"top_arrivals.py: no {row['corner']} arrivals in {args.block}")
        instances.add(instance)
        for inner in block_rows:
            if inner["corner"] == row["corner"]:
                kept.append({
                    "pin": f"{instance}/{inner['pin']}",
                    "cell": inner["cell"],
                    "corner": row["corner"],
                    "early": f"{float(row['early']) + float(inner['early']):.3f}",
                    "late": f"{float(row['late']) + float(inner['late']):.3f}",
                })
    if args.block and not instances:
        sys.exit(f"top_arrivals.py: no {args.master}/{args.block_pin} on {args.clock} in {args.top}")
    if not kept:
        sys.exit(f"top_arrivals.py: no {args.clock} arrivals in {args.top}")

    with open(args.output, "w", newline="") as out:
        writer = csv.DictWriter(out, ["pin", "cell", "corner", "early", "late"], delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept)
    print(f"top_arrivals.py: {len(kept)} {args.clock} arrivals, {len(instances)} blocks expanded")


if __name__ == "__main__":
    main()
