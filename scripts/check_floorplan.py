#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tkinter
import tomllib
from pathlib import Path

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLLx\d_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
LAYER = re.compile(r"^M(\d+)$")


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = [(x / self.units, y / self.units) for x, y in points]
        self.components = {}
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = {
                    "master": master, "status": status, "x": int(x) / self.units, "y": int(y) / self.units,
                    "orient": ORIENTATION[orient]}
            else:
                name, master = statement.split()[1:3]
                self.components[unescape(name)] = {"master": master, "status": "UNPLACED"}
        self.pins = {}
        for statement in section(text, "PINS"):
            name = unescape(statement.split()[1])
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", statement))
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL", "layers": layers,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None}
        self.blockages = []
        for statement in section(text, "BLOCKAGES"):
            partial = re.search(r"PARTIAL\s+([\d.]+)", statement)
            rect = [int(value) / self.units for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])[:4]]
            self.blockages.append({"density": float(partial.group(1)) / 100 if partial else 0.0, "rect": rect})
        self.special_layers = set()
        for statement in section(text, "SPECIALNETS"):
            self.special_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        self.nets = {}
        self.net_of = {}
        for statement in section(text, "NETS"):
            name = unescape(statement.split()[1])
            # Routed wires follow the first '+' and hold points in the same brackets as terminals.
            connections = statement.split("+", 1)[0]
            terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            self.nets[name] = terminals
            for terminal in terminals:
                self.net_of[terminal] = name


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for master, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[master] = (float(width), float(height))
    return sizes


def read_settings(path, platform):
    tcl = tkinter.Tcl()
    tcl.setvar("platform", platform)
    tcl.eval(f"source {{{path}}}")

    def get(name):
        return tcl.getvar(name) if int(tcl.eval(f"info exists {name}")) else None

    def get_list(name):
        value = get(name)
        return [tcl.splitlist(item) if " " in item else item for item in tcl.splitlist(value)] if value else []

    return get, get_list


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = LAYER.match(name)
    return int(match.group(1)) if match else 0


