"""Fault universe, collapsing and the classes that follow from the scan structure alone."""
from collections import defaultdict
from itertools import product

from model import BUF
from netlist import evaluate, fail, parse_function


class Faults:
    def __init__(self, model):
        self.model = model
        self.map_chains()
        self.trace_paths()
        self.trace_scan_enable()
        self.universe()
        self.collapse()
        self.classify_structure()

    # CHAINS
    def map_chains(self):
        model = self.model
        self.chain_flops = []
        for number, chain in enumerate(model.chains):
            members = []
            for position, (path, inverted) in enumerate(chain["flops"]):
                if any(model.leaves[leaf][1] == path for leaf in model.spare):
                    fail(f"chain {chain['in']} flop {position} {path} is a spare cell")
                if path not in model.flop_index:
                    fail(f"chain {chain['in']} flop {position} {path} is not a flop of the netlist")
                flop = model.flops[model.flop_index[path]]
                flop.update(chain=number, position=position, inverted=inverted)
                members.append(model.flop_index[path])
            self.chain_flops.append(members)
        self.lockups = {path for chain in model.chains for _, path in chain["lockups"]}

    def trace_back(self, net, stop_leaf, stop_pin, chain, position):
        """Sites and inversions from a net back to a flop output or a scan_in port."""
        model = self.model
        sites = []
        parity = 0
        for _ in range(1000):
            source = model.driver[net]
            if source is None:
                fail(f"chain {chain['in']} position {position}: scan path is undriven")
            if source[0] == "port":
                if stop_leaf is not None or source[1] != chain["in"]:
                    fail(f"chain {chain['in']} position {position}: scan path starts at port {source[1]}")
                return sites, parity
            _, leaf, pin, _ = source
            if leaf == stop_leaf and pin == stop_pin:
                sites.append((leaf, pin))
                return sites, parity
            cell, path, pins = model.leaves[leaf]
            info = model.library[cell]
            if model.buffer_output(leaf) is not None:
                inverting, net = model.buffer_input(leaf)
                input_pin = [p for p, d in info["pins"].items() if d["direction"] == "input"][0]
                sites += [(leaf, pin), (leaf, input_pin)]
                parity ^= inverting
            elif info["latch"] and path in self.lockups:
                sites += [(leaf, pin), (leaf, "D")]
                net = pins["D"][0]
            else:
                fail(f"chain {chain['in']} position {position}: scan path meets {path} ({cell}) "
                     f"where the chain definition has no cell")
        fail(f"chain {chain['in']} position {position}: scan path does not end")

    def trace_paths(self):
        model = self.model
        self.path_sites = set()
        self.scan_out_gates = {}
        for number, chain in enumerate(model.chains):
            previous = None
            parity = 0
            for position, flop_number in enumerate(self.chain_flops[number]):
                flop = model.flops[flop_number]
                leaf = flop["leaf"]
                pins = model.leaves[leaf][2]
                if "SI" not in pins:
                    fail(f"{flop['path']} has no scan input")
                stop = (previous, "QN") if previous is not None else (None, None)
                sites, inversion = self.trace_back(pins["SI"][0], stop[0], stop[1], chain, position)
                self.path_sites.update(sites)
                self.path_sites.add((leaf, "SI"))
                parity ^= inversion ^ 1
                if parity != flop["inverted"]:
                    fail(f"chain {chain['in']} position {position}: inversion {parity} against the "
                         f"definition's {int(flop['inverted'])}")
                previous = leaf
            # the port gate: one input from the last flop, the other from scan_en
            out_net = next(net for bit, direction, net in model.ports if bit == chain["out"])
            source = model.driver[out_net]
            while source is not None and source[0] == "cell" and model.buffer_output(source[1]) is not None:
                leaf = source[1]
                cell = model.leaves[leaf][0]
                input_pin = [p for p, d in model.library[cell]["pins"].items() if d["direction"] == "input"][0]
                self.path_sites.update({(leaf, source[2]), (leaf, input_pin)})
                inverting, out_net = model.buffer_input(leaf)
                parity ^= inverting
                source = model.driver[out_net]
            if source is None or source[0] != "cell":
                fail(f"{chain['out']} is not driven by a cell")
            gate = source[1]
            cell, path, pins = model.leaves[gate]
            self.path_sites.add((gate, source[2]))
            found = None
            for pin in [p for p, d in model.library[cell]["pins"].items() if d["direction"] == "input"]:
                try:
                    sites, inversion = self.trace_back_quiet(pins[pin][0], previous, "QN")
                except ValueError:
                    continue
                found = pin
                self.path_sites.update(sites)
                self.path_sites.add((gate, pin))
                parity ^= inversion
            if found is None:
                fail(f"{chain['out']}: no input of {path} comes from the last flop")
            if parity != chain["inverting"]:
                fail(f"chain {chain['in']}: scan_out inversion {parity} against the definition")
            others = [p for p in pins if p != found and model.library[cell]["pins"][p]["direction"] == "input"]
            self.scan_out_gates[gate] = (number, others)

    def trace_back_quiet(self, net, stop_leaf, stop_pin):
        model = self.model
        sites, parity = [], 0
        for _ in range(1000):
            source = model.driver[net]
            if source is None or source[0] != "cell":
                raise ValueError
            _, leaf, pin, _ = source
            if leaf == stop_leaf and pin == stop_pin:
                sites.append((leaf, pin))
                return sites, parity
            if model.leaves[leaf][1] in self.lockups:
                sites += [(leaf, pin), (leaf, "D")]
                net = model.leaves[leaf][2]["D"][0]
                continue
            if model.buffer_output(leaf) is None:
                raise ValueError
            cell = model.leaves[leaf][0]
            input_pin = [p for p, d in model.library[cell]["pins"].items() if d["direction"] == "input"][0]
            sites += [(leaf, pin), (leaf, input_pin)]
            inverting, net = model.buffer_input(leaf)
            parity ^= inverting
        raise ValueError

    # SCAN ENABLE
    def trace_scan_enable(self):
        """Buffers of the scan_en tree, and the scan-enable and port-gate pins it reaches."""
        model = self.model
        start = next(net for bit, direction, net in model.ports if bit == "scan_en")
        self.se_tree = {}          # site -> list of (kind, item, parity from site)
        tree_children = defaultdict(list)
        self.se_tree_cells = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in model.loads[net]:
                if load[0] != "cell":
                    continue
                _, leaf, pin, _ = load
                follower = model.buffer_output(leaf)
                if follower is not None:
                    self.se_tree_cells.add(leaf)
                    stack.append(follower)
        self.se_nets = seen

        def leaves_from(net, parity, found):
            for load in model.loads[net]:
                if load[0] != "cell":
                    continue
                _, leaf, pin, _ = load
                leaves_of_pin(leaf, pin, parity, found)

        def leaves_of_pin(leaf, pin, parity, found):
            if leaf in self.se_tree_cells:
                inverting, _ = model.buffer_input(leaf)
                leaves_from(model.buffer_output(leaf), parity ^ inverting, found)
            elif pin == "SE" and model.library[model.leaves[leaf][0]]["ff"]:
                found.append(("flop", leaf, parity))
            elif model.library[model.leaves[leaf][0]]["pins"][pin].get("icg_role") == "test":
                found.append(("icg", leaf, parity))
            elif leaf in self.scan_out_gates and pin in self.scan_out_gates[leaf][1]:
                found.append(("gate", leaf, parity))

        self.se_sites = {}
        for leaf in self.se_tree_cells:
            cell, path, pins = model.leaves[leaf]
            info = model.library[cell]
            input_pin = [p for p, d in info["pins"].items() if d["direction"] == "input"][0]
            output_pin = [p for p, d in info["pins"].items() if d["direction"] == "output"][0]
            inverting, _ = model.buffer_input(leaf)
            found = []
            leaves_from(pins[output_pin][0], 0, found)
            self.se_sites[(leaf, output_pin)] = found
            self.se_sites[(leaf, input_pin)] = [(kind, item, parity ^ inverting) for kind, item, parity in found]
        for net in seen:
            for load in model.loads[net]:
                if load[0] != "cell":
                    continue
                _, leaf, pin, _ = load
                if leaf in self.se_tree_cells:
                    continue
                found = []
                leaves_of_pin(leaf, pin, 0, found)
                if found:
                    self.se_sites[(leaf, pin)] = found

    # UNIVERSE
    def universe(self):
        model = self.model
        self.sites = []
        for leaf, (cell, path, pins) in enumerate(model.leaves):
            info = model.library[cell]
            if leaf not in model.state_of and not info["latch"] and not info["icg"] and \
                    not any(d["function"] for d in info["pins"].values()):
                continue
            for pin, data in info["pins"].items():
                if data["direction"] in ("input", "output"):
                    self.sites.append((leaf, pin))
        self.site_index = {site: number for number, site in enumerate(self.sites)}

    def node_of(self, site):
        model = self.model
        if site in model.pin_node:
            return model.pin_node[site]
        return model.out_node.get(site)

    def collapse(self):
        model = self.model
        parent = list(range(2 * len(self.sites)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        def key(site, value):
            return 2 * self.site_index[site] + value

        tables = {}
        for leaf, (cell, path, pins) in enumerate(model.leaves):
            info = model.library[cell]
            if info["ff"] or info["latch"] or info["icg"]:
                continue
            outputs = [p for p, d in info["pins"].items() if d["direction"] == "output"]
            if len(outputs) != 1 or not info["pins"][outputs[0]]["function"]:
                continue
            output = outputs[0]
            if cell not in tables:
                inputs = [p for p, d in info["pins"].items() if d["direction"] == "input"]
                tree = parse_function(info["pins"][output]["function"])
                pairs = []
                for pin in inputs:
                    others = [p for p in inputs if p != pin]
                    for value in (0, 1):
                        results = set()
                        for combination in product((0, 1), repeat=len(others)):
                            values = dict(zip(others, combination))
                            values[pin] = value
                            results.add(evaluate(tree, values))
                        if len(results) == 1:
                            pairs.append((pin, value, results.pop()))
                tables[cell] = pairs
            for pin, value, result in tables[cell]:
                union(key((leaf, pin), value), key((leaf, output), result))
        # a stem with one branch
        for net, source in enumerate(model.driver):
            if source is None or source[0] != "cell" or len(model.loads[net]) != 1:
                continue
            load = model.loads[net][0]
            if load[0] != "cell":
                continue
            stem, branch = (source[1], source[2]), (load[1], load[2])
            if stem in self.site_index and branch in self.site_index:
                for value in (0, 1):
                    union(key(stem, value), key(branch, value))
        classes = defaultdict(list)
        for item in range(len(parent)):
            classes[find(item)].append(item)
        self.classes = []
        for root in sorted(classes):
            members = classes[root]
            with_node = [item for item in members if self.node_of(self.sites[item // 2]) is not None]
            representative = min(with_node) if with_node else min(members)
            self.classes.append({"members": members, "site": representative // 2, "value": representative % 2})

    # STRUCTURAL CLASSES
    def classify_structure(self):
        model = self.model
        chain_leaves = {model.flops[f]["leaf"] for members in self.chain_flops for f in members}
        lockup_leaves = {leaf for leaf, (cell, path, pins) in enumerate(model.leaves) if path in self.lockups}
        self.se_groups = []
        group_index = {}
        for item in self.classes:
            item["kind"] = "frame"
            item["reason"] = "-"
            item["se_group"] = -1
            sites = [(self.sites[member // 2], member % 2) for member in item["members"]]
            if all(site[0] in model.spare for site, _ in sites):
                item["kind"] = "UD"
                item["reason"] = "spare"
                continue
            if any(site in self.path_sites for site, _ in sites):
                item["kind"] = "DS"
                item["reason"] = "scan_path"
                continue
            clock = [(site, value) for site, value in sites if self.is_clock_site(site)]
            if clock:
                site, value = clock[0]
                stopped, opaque, transparent = self.clock_effect(site, value)
                if stopped & chain_leaves:
                    item["kind"] = "DS"
                    item["reason"] = "clock_stops_chain"
                elif opaque & lockup_leaves:
                    # the latch keeps an unknown value, which a simulation from X cannot show
                    item["kind"] = "PT"
                    item["reason"] = "lockup_held_opaque"
                elif transparent and not stopped and not opaque:
                    item["kind"] = "UD"
                    item["reason"] = "lockup_held_transparent"
                else:
                    item["kind"] = "AU"
                    item["reason"] = "clock_outside_chains"
                continue
            node = self.node_of(self.sites[item["site"]])
            if node is None:
                item["kind"] = "UD"
                item["reason"] = "unused_pin"
                continue
            for site, value in sites:
                if site not in self.se_sites:
                    continue
                forced = [(kind, leaf) for kind, leaf, parity in self.se_sites[site] if value ^ parity == 0]
                if any(kind == "gate" for kind, _ in forced):
                    item["kind"] = "DS"
                    item["reason"] = "scan_out_gate_closed"
                    break
                # A clock gate that the fault closes in shift holds its flops while ENA is low, which
                # the flush rule does not follow, so such faults go to the capture frame.
                if any(kind == "icg" for kind, _ in forced):
                    break
                flops = tuple(sorted(model.flop_index[model.leaves[leaf][1]] for kind, leaf in forced
                                     if kind == "flop" and leaf in chain_leaves))
                if flops:
                    if flops not in group_index:
                        group_index[flops] = len(self.se_groups)
                        self.se_groups.append(flops)
                    item["se_group"] = group_index[flops]
                    break

    def is_clock_site(self, site):
        model = self.model
        leaf, pin = site
        if site in model.clock_pin:
            return True
        info = model.library[model.leaves[leaf][0]]
        if info["icg"]:
            return info["pins"][pin].get("icg_role") in ("clock", "out")
        follower = model.buffer_output(leaf)
        return follower is not None and follower in model.clock_nets

    def clock_effect(self, site, value):
        """Flops stopped, lockups held opaque and lockups held transparent by a stuck clock site."""
        model = self.model
        leaf, pin = site
        stopped, opaque, transparent = set(), set(), set()
        info = model.library[model.leaves[leaf][0]]
        pins = model.leaves[leaf][2]

        def sink(leaf, constant):
            sink_info = model.library[model.leaves[leaf][0]]
            if sink_info["ff"]:
                stopped.add(leaf)
            elif sink_info["latch"]:
                enable = parse_function(sink_info["latch"]["enable"])
                open_level = evaluate(enable, {"CLK": constant}) if constant is not None else None
                (transparent if open_level == 1 else opaque).add(leaf)
            elif sink_info["icg"]:
                out = [p for p, d in sink_info["pins"].items() if d.get("icg_role") == "out"][0]
                if out in model.leaves[leaf][2]:
                    spread(model.leaves[leaf][2][out][0], 0 if constant == 0 else None)
            else:
                stopped.add(leaf)

        def spread(net, constant):
            for load in model.loads[net]:
                if load[0] != "cell":
                    continue
                _, follower, follower_pin, _ = load
                if (follower, follower_pin) in model.clock_pin:
                    sink(follower, constant)
                elif model.buffer_output(follower) is not None:
                    inverting, _ = model.buffer_input(follower)
                    spread(model.buffer_output(follower), None if constant is None else constant ^ inverting)

        if site in model.clock_pin:
            sink(leaf, value)
        elif info["icg"]:
            out = [p for p, d in info["pins"].items() if d.get("icg_role") == "out"][0]
            if out in pins:
                spread(pins[out][0], value if pin == out else (0 if value == 0 else None))
        else:
            output = model.buffer_output(leaf)
            inverting, _ = model.buffer_input(leaf)
            is_input = info["pins"][pin]["direction"] == "input"
            spread(output, value ^ inverting if is_input else value)
        return stopped, opaque, transparent
