#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

KINDS = {".def": "layout", ".gds": "GDS", ".v": "netlist", ".spef": "parasitics", ".odb": "database"}


def fail(message):
    sys.exit(f"handoff_compare: {message}")


def digest(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def configured_files(path, definitions):
    """The [files] of a sign-off configuration, with its [vars] and -D definitions put in."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = dict(config.get("vars", {}))
    variables.update(definitions)
    files = {}
    for key, value in config.get("files", {}).items():
        files[key] = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)
    if "def" not in files:
        fail(f"{path} names no layout under [files]")
    return files


def read_sources(path):
    """Checksums that the hand-off recorded of the files it wrote the views from, by kind."""
    if not Path(path).is_file():
        fail(f"{path} does not exist, so the views' sources are unknown")
    sources = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
            fail(f"{path}:{number}: not a checksum line")
        kind = KINDS.get(Path(words[1].lstrip("*")).suffix)
        if kind is None or kind in sources:
            fail(f"{path}:{number}: {words[1]} is not one source of a known kind")
        sources[kind] = (words[0], words[1].lstrip("*"))
    return sources


def netlist(path):
    """Instances of a flat Verilog netlist: name to master and pin connections, physical cells left out."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = text.find(");")
    if header < 0:
        fail(f"{path} has no module header")
    instances = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);",
                                                text[header + 2:], re.S | re.M):
        if master in ("wire", "input", "output", "inout", "assign") or master.startswith(("TAPCELL", "FILLER")):
            continue
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (master, tuple(sorted(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))))
    if not instances:
        fail(f"{path} has no instance")
    return instances


def compare_netlists(handed, judged):
    """Differences between the hand-off netlist and the one that sign-off wrote from the layout it read."""
    ours, theirs = netlist(handed), netlist(judged)
    faults = [f"instance {name} only in {handed}" for name in sorted(ours.keys() - theirs.keys())[:5]]
    faults += [f"instance {name} only in {judged}" for name in sorted(theirs.keys() - ours.keys())[:5]]
    changed = sorted(name for name in ours.keys() & theirs.keys() if ours[name] != theirs[name])
    faults += [f"instance {name}: {ours[name][0]} in the hand-off, {theirs[name][0]} at sign-off"
               if ours[name][0] != theirs[name][0] else f"instance {name} is connected differently"
               for name in changed[:5]]
    return len(ours), faults


def main():
    parser = argparse.ArgumentParser(description="Holds a level's hand-off views against the layout that sign-off read.")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--define", "-D", action="append", default=[], help="VAR=VALUE, as given to sign-off")
    parser.add_argument("--run", required=True, help="the folder of the level's sign-off run")
    parser.add_argument("--sources", required=True, help="checksums of the files that the views were written from")
    parser.add_argument("--view", action="append", default=[], help="a hand-off file written from one source "
                                                                      "(layout, GDS, netlist or parasitics)")
    parser.add_argument("--require", action="append", default=[], help="another hand-off file that must exist")
    args = parser.parse_args()

    definitions = dict(item.split("=", 1) for item in args.define)
    files = configured_files(args.config, definitions)
    report_path = Path(args.run) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} does not exist, so no sign-off run can be compared")
    try:
        report = json.loads(report_path.read_text())
        read = report["inputs"]
        verdict = report["verdict"]
        left_out = report["not_run"]
    except (ValueError, KeyError) as error:
        fail(f"{report_path} gives no inputs, verdict or checks left out ({error})")
    sources = read_sources(args.sources)
    rows = []
    faults = []
    if left_out or verdict == "PARTIAL":
        faults.append(f"the run in {args.run} is not a whole sign-off run ({verdict})")

    def check(item, expected, found, where):
        good = expected == found
        rows.append((item, found[:12], "equal" if good else f"differs from {where}"))
        if not good:
            faults.append(f"{item}: {found[:12]} against {expected[:12]} of {where}")

    # WHAT SIGN-OFF READ
    for key, kind in (("def", "layout"), ("gds", "GDS")):
        if key not in files:
            continue
        name = files[key]
        if name not in read:
            faults.append(f"the sign-off run in {args.run} did not read {name}")
            continue
        if kind not in sources:
            faults.append(f"{args.sources} has no {kind} source")
            continue
        check(f"{name} as sign-off read it", sources[kind][0], read[name], f"{sources[kind][1]} at the hand-off")
        check(f"{name} now", read[name], digest(name), "the sign-off run")
    if "synth" in files and files["synth"] in read:
        check(f"{files['synth']} now", read[files["synth"]], digest(files["synth"]), "the sign-off run")

    # HAND-OFF FILES
    for view in args.view:
        kind = KINDS.get(Path(view).suffix)
        if kind not in sources:
            faults.append(f"{view}: {args.sources} has no {kind or 'matching'} source")
            continue
        check(view, sources[kind][0], digest(view), f"{sources[kind][1]} at the hand-off")
    for path in args.require:
        present = Path(path).is_file() and Path(path).stat().st_size > 0
        rows.append((path, "", "present" if present else "missing"))
        if not present:
            faults.append(f"{path} is missing or empty")

    # FINAL NETLIST
    handed = [view for view in args.view if Path(view).suffix == ".v"]
    judged = Path(args.run) / "layout" / "final.v"
    if not handed:
        faults.append("no hand-off netlist was given")
    for view in handed:
        count, differences = compare_netlists(view, judged)
        rows.append((f"{view} against {judged}", f"{count} cells", "same" if not differences else "differs"))
        faults += differences

    width = max(len(row[0]) for row in rows)
    for item, value, result in rows:
        print(f"{item:<{width}}  {value:<12}  {result}")
    print(f"sign-off run {args.run}: {verdict}")
    for fault in faults:
        print(f"MISMATCH {fault}")
    if faults:
        print(f"HANDOFF COMPARE FAIL: {len(faults)} differences")
        return 1
    print("HANDOFF COMPARE PASS: the views are those of the layout that sign-off read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
