#!/usr/bin/env python3
import argparse
import sys

from routed_def import load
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


def measure(design, gate, block_master):
    signal = {net: length for net, length in design.length.items()
              if design.use.get(net) not in ("CLOCK", "POWER", "GROUND")}
    links = scan_nets(design, gate, block_master)
    shared = [net for net, terminals in design.nets.items()
              if net not in links and any(SCAN_FLOP.match(design.components.get(inst, "")) and pin == "SI"
                                          for inst, pin in terminals)]
    return {"total": sum(signal.values()), "nets": len(signal), "links": len(links),
            "scan": sum(signal[net] for net in links), "shared": len(shared),
            "shared_length": sum(signal.get(net, 0) for net in shared),
            "clock": sum(length for net, length in design.length.items() if design.use.get(net) == "CLOCK")}


def main():
    parser = argparse.ArgumentParser(description="Share of routed signal wire length in scan chain links.")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--scan-out-gate", default="", help="cell that gates every scan_out at the top")
    parser.add_argument("--block-master", default="", help="hardened block whose chains run through the level")
    parser.add_argument("--block-def", help="routed DEF of the hardened block, counted once for each copy")
    parser.add_argument("--limit", type=float, default=0.03)
    args = parser.parse_args()

    design = load(args.def_file, "scan_wire")
    level = measure(design, args.scan_out_gate, args.block_master)
    if level["total"] <= 0:
        sys.exit(f"scan_wire: {args.def_file} has no routed signal wire")
    if not level["links"]:
        sys.exit(f"scan_wire: no net of {args.def_file} is a chain link alone, so the share cannot be measured")
    print(f"{args.level}: signal wire {level['total']:.0f} um in {level['nets']} nets "
          f"(clock nets, {level['clock']:.0f} um, left out)")
    print(f"{args.level}: chain links {level['scan']:.0f} um in {level['links']} nets, "
          f"{100 * level['scan'] / level['total']:.2f}%")
    print(f"{args.level}: {level['shared']} nets also feed logic and carry a chain link; their "
          f"{level['shared_length']:.0f} um count as logic (all of it as scan would give "
          f"{100 * (level['scan'] + level['shared_length']) / level['total']:.2f}%)")

    # The limit holds for the routed block as a whole, the top with every copy of the hardened block.
    scan, total = level["scan"], level["total"]
    if args.block_def:
        copies = sum(1 for master in design.components.values() if master == args.block_master)
        if not copies:
            sys.exit(f"scan_wire: {args.def_file} holds no {args.block_master}")
        block = measure(load(args.block_def, "scan_wire"), "", "")
        if block["total"] <= 0 or not block["links"]:
            sys.exit(f"scan_wire: {args.block_def} has no routed signal wire or no chain link")
        print(f"{args.block_master}: chain links {block['scan']:.0f} um of {block['total']:.0f} um, "
              f"{100 * block['scan'] / block['total']:.2f}%, {copies} copies")
        scan += copies * block["scan"]
        total += copies * block["total"]
    share = scan / total
    passed = share < args.limit
    whole = f"{args.level} with its blocks" if args.block_def else args.level
    print(f"{'PASS' if passed else 'FAIL'} scan wiring of {whole}: {100 * share:.2f}% of routed signal wire "
          f"(limit {100 * args.limit:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
