#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Orientations that mirror along x, y or both, as signs of x and y
MIRRORS = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}
ORIENTATIONS = {signs: name for name, signs in MIRRORS.items()}


def fail(message):
    print(f"ir_flat.py: {message}", file=sys.stderr)
    print("IR FLAT ERROR")
    sys.exit(2)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", read_text(path),
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_power(path):
    """Total watts of each instance from a sign-off power run's instances.tsv."""
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or "instance" not in header or "total_w" not in header:
            fail(f"{path} has no instance and total_w columns")
        name_column, total_column = header.index("instance"), header.index("total_w")
        for line, fields in enumerate(reader, start=2):
            try:
                watts = float(fields[total_column])
            except (IndexError, ValueError):
                fail(f"{path}:{line}: cannot read {fields!r}")
            if not math.isfinite(watts) or watts < 0:
                fail(f"{path}:{line}: cannot read {fields!r}")
            power[fields[name_column].replace("\\", "")] = watts
    if not power:
        fail(f"{path} lists no instance")
    return power


def cell_power(args, power, name, master, macro_mw):
    """A cell's power from its sign-off run. A macro with a stated power draws that alone, on the
    specification's basis, or that on top of its Liberty power, on sign-off's."""
    watts = power.get(name.replace("\\", ""), 0.0)
    if master not in macro_mw:
        return watts
    stated = macro_mw[master] / 1000
    return stated if args.macro_basis == "stated" else watts + stated


def components(text, path):
    """Name, master, x, y and orientation of each placed component, in DEF units."""
    found = []
    for entry in section(text, "COMPONENTS", path).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?",
                         entry, re.S)
        if not match:
            fail(f"{path}: cannot read component {entry.strip()[:80]!r}")
        name, master, x, y, orientation = match.groups()
        if x is None:
            fail(f"{path}: component {name} is not placed")
        if orientation not in MIRRORS:
            fail(f"{path}: component {name} has orientation {orientation}, which the flattening does not take")
        found.append((name, master, int(x), int(y), orientation))
    return found


def supply_wiring(text, path, net):
    """The routing statements of a special net, each beginning with its layer."""
    body = section(text, "SPECIALNETS", path)
    match = re.search(r"^\s*- %s\b(.*?);\s*$" % re.escape(net), body, re.S | re.M)
    if not match:
        fail(f"{path} has no special net {net}")
    routed = match.group(1).split("+ ROUTED", 1)
    if len(routed) != 2:
        fail(f"{path}: special net {net} has no wiring")
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", routed[1]) if part.strip()]


def via_definitions(text, path):
    definitions = {}
    for entry in section(text, "VIAS", path).split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            definitions[match.group(1)] = " ".join(match.group(2).split())
    return definitions


def symmetric(definition):
    """A via that looks the same when mirrored: a via rule without offsets, or rectangles that
    map onto each other."""
    if "+ VIARULE" in definition:
        return "+ OFFSET" not in definition and "+ ORIGIN" not in definition and "+ PATTERN" not in definition
    rectangles = {}
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition):
        rectangles.setdefault(layer, set()).add((int(x0), int(y0), int(x1), int(y1)))
    if not rectangles:
        return False
    for shapes in rectangles.values():
        for x0, y0, x1, y1 in shapes:
            if (-x1, y0, -x0, y1) not in shapes or (x0, -y1, x1, -y0) not in shapes:
                return False
    return True


