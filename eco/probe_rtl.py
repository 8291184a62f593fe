#!/usr/bin/env python3
"""Copy RTL files with (* keep *) on named declarations, so that their nets keep their names.

The ECO's patch finds the nets of these signals in a probe synthesis of each RTL and takes them as
the points at which the routed netlist gets the new function.
"""
import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--keep", action="append", required=True, metavar="FILE:NAME[,NAME]")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    keeps = {}
    for item in arguments.keep:
        file, names = item.split(":", 1)
        keeps[file] = names.split(",")
    out = Path(arguments.out)
    for file in arguments.files:
        target = out / Path(file).name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = Path(file).read_text()
        for name in keeps.get(Path(file).name, []):
            pattern = re.compile(r"^(\s*)((?:input|output)?\s*logic\b[^;,\n]*\b" + re.escape(name) + r"\b)", re.M)
            text, count = pattern.subn(r"\1(* keep *) \2", text)
            if count != 1:
                sys.exit(f"probe_rtl.py: {file}: {count} declarations of {name}")
        target.write_text(text)
    missing = set(keeps) - {Path(file).name for file in arguments.files}
    if missing:
        sys.exit(f"probe_rtl.py: not among the files: {sorted(missing)}")


if __name__ == "__main__":
    main()
