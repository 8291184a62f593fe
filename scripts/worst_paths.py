#!/usr/bin/env python3
import argparse
import re


def unit_of(name):
    name = name.split("/")[0]
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Summarize the paths of a full timing report, worst first.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--group", help="only this path group")
    args = parser.parse_args()

    paths = []
    for block in open(args.report).read().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack or (args.group and group != args.group):
            continue
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+)\)", arrival, re.M)
        levels = len({instance for instance, cell in cells}) - 1
        paths.append((float(slack.group(1)), start, end, group, max(levels, 0)))
    paths.sort()
    print(f"{'slack ps':>9}  {'levels':>6}  {'group':<12} {'start unit':<14} {'end unit':<14} start -> end")
    for slack, start, end, group, levels in paths[:args.count]:
        print(f"{slack:9.1f}  {levels:6d}  {group:<12} {unit_of(start):<14} {unit_of(end):<14} {start} -> {end}")


if __name__ == "__main__":
    main()
