"""Gate graph of one capture frame, fault sites, collapsing and the structural fault classes."""
import re
from collections import defaultdict
from pathlib import Path

from netlist import base_name, fail, flatten, parse_function, read_liberty, read_verilog, variables, evaluate

SRC, C0, C1, BUF, INV, AND, OR, XOR, NAND, NOR, XNOR = range(11)
CLOCK_PORTS = ("clk", "hclk", "tck")
TAP_PORTS = ("tms", "tdi", "trst_n")
RESET_PORTS = ("rst_n", "hresetn")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)", re.IGNORECASE)
SPARE = re.compile(r"(^|/)spare_[^/]*$")


def read_chains(path):
    """Chains of a definition file: port bit, inversion to scan_out and flops with their parity."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    chains, current = [], None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#") or words[0] in ("level", "chains", "segment"):
            continue
        if words[0] == "chain":
            bit = re.fullmatch(r"scan_in\[(\d+)\]", words[1])
            if len(words) != 9 or not bit or words[3] != "length" or words[7] != "inverting":
                fail(f"{where}: unparsed chain line")
            current = {"bit": int(bit.group(1)), "in": words[1], "out": words[2], "length": int(words[4]),
                       "inverting": words[8] == "yes", "flops": [], "lockups": []}
            chains.append(current)
        elif words[0] == "flop" and current is not None and len(words) == 6:
            if int(words[1]) != len(current["flops"]):
                fail(f"{where}: flop {words[1]} out of order")
            current["flops"].append((words[2], words[5] == "inverted"))
        elif words[0] == "lockup" and current is not None and len(words) == 6:
            current["lockups"].append((int(words[2]), words[3]))
        elif words[0] == "end" and current is not None:
            if len(current["flops"]) != current["length"]:
                fail(f"{where}: chain {current['in']} lists {len(current['flops'])} flops for length "
                     f"{current['length']}")
            current = None
        else:
            fail(f"{where}: unparsed line")
    if not chains or current is not None:
        fail(f"{path} defines no complete chain")
    return chains


def read_tap(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    length, scan_mode = None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "ir_length":
            length = int(words[1])
        elif len(words) >= 2 and words[1] == "SCAN_MODE":
            scan_mode = int(words[0], 16)
    if length is None or scan_mode is None:
        fail(f"{path}: no ir_length or no SCAN_MODE opcode")
    return length, scan_mode


class Model:
    def __init__(self, netlists, top, liberty, chains_path, tap_path, defs=()):
        modules = read_verilog(netlists)
        if top not in modules:
            fail(f"no module {top} in {netlists}")
        used = set()
        for module in modules.values():
            for cell, _, _ in module["instances"]:
                if cell not in modules:
                    used.add(cell)
        library = read_liberty(liberty, used)
        missing = sorted(cell for cell in used if cell not in library)
        if missing:
            fail(f"no Liberty cell for {', '.join(missing[:5])}")
        self.library = library
        self.leaves, self.net_names, self.ports = flatten(modules, top)
        self.spare = {index for index, (_, path, _) in enumerate(self.leaves) if SPARE.search(path)}
        self.chains = read_chains(chains_path)
        self.ir_length, self.scan_mode = read_tap(tap_path)
        self.physical = self.count_physical(defs)
        self.nodes = []
        self.build()

    # PHYSICAL CELLS
    @staticmethod
    def count_physical(defs):
        """Fill, tap and decap cells of the layouts, with each DEF's copies at the top."""
        counts = defaultdict(int)
        for path, copies in defs:
            if not Path(path).is_file():
                fail(f"{path} does not exist")
            inside = False
            with open(path) as handle:
                for line in handle:
                    if line.startswith("COMPONENTS"):
                        inside = True
                    elif line.startswith("END COMPONENTS"):
                        break
                    elif inside and line.lstrip().startswith("-"):
                        words = line.split()
                        if len(words) > 2 and PHYSICAL.match(words[2]):
                            counts[words[2]] += copies
        return dict(counts)

    # GRAPH
    def node(self, op, fanins=()):
        self.nodes.append((op, tuple(fanins)))
        return len(self.nodes) - 1

    def emit(self, tree, names):
        kind = tree[0]
        if kind == "var":
            if tree[1] not in names:
                fail(f"function names unknown pin {tree[1]}")
            return names[tree[1]]
        if kind == "const":
            return self.const1 if tree[1] else self.const0
        if kind == "not":
            return self.node(INV, [self.emit(tree[1], names)])
        op = {"and": AND, "or": OR, "xor": XOR}[kind]
        return self.node(op, [self.emit(item, names) for item in tree[1]])

    def build(self):
        library = self.library
        self.const0 = self.node(C0)
        self.const1 = self.node(C1)
        net_count = len(self.net_names)
        driver = [None] * net_count
        loads = [[] for _ in range(net_count)]
        self.sources = []
        for bit, direction, net in self.ports:
            if direction == "input":
                driver[net] = ("port", bit)
            else:
                loads[net].append(("port", bit))
        self.cells = []
        spare_outputs = {}
        for index, (cell, path, pins) in enumerate(self.leaves):
            info = library[cell]
            for pin, nets in pins.items():
                if pin not in info["pins"]:
                    fail(f"{path}: {cell} has no pin {pin}")
                direction = info["pins"][pin]["direction"]
                if index in self.spare:
                    # a spare cell stays out of the graph: its inputs load nothing and its outputs drive nothing
                    if direction == "output":
                        spare_outputs.update((net, f"{path}/{pin}") for net in nets)
                    continue
                for bit, net in enumerate(nets):
                    if direction == "output":
                        if driver[net] is not None:
                            fail(f"net {self.net_names[net]} has two drivers")
                        driver[net] = ("cell", index, pin, bit)
                    elif direction == "input":
                        loads[net].append(("cell", index, pin, bit))
        for net, pin in sorted(spare_outputs.items()):
            if loads[net] or driver[net] is not None:
                fail(f"spare cell pin {pin} is on net {self.net_names[net]}, which other pins use")
        self.driver, self.loads = driver, loads

        # net nodes of sources, filled as cells are built
        self.net_node = [None] * net_count
        self.source_kind = {}
        for bit, direction, net in self.ports:
            if direction == "input":
                kind = "pi_data"
                name = re.sub(r"\[\d+\]$", "", bit)
                if bit in CLOCK_PORTS:
                    kind = "pi_clock"
                elif name == "scan_in":
                    kind = "pi_scan_in"
                elif bit == "scan_en":
                    kind = "pi_scan_en"
                elif bit in TAP_PORTS:
                    kind = "pi_tap"
                elif bit in RESET_PORTS:
                    kind = "pi_reset"
                node = self.node(SRC)
                self.net_node[net] = node
                self.sources.append((node, kind, bit))
        self.macro_inputs = []
        self.macro_clock_pins = []
        for index, (cell, path, pins) in enumerate(self.leaves):
            info = library[cell]
            if index in self.spare:
                continue
            if info["ff"] or info["latch"] or info["icg"] or any(p["function"] for p in info["pins"].values()):
                continue
            for pin, nets in pins.items():
                direction = info["pins"][pin]["direction"]
                for bit, net in enumerate(nets):
                    if direction == "output":
                        node = self.node(SRC)
                        self.net_node[net] = node
                        self.sources.append((node, "macro_out", f"{path}/{pin}[{bit}]"))
        # state nodes before logic, so that loops through flops are cut
        self.flops = []
        self.state_of = {}
        for index, (cell, path, pins) in enumerate(self.leaves):
            info = library[cell]
            if info["ff"] and index not in self.spare:
                node = self.node(SRC)
                self.state_of[index] = node
        # every other net gets its node when its driver is built; undriven nets are unknown
        self.pin_node = {}
        self.out_node = {}
        order = self.topological()
        for index in order:
            self.build_cell(index)
        for net in range(net_count):
            if self.net_node[net] is None:
                self.net_node[net] = self.node(SRC)
                self.sources.append((self.net_node[net], "undriven", self.net_names[net]))
        self.resolve_pins()
        self.build_flops()

    def topological(self):
        """Cells in an order where each combinational cell follows the drivers of its inputs."""
        library = self.library
        known = set(n for n in range(len(self.net_names)) if self.net_node[n] is not None)
        sequential_outputs = []
        waiting = defaultdict(list)
        needs = {}
        ready = []
        for index, (cell, path, pins) in enumerate(self.leaves):
            if index in self.spare:
                continue
            info = library[cell]
            combinational = not (info["ff"] or info["latch"] or info["icg"]) and \
                any(p["function"] for p in info["pins"].values() if p["direction"] == "output")
            if not combinational:
                ready.append(index)
                continue
            inputs = set()
            for pin, nets in pins.items():
                if info["pins"][pin]["direction"] == "input":
                    inputs.update(net for net in nets if net not in known)
            needs[index] = len(inputs)
            for net in inputs:
                waiting[net].append(index)
            if not inputs:
                ready.append(index)
        order = []
        done = set()
        while ready:
            index = ready.pop()
            if index in done:
                continue
            done.add(index)
            order.append(index)
            cell, path, pins = self.leaves[index]
            info = library[cell]
            for pin, nets in pins.items():
                if info["pins"][pin]["direction"] != "output":
                    continue
                for net in nets:
                    if net in known:
                        continue
                    known.add(net)
                    for follower in waiting.pop(net, []):
                        needs[follower] -= 1
                        if needs[follower] == 0:
                            ready.append(follower)
        # cells on undriven nets or in combinational loops
        self.unordered = [index for index in range(len(self.leaves)) if index not in done and index not in self.spare]
        return order + self.unordered

    def input_node(self, net):
        node = self.net_node[net]
        if node is None:
            # an input whose driver comes later in a loop or is undriven: a placeholder resolved later
            node = self.node(BUF, [-1 - net])
        return node

    def build_cell(self, index):
        cell, path, pins = self.leaves[index]
        info = self.library[cell]
        if not (info["ff"] or info["latch"] or info["icg"] or any(p["function"] for p in info["pins"].values())):
            for pin, nets in pins.items():
                if info["pins"][pin]["direction"] == "input" and not info["pins"][pin]["clock"]:
                    for net in nets:
                        self.macro_inputs.append((net, f"{path}/{pin}"))
                elif info["pins"][pin]["direction"] == "input":
                    self.macro_clock_pins.append((index, pin))
            return
        names = {}
        for pin, nets in pins.items():
            if info["pins"][pin]["direction"] == "input":
                pin_node = self.node(BUF, [self.input_node(nets[0])])
                self.pin_node[(index, pin)] = pin_node
                names[pin] = pin_node
        for pin, data in info["pins"].items():
            if data["direction"] == "input" and pin not in names:
                names[pin] = self.node(SRC)
                self.sources.append((names[pin], "undriven", f"{path}/{pin}"))
                self.pin_node[(index, pin)] = names[pin]
        if info["ff"]:
            state = self.state_of[index]
            first, second = info["ff"]["vars"][:2]
            names[first] = state
            names[second] = self.node(INV, [state])
        elif info["latch"]:
            data = self.emit(parse_function(info["latch"]["data_in"]), names)
            first, second = info["latch"]["vars"][:2]
            names[first] = data
            names[second] = self.node(INV, [data])
        for pin, data in info["pins"].items():
            if data["direction"] != "output":
                continue
            if info["icg"]:
                if pin in pins:
                    self.net_node[pins[pin][0]] = self.node(SRC)
                    self.sources.append((self.net_node[pins[pin][0]], "gated_clock", f"{path}/{pin}"))
                continue
            function = data["function"]
            if function is None:
                fail(f"{cell}: output {pin} has no function")
            mark = len(self.nodes)
            root = self.emit(parse_function(function), names)
            if root < mark:
                root = self.node(BUF, [root])
            self.out_node[(index, pin)] = root
            if pin in pins:
                self.net_node[pins[pin][0]] = root
        self.cells.append(index)

    def resolve_pins(self):
        for position, (op, fanins) in enumerate(self.nodes):
            if op == BUF and fanins and fanins[0] < 0:
                self.nodes[position] = (BUF, (self.net_node[-1 - fanins[0]],))

    # SEQUENTIAL CELLS AND CLOCKS
    def build_flops(self):
        library = self.library
        self.clock_pin = set()
        for index, (cell, path, pins) in enumerate(self.leaves):
            if index in self.spare:
                continue
            info = library[cell]
            for pin, data in info["pins"].items():
                if data["direction"] == "input" and (data["clock"] or data.get("icg_role") == "clock"):
                    self.clock_pin.add((index, pin))
        self.icg_enable = {}
        for index, (cell, path, pins) in enumerate(self.leaves):
            info = library[cell]
            if info["icg"] and index not in self.spare:
                if info["icg"] != "latch_posedge_precontrol":
                    fail(f"{path}: clock gate kind {info['icg']} is not modelled")
                parts = [self.pin_node[(index, pin)] for pin, data in info["pins"].items()
                         if data.get("icg_role") in ("enable", "test")]
                self.icg_enable[index] = self.node(OR, parts)
        self.clock_nets = self.find_clock_nets()
        self.flop_index = {}
        for index, (cell, path, pins) in enumerate(self.leaves):
            info = library[cell]
            if not info["ff"] or index in self.spare:
                continue
            ff = info["ff"]
            names = {pin: self.pin_node[(index, pin)] for pin in info["pins"] if (index, pin) in self.pin_node}
            first, second = ff["vars"][:2]
            state = self.state_of[index]
            names[first] = state
            names[second] = self.node(INV, [state])
            data = self.emit(parse_function(ff["next_state"]), names)
            clear = self.emit(parse_function(ff["clear"]), names) if "clear" in ff else None
            preset = self.emit(parse_function(ff["preset"]), names) if "preset" in ff else None
            if clear is not None and preset is not None and ff.get("clear_preset_var1", "L") != "L":
                fail(f"{cell}: clear and preset together give {ff.get('clear_preset_var1')}, not modelled")
            clocked = ff["clocked_on"].strip()
            negative = clocked.startswith("!")
            clock_pin = clocked.lstrip("!").strip()
            port, parity, gates = self.trace_clock(index, clock_pin)
            enable = None
            if gates:
                enable = gates[0] if len(gates) == 1 else self.node(AND, gates)
            captured = data
            if enable is not None:
                # A gate whose enable is unknown gives an unknown pulse, in which the cell models turn
                # the flop to X as soon as its D moves, so the flop is unknown even where D equals it.
                disabled = self.node(INV, [enable])
                captured = self.node(OR, [self.node(AND, [enable, data]), self.node(AND, [disabled, state])])
                captured = self.node(XOR, [captured, self.node(AND, [enable, disabled])])
            if preset is not None:
                captured = self.node(OR, [preset, captured])
            if clear is not None:
                captured = self.node(AND, [self.node(INV, [clear]), captured])
            outputs = [pin for pin, item in info["pins"].items() if item["direction"] == "output"]
            if len(outputs) != 1 or info["pins"][outputs[0]]["function"] != first:
                fail(f"{cell}: a flop is modelled with one output that shows its state")
            self.flop_index[path] = len(self.flops)
            self.flops.append({"leaf": index, "path": path, "cell": cell, "state": state, "next": captured,
                               "data": data, "clear": clear, "preset": preset, "enable": enable,
                               "port": port, "edge": parity ^ negative, "chain": -1, "position": -1,
                               "inverted": False})

    def find_clock_nets(self):
        """Nets whose every load is a clock pin or a buffer or inverter that feeds only clock nets (or
        nothing), reached upward from the clock pins."""
        library = self.library
        memo = {}

        def is_clock(net, depth=0):
            if net in memo:
                return memo[net]
            memo[net] = False
            # A net without loads has no load outside the clock tree: a leaf buffer that the tree
            # leaves driving nothing does not make the nets above it data nets.
            result = True
            for load in self.loads[net]:
                if load[0] == "port":
                    result = False
                    break
                _, index, pin, _ = load
                if (index, pin) in self.clock_pin:
                    continue
                follower = self.buffer_output(index)
                if follower is None or depth > 200 or not is_clock(follower, depth + 1):
                    result = False
                    break
            memo[net] = result
            return result

        clock_nets = set()
        for index, (cell, path, pins) in enumerate(self.leaves):
            if index in self.spare:
                continue
            for pin in pins:
                if (index, pin) in self.clock_pin:
                    net = pins[pin][0]
                    stack = [net]
                    while stack:
                        current = stack.pop()
                        if current in clock_nets:
                            continue
                        if not is_clock(current):
                            continue
                        clock_nets.add(current)
                        source = self.driver[current]
                        if source and source[0] == "cell":
                            follower = self.buffer_output(source[1])
                            if follower is not None:
                                _, input_net = self.buffer_input(source[1])
                                stack.append(input_net)
                            elif library[self.leaves[source[1]][0]]["icg"]:
                                stack.append(self.leaves[source[1]][2]["CLK"][0])
        return clock_nets

    def buffer_output(self, index):
        """The output net of a one-input buffer or inverter, else None."""
        cell, path, pins = self.leaves[index]
        info = self.library[cell]
        if info["ff"] or info["latch"] or info["icg"]:
            return None
        inputs = [p for p, d in info["pins"].items() if d["direction"] == "input"]
        outputs = [p for p, d in info["pins"].items() if d["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in pins:
            return None
        if info["pins"][outputs[0]]["function"].replace(" ", "") not in (inputs[0], "!" + inputs[0]):
            return None
        return pins[outputs[0]][0]

    def buffer_input(self, index):
        cell, path, pins = self.leaves[index]
        info = self.library[cell]
        pin = [p for p, d in info["pins"].items() if d["direction"] == "input"][0]
        inverting = info["pins"][[p for p, d in info["pins"].items() if d["direction"] == "output"][0]][
            "function"].replace(" ", "").startswith("!")
        return inverting, pins[pin][0]

    def trace_clock(self, index, pin):
        """Port, inversion and clock-gate enables between a clock pin and its source."""
        cell, path, pins = self.leaves[index]
        if pin not in pins:
            return None, 0, []
        net = pins[pin][0]
        parity = 0
        gates = []
        for _ in range(500):
            source = self.driver[net]
            if source is None:
                return None, parity, gates
            if source[0] == "port":
                return source[1], parity, gates
            leaf = source[1]
            info = self.library[self.leaves[leaf][0]]
            if info["icg"]:
                gates.append(self.icg_enable[leaf])
                net = self.leaves[leaf][2]["CLK"][0]
                continue
            if self.buffer_output(leaf) is not None:
                inverting, net = self.buffer_input(leaf)
                parity ^= inverting
                continue
            return None, parity, gates
        fail(f"{path}: clock path does not end")

    # NAMES
    def site_name(self, index, pin):
        return f"{self.leaves[index][1]} {pin}"
