#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py DESIGN.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = [name for name in design["files"] if not name.startswith(("macros/", "tb/"))]
    if not files:
        sys.exit(f"design_files.py: {sys.argv[1]} lists no RTL")
    print(" ".join(files))


if __name__ == "__main__":
    main()