class Checker:
    def __init__(self, design, sizes, get, get_list, limits):
        self.design = design
        self.sizes = sizes
        self.get = get
        self.get_list = get_list
        self.limits = limits
        self.faults = []
        self.routed = False

    def fault(self, text):
        self.faults.append(text)
        print(f"FAULT {text}")

    def note(self, text):
        print(f"      {text}")

    def box(self, name):
        component = self.design.components[name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def macros(self):
        return {name: component for name, component in self.design.components.items()
                if component["master"] in self.macro_masters()}

    def macro_masters(self):
        return {master for master, size in self.sizes.items() if size[0] > 5 and size[1] > 5}

    def cells(self):
        return {name: component for name, component in self.design.components.items()
                if component["master"] not in self.macro_masters()}

    def core(self):
        margin = float(self.get("core_margin"))
        xs = [x for x, _ in self.design.die]
        ys = [y for _, y in self.design.die]
        return (min(xs) + margin, min(ys) + margin, max(xs) - margin, max(ys) - margin)

    def core_area(self):
        margin = float(self.get("core_margin"))
        if len(self.design.die) == 4:
            x0, y0, x1, y1 = self.core()
            return (x1 - x0) * (y1 - y0)
        return polygon_area(self.design.die) - margin * perimeter(self.design.die)

    # PLACEMENT
    def check_placement(self):
        unplaced = [name for name, component in self.design.components.items() if component["status"] == "UNPLACED"]
        if unplaced:
            self.fault(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    def check_utilization(self):
        used = sum(self.sizes[component["master"]][0] * self.sizes[component["master"]][1]
                   for component in self.design.components.values()
                   if not component["master"].startswith(("FILLER", "DECAP")))
        utilization = used / self.core_area()
        target = float(self.get("utilization"))
        self.note(f"utilization {utilization:.3f} (cells, taps and macros over the core), target {target:.2f}")
        if abs(utilization - target) > 0.02:
            self.fault(f"utilization {utilization:.3f} is more than 0.02 from the target {target:.2f}")

    def check_threshold_mix(self):
        counts = {}
        for component in self.cells().values():
            master = component["master"]
            if PHYSICAL.match(master) or "_ASAP7_75t_" not in master:
                continue
            vt = master.rsplit("_", 1)[-1]
            counts[vt] = counts.get(vt, 0) + 1
        total = sum(counts.values())
        share = counts.get("SL", 0) / total if total else 0
        self.note(f"cells {total}: LVT {counts.get('L', 0)}, RVT {counts.get('R', 0)}, SLVT {counts.get('SL', 0)} ({100 * share:.1f}%)")
        if share > 0.25:
            self.fault(f"SLVT cells are {100 * share:.1f}% of the cells, above 25%")

    def check_macro_legality(self):
        macros = self.macros()
        boxes = {name: self.box(name) for name in macros}
        xs = [x for x, _ in self.design.die]
        ys = [y for _, y in self.design.die]
        for name, box in boxes.items():
            if macros[name]["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fault(f"macro {name} is not fixed")
            if box[0] < min(xs) or box[1] < min(ys) or box[2] > max(xs) or box[3] > max(ys):
                self.fault(f"macro {name} lies outside the die")
        names = sorted(boxes)
        for index, name in enumerate(names):
            for other in names[index + 1:]:
                if overlaps(boxes[name], boxes[other]):
                    self.fault(f"macros {name} and {other} overlap")

    def check_keepouts(self):
        halo_x = float(self.get("macro_pin_halo"))
        halo_y = float(self.get("macro_halo_y"))
        grown = []
        for name in self.macros():
            x0, y0, x1, y1 = self.box(name)
            grown.append((name, (x0 - halo_x + 0.001, y0 - halo_y + 0.001, x1 + halo_x - 0.001, y1 + halo_y - 0.001)))
        intruders = 0
        for name, component in self.cells().items():
            if component["status"] == "UNPLACED":
                continue
            box = self.box(name)
            for macro, keepout in grown:
                if overlaps(box, keepout):
                    intruders += 1
                    if intruders <= 3:
                        self.fault(f"cell {name} lies in the keep-out of {macro}")
                    break
        if intruders > 3:
            self.fault(f"{intruders} cells lie in macro keep-outs in all")
        # The ECO stage removes the bands' blockages before fill, so a routed level has none to check.
        if self.routed:
            return
        density = float(self.get("pin_band_density"))
        bands = [blockage for blockage in self.design.blockages if blockage["density"] > 0]
        if len(bands) != len(self.get_list("column_orientations")):
            self.fault(f"{len(bands)} partial blockages beside the pin edges, expected one a column")
        for band in bands:
            if abs(band["density"] - density) > 0.005:
                self.fault(f"pin band at x {band['rect'][0]:.2f} holds density {band['density']:.2f}, set {density:.2f}")
            area = (band["rect"][2] - band["rect"][0]) * (band["rect"][3] - band["rect"][1])
            filled = 0.0
            for name, component in self.cells().items():
                x0, y0, x1, y1 = self.box(name)
                cut = (max(x0, band["rect"][0]), max(y0, band["rect"][1]), min(x1, band["rect"][2]), min(y1, band["rect"][3]))
                if cut[0] < cut[2] and cut[1] < cut[3]:
                    filled += (cut[2] - cut[0]) * (cut[3] - cut[1])
            if filled / area > density + 0.10:
                self.fault(f"pin band at x {band['rect'][0]:.2f} is {100 * filled / area:.0f}% full, above {100 * density:.0f}%")

    # MACROS
    def check_slice_macros(self):
        orientations = self.get_list("column_orientations")
        macros = self.macros()
        columns = sorted({round(component["x"], 2) for component in macros.values()})
        if len(columns) != len(orientations):
            self.fault(f"register files stand in {len(columns)} columns, expected {len(orientations)}")
        for name, component in sorted(macros.items()):
            match = re.search(r"u_rf_b(\d+)_c(\d+)$", name)
            if not match:
                self.fault(f"register file {name} does not follow the u_rf_b<bank>_c<column> naming")
                continue
            bank, column = int(match.group(1)), int(match.group(2))
            place = columns.index(round(component["x"], 2))
            if place != column and len(columns) == len(orientations):
                self.fault(f"{name} stands in column {place}, expected {column}")
            if component["orient"] != orientations[column]:
                self.fault(f"{name} is {component['orient']}, expected {orientations[column]}")
            same_column = sorted((other["y"], other_name) for other_name, other in macros.items()
                                 if round(other["x"], 2) == round(component["x"], 2))
            if [other_name for _, other_name in same_column].index(name) != bank:
                self.fault(f"{name} is not bank {bank} counted from the south")
        # Every pin edge faces cells, never another macro.
        for name in macros:
            x0, y0, x1, y1 = self.box(name)
            edge = x1 if macros[name]["orient"] == "MY" else x0
            probe = (edge - 1.0, y0 + 1.0, edge + 1.0, y1 - 1.0)
            for other in macros:
                if other != name and overlaps(self.box(other), probe):
                    self.fault(f"the pin edge of {name} faces {other}")

    # PINS
    def edge_of(self, pin):
        x, y = pin["x"], pin["y"]
        xs = [px for px, _ in self.design.die]
        ys = [py for _, py in self.design.die]
        edges = []
        for (x0, y0), (x1, y1) in zip(self.design.die, self.design.die[1:] + self.design.die[:1]):
            if x0 == x1 and abs(x - x0) < 0.5 and min(y0, y1) <= y <= max(y0, y1):
                edges.append(("left" if x0 == min(xs) else "right" if x0 == max(xs) else "inner", (x0, y0, x1, y1)))
            if y0 == y1 and abs(y - y0) < 0.5 and min(x0, x1) <= x <= max(x0, x1):
                edges.append(("bottom" if y0 == min(ys) else "top" if y0 == max(ys) else "inner", (x0, y0, x1, y1)))
        return edges

    def check_pins(self):
        sides = self.get_list("pin_sides")
        top_layer = layer_number(self.limits["routing"]["top_layer"])
        for name, pin in sorted(self.design.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                self.fault(f"pin {name} is not placed")
                continue
            for layer in pin["layers"]:
                if layer_number(layer) > top_layer:
                    self.fault(f"pin {name} is on {layer}, above {self.limits['routing']['top_layer']}")
            wanted = None
            for side, patterns in sides:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split()):
                    wanted = side
                    break
            if wanted is None:
                self.fault(f"pin {name} has no side in the settings")
                continue
            edges = self.edge_of(pin)
            if not any(side == wanted for side, _ in edges):
                found = ", ".join(side for side, _ in edges) or "no edge"
                self.fault(f"pin {name} lies on {found}, expected {wanted}")

    def check_layers(self):
        routing = self.limits["routing"]
        top_layer = layer_number(routing["top_layer"])
        supply_layer = layer_number(routing["top_supply_layer"])
        low, high = self.get("routing_layers").split("-")
        if layer_number(high) > top_layer:
            self.fault(f"the flow routes signals up to {high}, above {routing['top_layer']}")
        for layer in self.design.special_layers:
            if layer_number(layer) > supply_layer:
                self.fault(f"supply wiring on {layer}, above {routing['top_supply_layer']}")
        pin_layer = self.get("pdn_pin_layer")
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND") and pin["layers"] != {pin_layer}:
                self.fault(f"supply pin {name} is on {', '.join(sorted(pin['layers']))}, expected {pin_layer}")

    # SCAN
    def check_chains(self):
        design = self.design
        masters = {name: component["master"] for name, component in design.components.items()}
        flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}

        def successors(net):
            found = []
            for inst, pin in design.nets.get(net, []):
                master = masters.get(inst, "")
                if inst == "PIN":
                    if pin in scan_outputs:
                        found.append(("port", pin))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", inst))
                elif REPEATER.match(master) and pin == "A":
                    found.extend(successors(design.net_of.get((inst, "Y"))))
                elif gate and master == gate and pin == "A":
                    found.extend(successors(design.net_of.get((inst, "Y"))))
            return found

        gate = self.get("scan_out_gate")

        pattern = self.get("synchronizer_first_stage")
        ports = self.get_list("scan_ports")
        scan_outputs = {scan_out for _, scan_out in ports}
        enable = self.get("scan_enable_port")
        lengths = []
        chained = set()
        for chain, (scan_in, scan_out) in enumerate(ports):
            net = design.net_of.get(("PIN", scan_in))
            members = []
            latches = []
            ended = False
            while net is not None and len(members) <= len(flops):
                steps = successors(net)
                if len(steps) != 1:
                    self.fault(f"chain {chain}: net {net} leads to {len(steps)} scan loads, expected one")
                    break
                kind, name = steps[0]
                if kind == "port":
                    ended = name == scan_out
                    if not ended:
                        self.fault(f"chain {chain} ends at port {name}, expected {scan_out}")
                    break
                if kind == "flop":
                    members.append(name)
                    if not self.driven_by_port(design.net_of.get((name, "SE")), enable):
                        self.fault(f"chain {chain}: {name} takes SE from elsewhere than {enable}")
                    net = design.net_of.get((name, "QN"))
                else:
                    latches.append((name, len(members)))
                    net = design.net_of.get((name, "Q"))
            if not ended:
                self.fault(f"chain {chain} from {scan_in} does not reach {scan_out}")
            if self.get("end_latch") and (not latches or latches[-1][1] != len(members)):
                self.fault(f"chain {chain} does not end on a lockup latch")
            domains = [self.clock_root(member) for member in members]
            latched = {position for _, position in latches}
            for position in range(1, len(members)):
                if domains[position] != domains[position - 1] and position not in latched:
                    self.fault(f"chain {chain} changes from {domains[position - 1]} to {domains[position]} "
                               f"at {members[position]} without a lockup latch")
            if members and fnmatch.fnmatchcase(members[-1], pattern):
                self.fault(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
            self.note(f"chain {chain}: {len(members)} flops, {len(latches)} lockup latches")
            lengths.append(len(members))
            chained |= set(members)
        missing = flops - chained
        if missing:
            self.fault(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if lengths and max(lengths) > 0 and (max(lengths) - min(lengths)) / max(lengths) > 0.05:
            self.fault(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")

    def clock_root(self, inst):
        # Back through clock gates and repeaters to the port that clocks the flop.
        net = self.design.net_of.get((inst, "CLK"))
        for _ in range(32):
            terminals = self.design.nets.get(net, [])
            ports = [pin for name, pin in terminals if name == "PIN"]
            if ports:
                return ports[0]
            drivers = [(name, pin) for name, pin in terminals if pin in ("Y", "GCLK")]
            if not drivers:
                return net
            name, pin = drivers[0]
            net = self.design.net_of.get((name, "CLK" if pin == "GCLK" else "A"))
        return net

    def driven_by_port(self, net, port):
        # Through buffers and pairs of inverters back to the port.
        inverted = False
        for _ in range(32):
            if net is None:
                return False
            if ("PIN", port) in self.design.nets.get(net, []):
                return not inverted
            drivers = [inst for inst, pin in self.design.nets.get(net, [])
                       if pin == "Y" and REPEATER.match(self.design.components.get(inst, {}).get("master", ""))]
            if not drivers:
                return False
            inverted ^= bool(INVERTER.match(self.design.components[drivers[0]]["master"]))
            net = self.design.net_of.get((drivers[0], "A"))
        return False

    # TOP
    def check_outline(self):
        die = self.design.die
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        box = (max(xs) - min(xs)) * (max(ys) - min(ys))
        notch = 1 - polygon_area(die) / box
        self.note(f"bounding box {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um, notch {100 * notch:.1f}%")
        low, high = (float(value) for value in self.get("notch_fraction_range").split())
        if not low <= notch <= high:
            self.fault(f"the notch is {100 * notch:.1f}% of the bounding box, outside {100 * low:.0f}% to {100 * high:.0f}%")

    def check_top_blocks(self):
        blocks = {name: component for name, component in self.design.components.items()
                  if component["master"] == self.get("slice_master")}
        expected = self.get_list("slice_orientations")
        for name, orient in expected:
            if name not in blocks:
                self.fault(f"slice {name} is missing")
            elif blocks[name]["orient"] != orient:
                self.fault(f"slice {name} is {blocks[name]['orient']}, expected {orient}")
        row = sorted((self.box(name) for name, _ in expected[1:] if name in blocks), key=lambda box: box[0])
        widest = float(self.get("channel_max"))
        for left, right in zip(row, row[1:]):
            gap = right[0] - left[2]
            self.note(f"channel {gap:.2f} um")
            if gap > widest + 0.001 or gap < 0:
                self.fault(f"channel of {gap:.2f} um between slices, allowed 0 to {widest:.0f}")
        die = self.design.die
        notch_top = sorted({y for _, y in die})[1]
        strip = min(self.box(name)[1] for name, _ in expected[1:] if name in blocks) - notch_top
        self.note(f"strip {strip:.2f} um under slices 1 to 3")
        if strip < float(self.get("strip_height")):
            self.fault(f"the strip under slices 1 to 3 is {strip:.2f} um, below {float(self.get('strip_height')):.0f} um")
        for name, orient in self.get_list("macro_orientations"):
            component = self.design.components.get(name)
            if component is None:
                self.fault(f"macro {name} is missing")
            elif component["orient"] != orient:
                self.fault(f"macro {name} is {component['orient']}, expected {orient}")


def perimeter(points):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--routed", action="store_true", help="a level after its ECO stage, which has no pin bands")
    args = parser.parse_args()

    design = Design(args.def_file)
    sizes = read_sizes(args.lef)
    get, get_list = read_settings(args.settings, args.platform)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    checker = Checker(design, sizes, get, get_list, limits)
    checker.routed = args.routed

    checker.check_placement()
    if get("utilization"):
        checker.check_utilization()
    checker.check_threshold_mix()
    checker.check_macro_legality()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains()
    if get("slice_master"):
        checker.check_outline()
        checker.check_top_blocks()
    else:
        checker.check_keepouts()
        checker.check_slice_macros()

    if checker.faults:
        sys.exit(f"check_floorplan: {len(checker.faults)} faults in {args.def_file}")
    print(f"check_floorplan: {args.def_file} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
