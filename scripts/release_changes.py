#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--modules", action="append", default=[], help="modules of a proved unit, one a line")
parser.add_argument("--top", required=True, help="file of the top, relative to both trees")
parser.add_argument("--pin", action="append", default=[], help="pin whose connection the top may change")
parser.add_argument("--fixed", action="append", default=[], help="file that a functional fix changes, relative to both trees")
args = parser.parse_args()

old = Path(args.old)
new = Path(args.new)
proved = set()
for path in args.modules:
    if not Path(path).is_file():
        sys.exit(f"release_changes: no module list {path}")
    proved.update(line.strip() for line in Path(path).read_text().splitlines() if line.strip())

old_files = {path.relative_to(old) for path in old.rglob("*") if path.is_file()}
new_files = {path.relative_to(new) for path in new.rglob("*") if path.is_file()}
faults = [f"only in release 1.1: {path}" for path in sorted(old_files - new_files)]
faults += [f"only in release 2.0: {path}" for path in sorted(new_files - old_files)]
changed = sorted(path for path in old_files & new_files if (old / path).read_bytes() != (new / path).read_bytes())

# CHANGED MODULES
for path in changed:
    if str(path) == args.top:
        continue
    if path.stem in proved:
        state = "in a proved unit"
    elif str(path) in args.fixed:
        state = "a functional fix, not proved"
    else:
        state = "NOT PROVED"
        faults.append(f"{path} changed outside the proved units")
    print(f"changed {path}: {state}")
faults += [f"{name} is listed as a fix but did not change" for name in args.fixed
           if Path(name) not in changed]

# CONNECTIONS OF THE TOP
pins = "|".join(re.escape(pin) for pin in args.pin)
connection = re.compile(rf"^\s*\.({pins})\s*\(\s*({pins})\s*\),?\s*$")
top = Path(args.top)
if top in changed:
    lines = difflib.unified_diff((old / top).read_text().splitlines(), (new / top).read_text().splitlines(),
                                 n=0, lineterm="")
    for line in lines:
        if line.startswith(("---", "+++")):
            continue
        if line.startswith("@@"):
            print(f"{top} {line}")
            continue
        print(f"{top} {line}")
        if not connection.match(line[1:]):
            faults.append(f"{top}: not a test pin connection: {line}")

for fault in faults:
    print(f"FAULT {fault}")
print(f"{len(changed)} files changed, {len(faults)} faults")
sys.exit(1 if faults else 0)
