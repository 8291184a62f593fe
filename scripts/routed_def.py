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


def segment_paths(segment):
    """The point lists of one routed segment, in database units. Patches and vias add no wire."""
    segment = segment.split("RECT", 1)[0]
    paths = []
    for part in segment.split("VIRTUAL"):
        points = []
        for x, y in POINT.findall(part):
            if not points:
                if "*" in (x, y):
                    raise DefError(f"segment starts with '*': {segment[:80]}")
                points.append((int(x), int(y)))
            else:
                previous = points[-1]
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if points:
            paths.append(points)
    return paths


def path_length(points):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))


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
        self.placement = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            self.components[unescape(words[1])] = words[2]
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if place:
                self.placement[unescape(words[1])] = (int(place.group(1)), int(place.group(2)), place.group(3))

        self.pins = {}
        self.directions = {}
        if re.search(r"^PINS \d+ ;", text, re.M):
            for statement in statements(text, "PINS"):
                name = unescape(statement.split()[1])
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if place:
                    self.pins[name] = (int(place.group(1)), int(place.group(2)))
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                if direction:
                    self.directions[name] = direction.group(1)

        self.nets = {}
        self.net_of = {}
        self.use = {}
        self.length = {}
        self.routes = {}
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
            paths = []
            if route:
                for segment in SEGMENT.split(statement[route.start() + 1:])[1:]:
                    paths += segment_paths(segment)
            self.routes[name] = paths
            self.length[name] = sum(path_length(points) for points in paths) / self.units


def load(path, script):
    try:
        return RoutedDef(path)
    except DefError as error:
        sys.exit(f"{script}: {path}: {error}")


# PIN POSITIONS
def read_lef_pins(paths):
    """Size of each cell, and the centre of the first shape and the direction of each of its pins, in um."""
    cells = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                cells[master] = {"size": (0.0, 0.0), "pins": {}, "directions": {}}
            elif master and words[0] == "SIZE":
                cells[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                cells[master]["directions"][pin] = words[1]
            elif master and pin and words[0] == "RECT" and pin not in cells[master]["pins"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                cells[master]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return cells


def terminal_position(design, cells, terminal):
    """Where a terminal lies, in database units, or None when the LEF or the placement lacks it."""
    inst, pin = terminal
    if inst == "PIN":
        return design.pins.get(pin)
    place = design.placement.get(inst)
    cell = cells.get(design.components.get(inst, ""))
    if not place or not cell:
        return None
    width, height = cell["size"]
    x, y = cell["pins"].get(pin, (width / 2, height / 2))
    x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}.get(
        place[2], (width / 2, height / 2))
    return (place[0] + round(x * design.units), place[1] + round(y * design.units))
