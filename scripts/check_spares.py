#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_settings

SWAPPED = {"W", "E", "FW", "FE"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def stop(text):
    sys.exit(f"check_spares: {text}")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            stop(f"{path} does not exist")
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in master["pins"]:
                pin = None
    for name, master in masters.items():
        if master["size"] is None:
            stop(f"LEF macro {name} has no SIZE")
    return masters


# DEF
def statements(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        stop(f"{path} has no {name} section")
    parts = [part.strip() for part in re.split(r";\s*\n", match.group(2)) if part.strip()]
    for part in parts:
        if not part.startswith("-"):
            stop(f"{path}: unparsed {name} statement: {part[:80]}")
    if len(parts) != int(match.group(1)):
        stop(f"{path}: {name} declares {match.group(1)} statements, {len(parts)} read")
    return parts


def read_def(path):
    if not Path(path).is_file():
        stop(f"{path} does not exist")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        stop(f"{path} gives no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    components = {}
    for statement in statements(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            stop(f"{path}: unparsed component: {statement[:80]}")
        place = PLACEMENT.search(statement)
        if place:
            status, x, y, orient = place.groups()
            components[unescape(words[1])] = {"master": words[2], "status": status, "x": int(x) / units,
                                              "y": int(y) / units, "orient": orient}
        elif re.search(r"\+\s+(PLACED|FIXED|COVER)\b", statement):
            stop(f"{path}: unparsed component: {statement[:80]}")
        else:
            components[unescape(words[1])] = {"master": words[2], "status": "UNPLACED"}
    nets = {}
    for statement in statements(text, "NETS", path):
        head, _, _ = statement.partition(" + ")
        words = head.split(maxsplit=2)
        if len(words) < 2:
            stop(f"{path}: unparsed net: {statement[:80]}")
        rest = words[2] if len(words) > 2 else ""
        if CONNECTION.sub("", rest).strip():
            stop(f"{path}: unparsed connections of net {words[1]}: {rest[:80]}")
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(rest)]
    return components, nets


# CHECKS
class Checker:
    def __init__(self, components, nets, masters, settings):
        self.components = components
        self.nets = nets
        self.masters = masters
        self.prefix, self.cells, self.tie, self.distance = settings
        self.faults = []
        self.net_of = {}
        for net, terminals in nets.items():
            for terminal in terminals:
                self.net_of[terminal] = net
        for name, component in components.items():
            if component["master"] not in masters:
                stop(f"{name} is a {component['master']}, which no LEF defines")

    def fault(self, text):
        self.faults.append(text)
        print(f"FAULT {text}")

    def box(self, name):
        component = self.components[name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in SWAPPED:
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def groups(self):
        pattern = re.compile(rf"^{re.escape(self.prefix)}(\d+)_\w+$")
        groups = defaultdict(list)
        for name in sorted(self.components):
            if not name.startswith(self.prefix):
                continue
            match = pattern.match(name)
            if not match:
                self.fault(f"{name} carries the spare prefix but names no group")
                continue
            groups[int(match.group(1))].append(name)
        if not groups:
            self.fault(f"no spare cells named {self.prefix}<group>_<cell>")
        return groups

    def check_group(self, group, names):
        wanted = Counter(self.cells + [self.tie])
        found = Counter(self.components[name]["master"] for name in names)
        for master in sorted(wanted - found):
            self.fault(f"group {group} lacks {master}")
        for master in sorted(found - wanted):
            self.fault(f"group {group} holds {master}, which is not in the spare list or is there twice")
        for name in names:
            component = self.components[name]
            if component["status"] != "FIXED":
                self.fault(f"{name} is {component['status']}, not FIXED")
            if SCAN_FLOP.match(component["master"]):
                self.fault(f"{name} is a scan flop ({component['master']})")

        ties = [name for name in names if self.components[name]["master"] == self.tie]
        tie_net = None
        if len(ties) == 1:
            outputs = self.pins(ties[0], "OUTPUT")
            tie_net = self.net_of.get((ties[0], outputs[0])) if outputs else None
            if tie_net is None:
                self.fault(f"the tie cell {ties[0]} drives no net")
        expected = set()
        for name in names:
            if name in ties:
                expected |= {(name, pin) for pin in self.pins(name, "OUTPUT")}
                continue
            for pin in self.pins(name, "INPUT"):
                expected.add((name, pin))
                net = self.net_of.get((name, pin))
                if net is None:
                    self.fault(f"input {name}/{pin} is unconnected")
                elif net != tie_net:
                    self.fault(f"input {name}/{pin} is on {net}, not on the group's tie net")
            for pin in self.pins(name, "OUTPUT"):
                net = self.net_of.get((name, pin))
                if net is not None:
                    self.fault(f"output {name}/{pin} drives {net}")
        if tie_net is not None:
            for terminal in sorted(set(self.nets[tie_net]) - expected):
                self.fault(f"tie net {tie_net} also reaches {'/'.join(terminal)}")

        placed = [name for name in names if self.components[name]["status"] != "UNPLACED"]
        if not placed:
            return None
        boxes = [self.box(name) for name in placed]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def pins(self, name, direction):
        pins = self.masters[self.components[name]["master"]]["pins"]
        return [pin for pin, info in pins.items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def check_distance(self, centres):
        standard = [name for name, component in self.components.items()
                    if self.masters[component["master"]]["class"].startswith("CORE")
                    and self.masters[component["master"]]["class"] not in ("CORE WELLTAP", "CORE SPACER")
                    and not PHYSICAL.match(component["master"]) and not name.startswith(self.prefix)]
        far = []
        worst = (0.0, "", None)
        for name in standard:
            if self.components[name]["status"] == "UNPLACED":
                self.fault(f"cell {name} is not placed")
                continue
            x0, y0, x1, y1 = self.box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance, group = min(((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items()),
                                  default=(math.inf, None))
            if distance > worst[0]:
                worst = (distance, name, group)
            if distance > self.distance + 1e-6:
                far.append((distance, name))
        for distance, name in sorted(far, reverse=True)[:5]:
            self.fault(f"cell {name} lies {distance:.2f} um from the nearest group centre, over {self.distance:g} um")
        if len(far) > 5:
            self.fault(f"{len(far)} cells lie over {self.distance:g} um from every group centre in all")
        return len(standard), worst


def main():
    parser = argparse.ArgumentParser(description="Hold a level's spare cell groups to their placement and tie-off rules.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the level's flow settings, with the SPARE CELLS section")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()

    if not Path(args.settings).is_file():
        stop(f"{args.settings} does not exist")
    get, get_list = read_settings(args.settings, args.platform)
    missing = [name for name in ("spare_prefix", "spare_cells", "spare_tie", "spare_distance") if get(name) is None]
    if missing:
        stop(f"{args.settings} sets no {', '.join(missing)}")
    settings = (get("spare_prefix"), list(get_list("spare_cells")), get("spare_tie"), float(get("spare_distance")))
    masters = read_lefs(args.lef)
    for master in settings[1] + [settings[2]]:
        if master not in masters:
            stop(f"spare cell {master} is in no LEF")
    components, nets = read_def(args.def_file)

    checker = Checker(components, nets, masters, settings)
    groups = checker.groups()
    centres = {}
    for group, names in sorted(groups.items()):
        centre = checker.check_group(group, names)
        if centre is not None:
            centres[group] = centre
    count, (worst, name, group) = checker.check_distance(centres)

    spares = [name for names in groups.values() for name in names]
    area = sum(math.prod(masters[components[name]["master"]]["size"]) for name in spares)
    print(f"spares: {len(groups)} groups, {len(spares)} cells, {area:.2f} um2")
    if name:
        print(f"cells: {count} standard cells, the farthest ({name}) {worst:.2f} um from group {group}, "
              f"limit {settings[3]:g} um")
    if checker.faults:
        stop(f"{len(checker.faults)} faults in {args.def_file}")
    print(f"check_spares: {args.def_file} meets the spare cell rules")


if __name__ == "__main__":
    main()
