#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BLOCK = "ack_slice"
GENERATOR = "scripts/slice_power.py"
# Power groups of a Liberty cell; sign-off adds macro_mw on top of any that the block's view states
LIBERTY_POWER = re.compile(r"^\s*(cell_leakage_power|leakage_power|internal_power)\b", re.M)
AGREEMENT = 0.005


def fail(message):
    sys.exit(f"slice_power: {message}")


def configuration(path):
    """The tables of a sign-off configuration and of the files it includes."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    with open(path, "rb") as handle:
        tables = [tomllib.load(handle)]
    included = tables[0].get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables += configuration(ROOT / name)
    return tables


def stated_macro_power(config):
    """The stated power of each macro in the slice's configuration, the specification's basis."""
    stated = {}
    for table in configuration(config):
        stated.update(table.get("power", {}).get("macro_mw", {}))
    if not stated:
        fail(f"{config} states no macro power")
    return stated


def liberty_states_power(libs):
    found = []
    for lib in libs:
        if not Path(lib).is_file():
            fail(f"{lib} does not exist")
        groups = sorted(set(LIBERTY_POWER.findall(Path(lib).read_text())))
        if groups:
            found.append(f"{lib} ({', '.join(groups)})")
    return found


def run_power(run, stated, start=None):
    """Power of the slice's cells in its sign-off run, and its macros by master, in mW."""
    report_path = Path(run) / "report.json"
    table_path = Path(run) / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"{path} does not exist")
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
        verdict = report["verdict"]
        left_out = report["not_run"]
        # An ECO run also reads its frozen start, which is not the layout it judges.
        layout = next(digest for name, digest in report["inputs"].items()
                      if name.endswith(".def") and name != start)
    except (ValueError, KeyError, TypeError, StopIteration) as error:
        fail(f"{report_path} gives no power_mw, macro_power_mw, verdict, checks left out or layout ({error})")
    if left_out or verdict == "PARTIAL":
        fail(f"{report_path} is not of a whole sign-off run ({verdict}, left out: {', '.join(left_out)})")

    cells = 0.0
    liberty_macros = 0.0
    count = {}
    with open(table_path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        fail(f"{table_path} has no header with instance, cell and total_w")
    column = lines[0].split("\t").index("total_w")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            watts = float(words[column])
        except (IndexError, ValueError):
            fail(f"{table_path}:{number}: unread line: {line[:80]}")
        if not math.isfinite(watts) or watts < 0:
            fail(f"{table_path}:{number}: power {words[column]} is not a power")
        if words[1] in stated:
            count[words[1]] = count.get(words[1], 0) + 1
            liberty_macros += watts * 1e3
        else:
            cells += watts * 1e3
    if not count:
        fail(f"{table_path} lists none of the macros {sorted(stated)}")

    # The report's macro power is the macros' Liberty power plus the stated power of each
    added = sum(number * stated[master] for master, number in count.items())
    for name, found, expected in (("cell power", total - macros, cells),
                                  ("macro power", macros, liberty_macros + added)):
        if abs(found - expected) > AGREEMENT * max(expected, 1.0):
            fail(f"the report's {name} ({found:.3f} mW) disagrees with {table_path} ({expected:.3f} mW)")
    return {"cells": total - macros, "count": count, "total": total, "verdict": verdict, "layout": layout}


def read_decision(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist: run make power-final for the power-split decision")
    try:
        decision = json.loads(Path(path).read_text())
        covers = decision["slice_run_covers"]
        larger = decision["larger"]
        slice_run = decision["slice_run"]
    except (ValueError, KeyError) as error:
        fail(f"{path} gives no decision on the slice's run ({error})")
    if covers is not True:
        fail(f"the slice's sign-off run ({slice_run}) draws less than a slice in the top's {larger} run, "
             f"so its power is not the worse case")
    return larger, slice_run


def figure(args):
    found = liberty_states_power(args.lib)
    if found:
        fail("the slice's Liberty states power, which sign-off would add to macro_mw: " + "; ".join(found))
    stated = stated_macro_power(args.slice_config)
    with open(args.slice_config, "rb") as handle:
        start = tomllib.load(handle).get("frozen", {}).get("start")
    power = run_power(args.run, stated, start)
    larger, slice_run = read_decision(args.decision)
    macros = {master: number * stated[master] for master, number in power["count"].items()}
    value = power["cells"] + sum(macros.values())
    print(f"slice Liberty views state no power: {', '.join(args.lib)}")
    print(f"sign-off run {args.run} ({power['verdict']}, layout {power['layout'][:12]}): "
          f"{power['total']:.3f} mW, of which cells {power['cells']:.3f} mW")
    for master, number in sorted(power["count"].items()):
        print(f"{number} x {master} at the stated {stated[master]} mW: {macros[master]:.3f} mW")
    print(f"power-split: the top's {larger} run is the larger, and the slice's run '{slice_run}' covers it")
    print(f"slice power at the specification's basis: {value:.3f} mW")
    return value, power, slice_run, larger


def block_lines(value, power, slice_run, larger, run, views):
    flow_file = Path(views) / "commit"
    flow = flow_file.read_text().strip() if flow_file.is_file() else "unknown"
    parts = " and ".join(f"{number} {master}" for master, number in sorted(power["count"].items()))
    return [
        f"# Generated by {GENERATOR} from {run} ({power['verdict']}, layout {power['layout'][:12]},",
        f"# slice flow commit {flow}): cells {power['cells']:.3f} mW in the run {slice_run},",
        f"# which covers a slice of the top's {larger} run, and {parts} at their stated power",
        f"macro_mw.{BLOCK} = {math.ceil(value * 100) / 100:.2f}",
    ]


def write(path, lines):
    """Puts the generated block at the end of the [power] table, apart from the lines around it."""
    text = Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(text) if line.startswith(f"# Generated by {GENERATOR}")), None)
    if start is not None:
        end = next(index for index in range(start, len(text)) if text[index].startswith(f"macro_mw.{BLOCK} "))
        text[start:end + 1] = lines
    else:
        table = next((index for index, line in enumerate(text) if line.strip() == "[power]"), None)
        if table is None:
            fail(f"{path} has no [power] table")
        # Ahead of the next table's own comment, after the blank line that ends this table, so that
        # edits to the lines above merge without touching it
        following = next((index for index in range(table + 1, len(text)) if text[index].startswith("[")), len(text))
        insert = following
        while insert > table + 1 and text[insert - 1].startswith("#"):
            insert -= 1
        if insert == table + 1 or text[insert - 1].strip():
            lines = ["", *lines]
        text[insert:insert] = [*lines, ""]
    Path(path).write_text("\n".join(text) + "\n")


