#!/usr/bin/env python3
import argparse
import heapq
import sys

from routed_def import load, read_lef_pins, terminal_position
from scan_chains import LATCH, REPEATER, SCAN_FLOP, is_scan_gate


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
    if is_scan_gate(design, inst, gate):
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


def chain_load(design, terminal, links, gate, block_master):
    """A terminal that serves the chain alone: a chain input, or a buffer that drives a chain-only net."""
    role = terminal_role(design, terminal, gate, block_master)
    if role == "repeater":
        return design.net_of.get((terminal[0], "Y")) in links
    return role == "load"


def driver_of(design, cells, net):
    """The one terminal that drives a net: an input port, or a cell or block pin that its LEF makes an output."""
    drivers = []
    for inst, pin in design.nets[net]:
        if inst == "PIN":
            if design.directions.get(pin) == "INPUT":
                drivers.append((inst, pin))
        elif cells.get(design.components.get(inst, ""), {}).get("directions", {}).get(pin) == "OUTPUT":
            drivers.append((inst, pin))
    return drivers[0] if len(drivers) == 1 else None


def branch_length(design, cells, net, links, gate, block_master):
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
    driver = driver_of(design, cells, net)
    if driver is None:
        return None
    positions = {terminal: terminal_position(design, cells, terminal) for terminal in terminals}
    if any(position is None for position in positions.values()):
        return None
    source = nearest(positions[driver])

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
        if terminal == driver:
            continue
        node = nearest(positions[terminal])
        if node not in distance:
            return None
        scan = chain_load(design, terminal, links, gate, block_master)
        while node != source:
            users.setdefault((node, previous[node]), set()).add(scan)
            node = previous[node]
    return sum(graph[one][other] for (one, other), kinds in users.items() if kinds == {True}) / design.units


def measure(design, gate, block_master, cells):
    """Routed wire of the signal nets, clock nets included as sign-off counts them, and the three kinds of
    wire that exist for the chains alone: chain-only nets, the nets of buffers on shift paths, and the
    branches of nets shared with logic that lead only to chain loads."""
    routed = {net: length for net, length in design.length.items() if design.use.get(net) not in ("POWER", "GROUND")}
    links = scan_nets(design, gate, block_master)
    buffered = set()
    for net in links:
        driver = driver_of(design, cells, net)
        if driver and REPEATER.match(design.components.get(driver[0], "")):
            buffered.add(net)
    shared = [net for net, terminals in design.nets.items() if net in routed and net not in links
              and any(chain_load(design, terminal, links, gate, block_master) for terminal in terminals)]
    branches = {net: branch_length(design, cells, net, links, gate, block_master) for net in shared}
    return {"total": sum(routed.values()), "nets": len(routed),
            "chain": sum(routed.get(net, 0.0) for net in links - buffered), "chain_nets": len(links - buffered),
            "buffered": sum(routed.get(net, 0.0) for net in buffered), "buffered_nets": len(buffered),
            "branches": sum(length for length in branches.values() if length is not None),
            "shared": len(shared), "untraced": sorted(net for net, length in branches.items() if length is None)}


def scan_wire(figures):
    return figures["chain"] + figures["buffered"] + figures["branches"]


def report(name, figures):
    total = figures["total"]

    def share(length):
        return f"{length:.0f} um, {100 * length / total:.2f}%"

    print(f"{name}: routed wire {total:.0f} um in {figures['nets']} nets")
    print(f"{name}: chain-only nets {share(figures['chain'])} in {figures['chain_nets']} nets")
    print(f"{name}: buffers on shift paths {share(figures['buffered'])} in {figures['buffered_nets']} nets")
    print(f"{name}: branches to chain loads on {figures['shared']} nets shared with logic {share(figures['branches'])}")
    print(f"{name}: scan wiring {share(scan_wire(figures))}")


def main():
    parser = argparse.ArgumentParser(description="Share of routed wire length that exists only for the scan chains.")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--scan-out-gate", default="", help="cell that gates every scan_out at the top")
    parser.add_argument("--block-master", default="", help="hardened block whose chains run through the level")
    parser.add_argument("--block-def", help="routed DEF of the hardened block, counted once for each copy")
    parser.add_argument("--lef", action="append", default=[], help="cell and block LEF, for pin positions and directions")
    parser.add_argument("--limit", type=float, default=0.03)
    args = parser.parse_args()

    if not args.lef:
        sys.exit("scan_wire: the branches of shared nets need the cells' LEF (--lef)")
    cells = read_lef_pins(args.lef)
    design = load(args.def_file, "scan_wire")
    level = measure(design, args.scan_out_gate, args.block_master, cells)
    if level["total"] <= 0:
        sys.exit(f"scan_wire: {args.def_file} has no routed wire")
    if not level["chain_nets"]:
        sys.exit(f"scan_wire: no net of {args.def_file} is a chain link alone, so the chains were not found")
    report(args.level, level)
    faults = [f"{args.level}: net {net} carries a chain link and cannot be traced" for net in level["untraced"]]

    # The limit holds for the routed block as a whole, the top with every copy of the hardened block.
    judged = (args.level, level)
    if args.block_def:
        copies = sum(1 for master in design.components.values() if master == args.block_master)
        if not copies:
            sys.exit(f"scan_wire: {args.def_file} holds no {args.block_master}")
        block = measure(load(args.block_def, "scan_wire"), "", "", cells)
        if block["total"] <= 0 or not block["chain_nets"]:
            sys.exit(f"scan_wire: {args.block_def} has no routed wire or no chain link")
        report(f"{args.block_master} (each of {copies} copies)", block)
        faults += [f"{args.block_master}: net {net} carries a chain link and cannot be traced"
                   for net in block["untraced"]]
        whole = {key: level[key] + copies * block[key] for key in ("total", "chain", "buffered", "branches")}
        name = f"{args.level} with its {copies} blocks"
        print(f"{name}: scan wiring {scan_wire(whole):.0f} um of {whole['total']:.0f} um, "
              f"{100 * scan_wire(whole) / whole['total']:.2f}%")
        judged = (name, whole)

    name, figures = judged
    share = scan_wire(figures) / figures["total"]
    if share >= args.limit:
        faults.append(f"scan wiring of {name} is {100 * share:.2f}% of routed wire, limit {100 * args.limit:.0f}%")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{'FAIL' if faults else 'PASS'} scan wiring of {name}: {100 * share:.2f}% of routed wire "
          f"(limit {100 * args.limit:.0f}%)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
