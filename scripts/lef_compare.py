#!/usr/bin/env python3
"""Compare the outline, pin names, pin layers and pin shapes of a block's LEF with another release's."""
import argparse
import re
import sys
from pathlib import Path


def read_block(path):
    if not Path(path).is_file():
        sys.exit(f"lef_compare: {path} does not exist")
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"lef_compare: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
    if not size:
        sys.exit(f"lef_compare: {path} gives no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin] = sorted(shapes)
    if not pins:
        sys.exit(f"lef_compare: {path} has no pins")
    return name, (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old_name, old_size, old_pins = read_block(args.old)
    new_name, new_size, new_pins = read_block(args.new)
    faults = []
    if old_name != new_name:
        faults.append(f"macro {old_name} became {new_name}")
    if old_size != new_size:
        faults.append(f"size {old_size} became {new_size}")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            faults.append(f"pin {pin} is gone")
        elif pin not in old_pins:
            faults.append(f"pin {pin} is new")
        elif old_pins[pin] != new_pins[pin]:
            faults.append(f"pin {pin} has other shapes or layers")
    shapes = sum(len(shapes) for shapes in new_pins.values())
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"LEF DIFFERS: {new_name}, {len(faults)} differences")
        sys.exit(1)
    print(f"LEF SAME: {new_name} {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins and {shapes} pin shapes "
          f"as in {args.old}")


if __name__ == "__main__":
    main()