class Placement:
    """Maps a block's coordinates into the top's for one placed copy."""

    def __init__(self, x, y, orientation, width, height):
        self.x, self.y = x, y
        self.sx, self.sy = MIRRORS[orientation]
        self.width, self.height = width, height

    def point(self, x, y):
        return (self.x + (x if self.sx > 0 else self.width - x), self.y + (y if self.sy > 0 else self.height - y))

    def component(self, x, y, orientation, width, height):
        sx, sy = MIRRORS[orientation]
        x0, y0 = self.point(x, y)
        x1, y1 = self.point(x + width, y + height)
        return min(x0, x1), min(y0, y1), ORIENTATIONS[(sx * self.sx, sy * self.sy)]

    def statement(self, statement, vias):
        """A routing statement with its points moved and its via renamed."""
        def move(match):
            x, y = self.point(int(match.group(1)), int(match.group(2)))
            return f"( {x} {y} )"
        moved = re.sub(r"\( (-?\d+) (-?\d+) \)", move, statement)
        if "*" in moved:
            fail(f"a routing statement repeats a coordinate with '*', which the flattening does not take: {statement}")
        tail = moved.rsplit(")", 1)[-1].split()
        if tail:
            if len(tail) != 1 or tail[0] not in vias:
                fail(f"cannot read the end of the routing statement {statement!r}")
            moved = moved[:moved.rindex(tail[0])] + "block_" + tail[0]
        return moved


