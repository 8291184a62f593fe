import re
import sys
from pathlib import Path

ROUTE_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
SEGMENT = re.compile(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(text, name):
    """The statements of a DEF section, or an error where the section or its count is wrong."""
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise DefError(f"no {name} section")
    found = [part.strip() for part in re.split(r";\s*\n", match.group(2)) if part.strip()]
    if len(found) != int(match.group(1)):
        raise DefError(f"{name} declares {match.group(1)} statements, {len(found)} read")
    for statement in found:
        if not statement.startswith("-"):
            raise DefError(f"unparsed statement in {name}: {statement[:80]}")
    return found


def segment_length(segment):
    """Manhattan length of one routed segment, in database units. Patches and vias add nothing."""
    segment = segment.split("RECT", 1)[0]
    total = 0
    for part in segment.split("VIRTUAL"):
        previous = None
        for x, y in POINT.findall(part):
            if previous is None:
                if "*" in (x, y):
                    raise DefError(f"segment starts with '*': {segment[:80]}")
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


class RoutedDef:
    """Components, pins and nets of a DEF, with the routed length of each net in um."""

    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise DefError(f"{path} does not exist")
        text = path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise DefError(f"{path} gives no units")
        self.units = int(units.group(1))

        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            self.components[unescape(words[1])] = words[2]

        self.nets = {}
        self.net_of = {}
        self.use = {}
        self.length = {}
        for statement in statements(text, "NETS"):
            name = unescape(statement.split()[1])
            route = ROUTE_START.search(statement)
            head = statement[:route.start()] if route else statement
            connections = head.split("+", 1)[0]
            terminals = [(unescape(inst), unescape(pin))
                         for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            self.nets[name] = terminals
            for terminal in terminals:
                self.net_of[terminal] = name
            use = re.search(r"\+\s+USE\s+(\w+)", head)
            self.use[name] = use.group(1) if use else "SIGNAL"
            length = 0
            if route:
                for segment in SEGMENT.split(statement[route.start() + 1:])[1:]:
                    length += segment_length(segment)
            self.length[name] = length / self.units


def load(path, script):
    try:
        return RoutedDef(path)
    except DefError as error:
        sys.exit(f"{script}: {path}: {error}")
