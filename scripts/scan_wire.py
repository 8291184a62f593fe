#!/usr/bin/env python3
import argparse
import heapq
import sys

from routed_def import load, read_lef_pins, terminal_position
from scan_chains import LATCH, REPEATER, SCAN_FLOP


def terminal_role(design, terminal, gate, block_master):
    """'load' or 'source' for a terminal that belongs to a chain link, 'repeater' for a buffer input, else None."""
    inst, pin = terminal
    master = design.components.get(inst, "")
    if inst == "PIN":
        return "load" if pin.startswith("scan_out") else "source" if pin.startswith("scan_in") else None
    if SCAN_FLOP.match(master):
        return "load" if pin == "SI" else "source" if pin == "QN" else None
    if LATCH.match(master):
        return "load" if pin == "D" else "source" if pin == "Q" else None
    if block_master and master == block_master:
        return "load" if pin.startswith("scan_in") else "source" if pin.startswith("scan_out") else None
    if gate and master == gate:
        return "load" if pin == "A" else "source" if pin == "Y" else None
    if REPEATER.match(master):
        return "repeater" if pin == "A" else "source" if pin == "Y" else None
    return None


def scan_nets(design, gate, block_master):
    """Nets whose every terminal is a chain link: scan ports, SI, lockup latches, the scan_out gate, and
    buffers that drive only such nets. A flop output that also feeds logic is left out."""
    roles = {}
    for net, terminals in design.nets.items():
        if design.use.get(net) in ("CLOCK", "POWER", "GROUND"):
            continue
        roles[net] = [(terminal, terminal_role(design, terminal, gate, block_master)) for terminal in terminals]
    found = set()
    changed = True
    while changed:
        changed = False
        for net, terminals in roles.items():
            if net in found:
                continue
            links = 0
            only_scan = True
            for (inst, pin), role in terminals:
                if role == "load":
                    links += 1
                elif role == "repeater":
                    if design.net_of.get((inst, "Y")) in found:
                        links += 1
                    else:
                        only_scan = False
                        break
                elif role != "source":
                    only_scan = False
                    break
            if only_scan and links:
                found.add(net)
                changed = True
    return found


OUTPUTS = ("QN", "Q", "Y", "GCLK", "CON", "SN")


