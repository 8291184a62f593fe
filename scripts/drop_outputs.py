#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs.py: no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_outputs.py: {args.netlist} has no port {port}")
    kept = ", ".join(name for name in ports if name not in args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"drop_outputs.py: no single output declaration of {port}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
