"""Cell functions from Liberty and flat gate-level netlists for the stuck-at ATPG."""
import gzip
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|FILL)", re.IGNORECASE)
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"atpg: {message}")


# LIBERTY
def _open(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')


def read_liberty(paths, wanted=None):
    """Pins, functions and sequential groups of every cell, keyed by the cell name."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        sequential = None
        continued = ""
        with _open(path) as handle:
            for raw in handle:
                line = continued + raw.rstrip("\n")
                if line.endswith("\\"):
                    continued = line[:-1]
                    continue
                continued = ""
                stripped = line.strip()
                if not stripped or stripped.startswith("/*") or stripped.startswith("*"):
                    if "}" not in stripped and "{" not in stripped:
                        continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = None
                        if wanted is None or name in wanted:
                            cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None,
                                    "area": 0.0}
                            cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        pin = {"direction": None, "function": None, "clock": False, "state_function": None}
                        cell["pins"][name] = pin
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        sequential = {"vars": [part.strip() for part in name.split(",")]}
                        cell[kind] = sequential
                    elif cell is not None and kind == "statetable" and len(stack) == 3:
                        cell["statetable"] = True
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2:
                        if key == "clock_gating_integrated_cell":
                            cell["icg"] = value
                        elif key == "area":
                            cell["area"] = float(value)
                    elif len(stack) == 3 and stack[-1] in ("pin", "bus") and pin is not None:
                        if key in ("direction", "function", "state_function"):
                            pin[key] = value
                        elif key == "clock" and value == "true":
                            pin["clock"] = True
                        elif key == "clock_gate_enable_pin" and value == "true":
                            pin["icg_role"] = "enable"
                        elif key == "clock_gate_test_pin" and value == "true":
                            pin["icg_role"] = "test"
                        elif key == "clock_gate_clock_pin" and value == "true":
                            pin["icg_role"] = "clock"
                        elif key == "clock_gate_out_pin" and value == "true":
                            pin["icg_role"] = "out"
                    elif len(stack) == 3 and stack[-1] in ("ff", "latch") and sequential is not None:
                        sequential[key] = value
                closes = line.count("}") - line.count("{")
                for _ in range(max(closes, 0)):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        if kind in ("pin", "bus"):
                            pin = None
    return cells


# FUNCTION EXPRESSIONS
TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|1|0|[A-Za-z_][A-Za-z0-9_]*)")


def parse_function(text):
    """A Liberty function as a tree: ('var', name), ('const', v), ('not', e), ('and'|'or'|'xor', [e...])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = expr_or()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            node = ("var", token)
        else:
            fail(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_xor():
        items = [primary_and()]
        while peek() == "^":
            take()
            items.append(primary_and())
        return items[0] if len(items) == 1 else ("xor", items)

    def primary_and():
        items = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                items.append(primary())
            elif token is not None and token not in (")", "+", "|", "^"):
                items.append(primary())
            else:
                break
        return items[0] if len(items) == 1 else ("and", items)

    def expr_or():
        items = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            items.append(expr_xor())
        return items[0] if len(items) == 1 else ("or", items)

    tree = expr_or()
    if index[0] != len(tokens):
        fail(f"trailing tokens in function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    value = 0
    for result in results:
        value ^= result
    return value


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for item in tree[1]:
            variables(item, found)
    return found


# VERILOG NETLISTS
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"\bmodule\s+(" + IDENT + r")\s*\((.*?)\);(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);", re.M | re.S)
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(" + IDENT + r")\s*\((.*?)\)\s*(?:,|$)", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits_of(expression, widths):
    """The net bits of a connection expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts = []
        depth = 0
        current = ""
        for char in inner:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        result = []
        for part in parts:
            result.extend(bits_of(part, widths))
        return result
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if match:
        name = plain(match.group(1))
        if match.group(2) is None:
            if name in widths and widths[name] is not None:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if match.group(3) is None:
            return [f"{name}[{match.group(2)}]"]
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if constant:
        return [f"'{char}" for char in constant.group(2)]
    fail(f"unparsed connection '{expression}'")


def read_verilog(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in MODULE.finditer(text):
            name = plain(match.group(1))
            body = match.group(3)
            ports, widths, order = {}, {}, []
            for declaration in DECLARATION.finditer(body):
                kind = declaration.group(1)
                rng = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(2) else None
                for item in re.split(r",\s*", declaration.group(4).strip()):
                    item = plain(item)
                    if not item:
                        continue
                    widths[item] = rng
                    if kind != "wire":
                        ports[item] = kind
                        order.append(item)
            instances = []
            stripped = DECLARATION.sub("", body)
            for instance in INSTANCE.finditer(stripped):
                cell, label = plain(instance.group(1)), plain(instance.group(2))
                if cell in ("assign", "module"):
                    fail(f"{path}: unsupported statement in module {name}")
                pins = {}
                for connection in CONNECTION.finditer(instance.group(3)):
                    pins[plain(connection.group(1))] = bits_of(connection.group(2), widths)
                instances.append((cell, label, pins))
            leftover = INSTANCE.sub("", stripped).strip()
            if leftover:
                fail(f"{path}: unparsed text in module {name}: {leftover[:80]!r}")
            modules[name] = {"ports": ports, "widths": widths, "order": order, "instances": instances}
    return modules


def port_bits(module, port):
    rng = module["widths"][port]
    if rng is None:
        return [port]
    high, low = rng
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def flatten(modules, top):
    """Leaf instances of the top with flat names and nets as integers."""
    nets = {}
    names = []

    def net_id(name):
        if name not in nets:
            nets[name] = len(names)
            names.append(name)
        return nets[name]

    leaves = []

    def visit(module_name, prefix, binding):
        module = modules[module_name]
        for cell, label, pins in module["instances"]:
            path = prefix + label
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    if pin not in child["ports"]:
                        fail(f"{path}: no port {pin} on {cell}")
                    targets = port_bits(child, pin)
                    if len(targets) != len(bits):
                        fail(f"{path}: port {pin} has {len(targets)} bits, connection {len(bits)}")
                    for target, bit in zip(targets, bits):
                        inner[target] = resolve(bit, prefix, binding)
                visit(cell, path + "/", inner)
            else:
                connected = {}
                for pin, bits in pins.items():
                    if bits:
                        connected[pin] = [resolve(bit, prefix, binding) for bit in bits]
                leaves.append((cell, path, connected))

    def resolve(bit, prefix, binding):
        if bit.startswith("'"):
            return net_id(bit)
        if bit in binding:
            return binding[bit]
        return net_id(prefix + bit)

    top_module = modules[top]
    binding = {}
    for port in top_module["order"]:
        for bit in port_bits(top_module, port):
            binding[bit] = net_id(bit)
    visit(top, "", binding)
    ports = []
    for port in top_module["order"]:
        for bit in port_bits(top_module, port):
            ports.append((bit, top_module["ports"][port], nets[bit]))
    return leaves, names, ports


def base_name(cell):
    return SUFFIX.sub("", cell)
