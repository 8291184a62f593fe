#!/usr/bin/env python3
"""Expected classes of named faults in a run's full fault list."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("faults")
    parser.add_argument("--expect", action="append", default=[], help="'INSTANCE PIN VALUE CLASS[:REASON]'")
    parser.add_argument("--allow", action="append", default=[],
                        help="'INSTANCE PIN VALUE' that --all-decided lets stand, with its class in the run's list")
    parser.add_argument("--all-decided", action="store_true",
                        help="every fault is DS, DT, UD or AU: none is left possible or undetected")
    args = parser.parse_args()
    path = Path(args.faults)
    if not path.is_file():
        sys.exit(f"check_case: {path} does not exist")
    table = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"check_case: unparsed line '{line}'")
        table[(words[0], words[1], words[2])] = (words[3], words[4])
    if not table:
        sys.exit(f"check_case: {path} lists no fault")
    errors = 0
    for expect in args.expect:
        words = expect.split()
        if len(words) != 4:
            sys.exit(f"check_case: bad expectation '{expect}'")
        key = tuple(words[:3])
        cls, _, reason = words[3].partition(":")
        if key not in table:
            print(f"check_case: no fault {' '.join(key)}")
            errors += 1
            continue
        found = table[key]
        if found[0] != cls or (reason and found[1] != reason):
            print(f"check_case: {' '.join(key)} is {found[0]} ({found[1]}), expected {words[3]}")
            errors += 1
        else:
            print(f"check_case: {' '.join(key)} is {found[0]} ({found[1]})")
    if args.all_decided:
        allowed = {tuple(item.split()) for item in args.allow}
        left = [key for key, value in table.items() if value[0] not in ("DS", "DT", "UD", "AU") and key not in allowed]
        for key in sorted(allowed):
            print(f"check_case: {' '.join(key)} let stand as {table.get(key, ('missing',))[0]}")
        for key in left[:20]:
            print(f"check_case: {' '.join(key)} is {table[key][0]} ({table[key][1]})")
        errors += len(left)
        print(f"check_case: {len(table)} faults, {len(left)} neither detected nor proved untestable")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