def branch_length(design, cells, net, gate, block_master):
    """Wire of a net that only its chain loads use, on the routed tree from the driver, in um. None
    where the driver, a terminal or the tree cannot be placed."""
    edges = {}
    for points in design.routes.get(net, []):
        for start, end in zip(points, points[1:]):
            if start != end:
                edges[(min(start, end), max(start, end))] = None
    nodes = {point for edge in edges for point in edge}
    if not nodes:
        return None
    # Split every edge at the nodes that lie on it, so that T-junctions join the tree.
    graph = {node: {} for node in nodes}
    for start, end in edges:
        inner = sorted(node for node in nodes if node not in (start, end)
                       and min(start[0], end[0]) <= node[0] <= max(start[0], end[0])
                       and min(start[1], end[1]) <= node[1] <= max(start[1], end[1])
                       and (start[0] == end[0] == node[0] or start[1] == end[1] == node[1]))
        chain = [start] + inner + [end]
        for one, other in zip(chain, chain[1:]):
            length = abs(one[0] - other[0]) + abs(one[1] - other[1])
            graph[one][other] = graph[other][one] = length

    def nearest(position):
        return min(nodes, key=lambda node: abs(node[0] - position[0]) + abs(node[1] - position[1]))

    terminals = design.nets[net]
    drivers = [terminal for terminal in terminals
               if (terminal[0] == "PIN" and terminal[1].startswith("scan_in")) or terminal[1] in OUTPUTS]
    if len(drivers) != 1:
        return None
    positions = {terminal: terminal_position(design, cells, terminal) for terminal in terminals}
    if any(position is None for position in positions.values()):
        return None
    source = nearest(positions[drivers[0]])

    # Shortest paths from the driver, then the edges that each load's path uses.
    distance = {source: 0}
    previous = {}
    queue = [(0, source)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for other, length in graph[node].items():
            if reached + length < distance.get(other, float("inf")):
                distance[other] = reached + length
                previous[other] = node
                heapq.heappush(queue, (reached + length, other))
    users = {}
    for terminal in terminals:
        if terminal == drivers[0]:
            continue
        node = nearest(positions[terminal])
        if node not in distance:
            return None
        scan = terminal_role(design, terminal, gate, block_master) == "load"
        while node != source:
            users.setdefault((node, previous[node]), set()).add(scan)
            node = previous[node]
    return sum(graph[one][other] for (one, other), kinds in users.items() if kinds == {True}) / design.units


def measure(design, gate, block_master, cells=None):
    """Routed wire of the signal nets, clock nets included as sign-off counts them, and of the chain."""
    routed = {net: length for net, length in design.length.items() if design.use.get(net) not in ("POWER", "GROUND")}
    links = scan_nets(design, gate, block_master)
    shared = [net for net, terminals in design.nets.items() if net in routed and net not in links
              and any(terminal_role(design, terminal, gate, block_master) == "load" for terminal in terminals)]
    branches = [branch_length(design, cells, net, gate, block_master) for net in shared] if cells else []
    return {"total": sum(routed.values()), "nets": len(routed), "links": len(links),
            "scan": sum(routed[net] for net in links), "shared": len(shared),
            "shared_length": sum(routed[net] for net in shared),
            "branches": sum(branch for branch in branches if branch is not None),
            "untraced": sum(1 for branch in branches if branch is None)}


def report(name, figures, cells):
    total = figures["total"]
    print(f"{name}: routed wire {total:.0f} um in {figures['nets']} nets")
    print(f"{name}: chain links {figures['scan']:.0f} um in {figures['links']} nets, "
          f"{100 * figures['scan'] / total:.2f}%")
    print(f"{name}: {figures['shared']} nets also feed logic and carry a chain link, {figures['shared_length']:.0f} um "
          f"({100 * (figures['scan'] + figures['shared_length']) / total:.2f}% if all of it were scan)")
    if cells:
        print(f"{name}: their branches to chain loads alone, on the routed tree from the driver, "
              f"{figures['branches']:.0f} um, {100 * (figures['scan'] + figures['branches']) / total:.2f}% with the "
              f"chain links ({figures['untraced']} nets could not be traced)")


def main():
    parser = argparse.ArgumentParser(description="Share of routed wire length in scan chain links.")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--scan-out-gate", default="", help="cell that gates every scan_out at the top")
    parser.add_argument("--block-master", default="", help="hardened block whose chains run through the level")
    parser.add_argument("--block-def", help="routed DEF of the hardened block, counted once for each copy")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, to trace the branches of shared nets")
    parser.add_argument("--limit", type=float, default=0.03)
    args = parser.parse_args()

    design = load(args.def_file, "scan_wire")
    cells = read_lef_pins(args.lef) if args.lef else None
    level = measure(design, args.scan_out_gate, args.block_master, cells)
    if level["total"] <= 0:
        sys.exit(f"scan_wire: {args.def_file} has no routed wire")
    if not level["links"]:
        sys.exit(f"scan_wire: no net of {args.def_file} is a chain link alone, so the share cannot be measured")
    report(args.level, level, cells)

    # The limit holds for the routed block as a whole, the top with every copy of the hardened block.
    whole = dict(level)
    if args.block_def:
        copies = sum(1 for master in design.components.values() if master == args.block_master)
        if not copies:
            sys.exit(f"scan_wire: {args.def_file} holds no {args.block_master}")
        block = measure(load(args.block_def, "scan_wire"), "", "", cells)
        if block["total"] <= 0 or not block["links"]:
            sys.exit(f"scan_wire: {args.block_def} has no routed wire or no chain link")
        report(f"{args.block_master} ({copies} copies)", block, cells)
        for key in ("total", "scan", "branches"):
            whole[key] += copies * block[key]
    name = f"{args.level} with its blocks" if args.block_def else args.level
    # The limit is judged on the nets that serve the chain alone. The branches of shared nets are
    # an estimate, given beside it.
    share = whole["scan"] / whole["total"]
    if cells:
        print(f"{name}: {100 * (whole['scan'] + whole['branches']) / whole['total']:.2f}% with the branches of "
              f"shared nets")
    passed = share < args.limit
    print(f"{'PASS' if passed else 'FAIL'} scan wiring of {name}: chain links {100 * share:.2f}% of routed wire "
          f"(limit {100 * args.limit:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