def flatten(args, work):
    """Writes one DEF with every block copy's cells and supply wiring in place of the block, and
    the power of each cell that draws any."""
    top_text = read_text(args.top_def)
    block_text = read_text(args.block_def)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_text).group(1))
    if int(re.search(r"UNITS DISTANCE MICRONS (\d+)", block_text).group(1)) != units:
        fail("the two layouts use different DEF units")
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", block_text, re.M)
    if not die:
        fail(f"{args.block_def} has no rectangular die from the origin")
    block_width, block_height = int(die.group(1)), int(die.group(2))

    sizes = lef_sizes(args.lef)
    top_power = read_power(args.top_power)
    block_power = read_power(args.block_power)
    macro_mw = {}
    for limits in args.limits + args.block_limits:
        try:
            stated = tomllib.loads(read_text(limits)).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {limits}: {error}")
        macro_mw.update({master: float(mw) for master, mw in stated.items()})

    # CELLS
    lines = []
    powers = []
    masters = {}
    copies = []
    for name, master, x, y, orientation in components(top_text, args.top_def):
        if master == args.block_master:
            copies.append((name, Placement(x, y, orientation, block_width, block_height)))
            continue
        watts = cell_power(args, top_power, name, master, macro_mw)
        if watts > 0:
            lines.append(f"- {name} {master} + FIXED ( {x} {y} ) {orientation} ;")
            powers.append((name, watts))
            masters[name.replace("\\", "")] = master
    if sorted(copy for copy, _ in copies) != sorted(args.copy):
        fail(f"{args.top_def} holds {args.block_master} as {', '.join(sorted(copy for copy, _ in copies)) or 'nothing'}, "
             f"not as {', '.join(sorted(args.copy))}")
    block_cells = components(block_text, args.block_def)
    for copy, placement in copies:
        for name, master, x, y, orientation in block_cells:
            watts = cell_power(args, block_power, name, master, macro_mw)
            if watts <= 0:
                continue
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            width, height = (round(value * units) for value in sizes[master])
            new_x, new_y, new_orientation = placement.component(x, y, orientation, width, height)
            flat_name = f"{copy}.{name}"
            lines.append(f"- {flat_name} {master} + FIXED ( {new_x} {new_y} ) {new_orientation} ;")
            powers.append((flat_name, watts))
            masters[flat_name.replace("\\", "")] = master

    # SUPPLY WIRING
    top_vias = via_definitions(top_text, args.top_def)
    block_vias = via_definitions(block_text, args.block_def)
    nets = {}
    used = set()
    for net in (args.power_net, args.ground_net):
        statements = supply_wiring(top_text, args.top_def, net)
        block_statements = supply_wiring(block_text, args.block_def, net)
        for statement in block_statements:
            tail = statement.rsplit(")", 1)[-1].split()
            used.update(tail)
        for _, placement in copies:
            statements += [placement.statement(statement, block_vias) for statement in block_statements]
        nets[net] = statements
    for via in sorted(used):
        if not symmetric(block_vias[via]):
            fail(f"via {via} of {args.block_def} is not symmetric, and the flattening does not mirror vias")

    header = top_text[:top_text.index("\nDIEAREA")]
    die_area = re.search(r"^DIEAREA .*;$", top_text, re.M).group(0)
    flat = work / "flat.def"
    with open(flat, "w") as handle:
        handle.write(header + "\n" + die_area + "\n")
        handle.write(f"VIAS {len(top_vias) + len(used)} ;\n")
        for via, definition in top_vias.items():
            handle.write(f"- {via} {definition} ;\n")
        for via in sorted(used):
            handle.write(f"- block_{via} {block_vias[via]} ;\n")
        handle.write("END VIAS\n")
        handle.write(f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n")
        handle.write(f"SPECIALNETS {len(nets)} ;\n")
        for net, use in ((args.power_net, "POWER"), (args.ground_net, "GROUND")):
            handle.write(f"- {net} ( * {net} ) + USE {use}\n  + ROUTED " + "\n  NEW ".join(nets[net]) + " ;\n")
        handle.write("END SPECIALNETS\nEND DESIGN\n")
    with open(work / "power.tsv", "w") as handle:
        for name, watts in powers:
            handle.write(f"{name.replace(chr(92), '')}\t{watts!r}\n")
    total = sum(watts for _, watts in powers)
    print(f"flat: {len(lines)} cells that draw power, {len(copies)} copies of {args.block_master}, "
          f"{1000 * total:.1f} mW with the macros' {args.macro_basis.replace('-', ' ')} power")
    return masters, total


def feed_points(args, work):
    try:
        power = tomllib.loads(read_text(args.config)).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {args.config}: {error}")
    for net in (args.power_net, args.ground_net):
        points = power.get("sources", {}).get(net)
        if not points:
            fail(f"{args.config} gives no power.sources for {net}")
        with open(work / f"{net}.sources", "w") as handle:
            for layer, x, y in points:
                handle.write(f"{x}, {y}, {args.source_size}, {0.0 if net == args.ground_net else args.supply}\n")


def solve(args, work):
    environment = dict(os.environ, PLATFORM_DIR=args.platform, IR_WORK=str(work), IR_LEFS=" ".join(args.lef),
                       IR_NETS=f"{args.power_net} {args.ground_net}", IR_SUPPLY=str(args.supply),
                       IR_TOP_METAL_FROM=args.top_metal_from)
    log = work / "ir_flat.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(args.layout) + [str(ROOT / "flow" / "ir_flat.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, cwd=ROOT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the analysis ran past {args.timeout} s, see {log}")
    if result.returncode != 0 or "IR FLAT SOLVED" not in log.read_text():
        fail(f"the analysis exited with {result.returncode} before it finished, see {log}")
    for net in (args.power_net, args.ground_net):
        errors = work / f"{net}.errors"
        if errors.is_file() and errors.read_text().strip():
            fail(f"the grid of {net} has unconnected parts, see {errors}")


def read_masters(flat_def):
    text = read_text(flat_def)
    return {name.replace("\\", ""): master for name, master in
            re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS", flat_def), re.M)}


def judge(args, work, masters):
    failed = False
    block_prefixes = tuple(f"{copy}." for copy in args.copy)
    print(f"{'net':5} {'group':14} {'nodes':>7} {'drop_mv':>8} {'drop_pct':>8} {'limit':>6}  worst node")
    for net, is_ground in ((args.power_net, False), (args.ground_net, True)):
        path = work / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        groups = {"top cells": [], "top memories": [], "block cells": [], "block memories": []}
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != HEADER:
                fail(f"{path} does not start with the voltage header")
            for line, fields in enumerate(reader, start=2):
                if len(fields) != len(HEADER) or fields[1] != net:
                    fail(f"{path}:{line}: cannot read {','.join(fields)!r}")
                try:
                    x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                except ValueError:
                    fail(f"{path}:{line}: cannot read {','.join(fields)!r}")
                if not math.isfinite(volts):
                    fail(f"{path}:{line}: cannot read {','.join(fields)!r}")
                name = fields[0].replace("\\", "")
                if name not in masters:
                    fail(f"{net}: node {name} is not a cell of the flat layout")
                memory = any(fnmatchcase(masters[name], pattern) for pattern in args.memory_master)
                level = "block" if name.startswith(block_prefixes) else "top"
                drop = volts if is_ground else args.supply - volts
                groups[f"{level} {'memories' if memory else 'cells'}"].append((drop, name, x, y))
        for group in ("top cells", "block cells"):
            if not groups[group]:
                fail(f"{net}: no node among the {group}")
        for group, items in groups.items():
            if not items:
                continue
            limit = args.top_share if group.startswith("top") else args.top_share + args.block_share
            drop, name, x, y = max(items)
            percent = 100.0 * drop / args.supply
            verdict = "FAIL" if percent > limit else "pass"
            failed |= verdict == "FAIL"
            print(f"{net:5} {group:14} {len(items):7d} {1000 * drop:8.2f} {percent:8.3f} {limit:6.2f}  "
                  f"{name} ({x:.3f}, {y:.3f}) {verdict}")
    print(f"limits: the top's share of {args.top_share}% on its own cells and memories, and "
          f"{args.top_share + args.block_share:.2f}% with the block's share of {args.block_share}% on the block's")
    return failed


def share(path):
    try:
        return float(tomllib.loads(read_text(path))["limits"]["ir_drop_pct"])
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no [limits] ir_drop_pct in {path}: {error}")


def main():
    parser = argparse.ArgumentParser(
        description="Static drop of a top with its hardened blocks' cells and supply grids placed flat, "
                    "each cell drawing its own current.")
    parser.add_argument("--work", required=True, help="folder for the flat layout, the sources and the results")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the voltages already in the work folder against its flat.def")
    parser.add_argument("--top-def")
    parser.add_argument("--block-def")
    parser.add_argument("--block-master")
    parser.add_argument("--top-power", help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--block-power", help="instances.tsv of the block's sign-off power run")
    parser.add_argument("--config", help="the top's sign-off configuration, whose power.sources feed the grid")
    parser.add_argument("--limits", action="append", default=[], help="the top's limits: share and macro_mw")
    parser.add_argument("--block-limits", action="append", default=[], help="the block's limits")
    parser.add_argument("--copy", action="append", default=[], help="instance name of each block copy")
    parser.add_argument("--memory-master", action="append", default=[])
    parser.add_argument("--macro-basis", choices=["stated", "liberty-and-stated"], default="stated",
                        help="a macro draws its stated power alone, or that on top of its Liberty power")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--source-size", type=float, default=2.0, help="um square of each feed point")
    parser.add_argument("--top-metal-from", default="M7",
                        help="layer whose resistance stands for the layers above it that the kit leaves out")
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--platform")
    parser.add_argument("--layout", help="command that runs an OpenROAD script")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if len(args.limits) != 1 or len(args.block_limits) != 1:
        fail("give one --limits and one --block-limits")
    args.top_share = share(args.limits[0])
    args.block_share = share(args.block_limits[0])
    if not args.copy:
        fail("name the block copies with --copy")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if args.judge_only:
        masters = read_masters(work / "flat.def")
    else:
        for option in ("top_def", "block_def", "block_master", "top_power", "block_power", "config", "platform",
                       "layout"):
            if not getattr(args, option):
                fail(f"--{option.replace('_', '-')} is needed")
        for stale in list(work.glob("*.voltage.csv")) + list(work.glob("*.errors")):
            stale.unlink()
        masters, _ = flatten(args, work)
        feed_points(args, work)
        solve(args, work)
    failed = judge(args, work, masters)
    print(f"IR FLAT {'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
