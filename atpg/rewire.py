#!/usr/bin/env python3
"""A copy of a netlist with one instance pin moved to another net, for the fault cases."""
import re
import sys
from pathlib import Path

if len(sys.argv) != 6:
    sys.exit("usage: rewire.py NETLIST OUT INSTANCE PIN NET")
source, target, instance, pin, net = sys.argv[1:]
text = Path(source).read_text()
pattern = re.compile(r"(\b" + re.escape(instance) + r"\s*\((?:[^;]*?))(\." + re.escape(pin) + r"\s*\()([^)]*)(\))", re.S)
text, count = pattern.subn(lambda m: m.group(1) + m.group(2) + net + m.group(4), text, count=1)
if count != 1:
    sys.exit(f"rewire: no pin {pin} on {instance} in {source}")
Path(target).write_text(text)
print(f"rewire: {instance}.{pin} now on {net}")
