#!/usr/bin/env python3
import argparse
import json
import re
import sys

VERDICTS = {0: "equivalent", 1: "different", 2: "undecided", 3: "refused", 4: "refused", 5: "failed"}
REGISTER = re.compile(r"\\\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH)_\w*")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
GENERIC_OUTPUTS = ("Y", "Q")


def unread_registers(path):
    text = open(path).read()
    reads = {}
    registers = {}
    outputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head == "output":
            outputs.update(word.split("[")[0] for word in statement.split()[1:] if not word.startswith("["))
            continue
        if head in ("", "input", "wire", "module", "endmodule") or head.startswith("/*"):
            continue
        if head == "assign":
            for token in TOKEN.findall(statement.split("=", 1)[1]):
                reads[token] = reads.get(token, 0) + 1
            continue
        kind = REGISTER.match(head)
        name = statement.split(None, 2)[1]
        for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", statement):
            if pin in GENERIC_OUTPUTS and head.startswith("\\$_"):
                if kind and pin == "Q":
                    registers[name] = expression.strip()
                continue
            for token in TOKEN.findall(expression):
                reads[token] = reads.get(token, 0) + 1
    unread = []
    for name, net in registers.items():
        if reads.get(net) or net.lstrip("\\").split("[")[0] in outputs:
            continue
        unread.append(re.sub(r"\$_\w+$", "", name.lstrip("\\")))
    return sorted(unread)


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--proof", required=True)
parser.add_argument("--exit", type=int, required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--spare", action="append", default=[])
args = parser.parse_args()

problems = []
verdict = VERDICTS.get(args.exit, "failed")
try:
    data = json.load(open(args.report))
except (OSError, ValueError):
    data = {}
    problems.append("no report")
if args.exit != 0 or data.get("verdict") != "EQUIVALENT":
    problems.append(f"exit {args.exit}, verdict {data.get('verdict', 'none')}: {data.get('why', '')}"[:400])

# Every compare point in both designs, and each one-sided point the input of an unpaired register
registers = data.get("registers", {})
paired = "paired" in registers
unpaired = registers.get("unpaired", [0, 0])
for index, design in enumerate(data.get("designs", [])):
    points = design.get("compare_points", {})
    set_aside = {key: count for key, count in points.get("skipped", {}).items() if count}
    if points.get("open") or points.get("broken") or set_aside:
        problems.append(f"{design.get('role')} points set aside: {set_aside or points}")
    if points.get("one_sided", 0) != unpaired[index]:
        problems.append(f"{design.get('role')} has {points.get('one_sided')} one-sided points "
                        f"and {unpaired[index]} unpaired registers")
    if design.get("free_variables", {}).get("one_sided"):
        problems.append(f"{design.get('role')} has inputs that the other lacks")
if registers.get("clones") or registers.get("turned_count"):
    problems.append(f"registers cloned or turned: {registers.get('clones')}, {registers.get('turned_count')}")

# Under pairing the checker leaves registers that no compare point rests on unpaired and outside
# the claim, so the candidate's must be exactly its unread registers, each one named as spare.
spare = unread_registers(args.candidate) if paired else []
if paired and len(spare) != unpaired[1]:
    problems.append(f"the checker left {unpaired[1]} candidate registers unpaired, the text has {len(spare)} unread")
outside = [name for name in spare if name not in args.spare]
if outside:
    problems.append(f"unread candidate registers not named as spare: {' '.join(outside[:8])}")

wall = data.get("resources", {}).get("wall_s")
line = f"{args.proof}: {verdict} (exit {args.exit})"
if wall is not None:
    line += f" in {wall:.1f} s"
if paired:
    line += (f"; registers paired {registers['paired']}, unpaired golden {unpaired[0]}, "
             f"candidate {unpaired[1]} ({' '.join(spare) or 'none'})")
elif data.get("mode", {}).get("strictness") == "replace" and data.get("counted"):
    line += f"; registers free, {data['counted'].get('stores')} in golden and candidate"
print(line)
for problem in problems:
    print(f"{args.proof}: {problem}")
sys.exit(0 if not problems else (args.exit if args.exit else 6))