def committed(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get(BLOCK)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be read ({error})")
    if not isinstance(value, (int, float)):
        fail(f"{path} gives no power.macro_mw.{BLOCK}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="The slice's power at the top, at the specification's macro basis.")
    parser.add_argument("--run", required=True, help="the slice's whole sign-off run")
    parser.add_argument("--slice-config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--decision", required=True, help="power-split's decision.json")
    parser.add_argument("--lib", action="append", default=[], help="the slice's Liberty views")
    parser.add_argument("--views", default="", help="the slice's hand-off folder, whose commit file names the flow")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="write the figure into --config")
    args = parser.parse_args()
    if not args.lib:
        fail("no Liberty view of the slice was given")

    value, power, slice_run, larger = figure(args)
    if args.write:
        write(args.config, block_lines(value, power, slice_run, larger, args.run, args.views))
        print(f"wrote macro_mw.{BLOCK} = {committed(args.config):.2f} into {args.config}")
        return 0
    given = committed(args.config)
    if given + 1e-6 < value:
        print(f"SLICE POWER FAIL: {args.config} charges each slice {given:.2f} mW, below the {value:.3f} mW "
              f"of the current slice run")
        return 1
    print(f"SLICE POWER PASS: {args.config} charges each slice {given:.2f} mW, at least the {value:.3f} mW "
          f"of the current slice run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
