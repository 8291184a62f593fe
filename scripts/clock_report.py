#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys

SEQUENTIAL = ("SDFH", "DFF", "DLL", "ICG")
FLOPS = ("SDFH", "DFF")


def plain(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions, blocks


def read_def(path):
    text = open(path).read()
    masters = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section, re.M):
        masters[plain(match.group(1))] = match.group(2)
    ports = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+).*?DIRECTION (\w+)", entry, re.S)
        if match:
            ports[plain(match.group(1))] = (plain(match.group(2)), match.group(3))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[plain(match.group(1))] = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return masters, ports, nets


def port_registers(def_path, lef_paths, static_ports):
    directions, blocks = read_lef_pins(lef_paths)
    masters, ports, nets = read_def(def_path)
    pins_of = collections.defaultdict(list)
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN":
                pins_of[inst].append((pin, net))

    def sequential(inst):
        master = masters.get(inst, "")
        return master.startswith(SEQUENTIAL) or master in blocks

    found = set()
    forward = [net for port, (net, direction) in ports.items() if direction == "INPUT" and port not in static_ports]
    backward = [net for port, (net, direction) in ports.items() if direction == "OUTPUT"]
    for nets_to_walk, wanted in ((forward, "INPUT"), (backward, "OUTPUT")):
        seen = set()
        while nets_to_walk:
            net = nets_to_walk.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    continue
                if directions.get(masters.get(inst), {}).get(pin) != wanted:
                    continue
                if sequential(inst):
                    found.add(inst)
                    continue
                other = "OUTPUT" if wanted == "INPUT" else "INPUT"
                for next_pin, next_net in pins_of[inst]:
                    if directions.get(masters[inst], {}).get(next_pin) == other:
                        nets_to_walk.append(next_net)
    return found


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of a clock tree, by corner.")
    parser.add_argument("arrivals", help="TSV of clock arrivals from flow/clock_arrivals.tcl")
    parser.add_argument("--def", dest="def_path", help="placed DEF, to find the registers on port paths")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--static", nargs="*", default=[], help="inputs that are not timed ports (clocks, scan_en, ...)")
    parser.add_argument("--max-skew", type=float, help="ps, largest spread of the flops")
    parser.add_argument("--port-window", type=float, help="ps, largest offset of a port register from the mean")
    parser.add_argument("--macro-window", type=float, help="ps, largest offset of a macro clock pin from the mean")
    args = parser.parse_args()

    rows = collections.defaultdict(dict)
    cells = {}
    for row in csv.DictReader(open(args.arrivals), delimiter="\t"):
        pin = plain(row["pin"])
        rows[row["corner"]][pin] = (float(row["early"]) + float(row["late"])) / 2
        cells[pin] = row["cell"]
    if not rows:
        sys.exit(f"clock_report.py: {args.arrivals} holds no arrivals")

    at_ports = set()
    if args.def_path:
        at_ports = port_registers(args.def_path, args.lef, set(args.static))

    failures = []
    print(f"{'corner':<8}{'flops':>7}{'min':>9}{'mean':>9}{'max':>9}{'skew':>8}{'macros':>8}{'macro off':>11}"
          f"{'ports':>7}{'port off':>10}")
    for corner, pins in sorted(rows.items()):
        flops = {pin: time for pin, time in pins.items() if cells[pin].startswith(FLOPS)}
        macros = {pin: time for pin, time in pins.items() if not cells[pin].startswith(SEQUENTIAL)}
        if not flops:
            sys.exit(f"clock_report.py: no flop clock pins at {corner}")
        mean = statistics.mean(flops.values())
        skew = max(flops.values()) - min(flops.values())
        macro_offset = max((time - mean for time in macros.values()), key=abs, default=0.0)
        offsets = [(abs(time - mean), pin) for pin, time in flops.items() if pin.rpartition("/")[0] in at_ports]
        port_offset, port_pin = max(offsets, default=(0.0, ""))
        print(f"{corner:<8}{len(flops):>7}{min(flops.values()):>9.1f}{mean:>9.1f}{max(flops.values()):>9.1f}"
              f"{skew:>8.1f}{len(macros):>8}{macro_offset:>+11.1f}{len(offsets):>7}{port_offset:>10.1f}")
        if port_pin:
            print(f"        farthest port register {port_pin}")
        if args.max_skew is not None and skew > args.max_skew:
            failures.append(f"{corner}: skew {skew:.1f} ps over {args.max_skew}")
        if args.macro_window is not None and abs(macro_offset) > args.macro_window:
            failures.append(f"{corner}: a macro clock pin {macro_offset:.1f} ps from the mean, over {args.macro_window}")
        if args.port_window is not None and port_offset > args.port_window:
            failures.append(f"{corner}: {port_pin} {port_offset:.1f} ps from the mean, over {args.port_window}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
