"""DEF and LEF reader for the layout checks"""

import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ORIENTS_TURNED = {"W", "E", "FW", "FE"}


class LayoutError(Exception):
    pass


@dataclass
class Macro:
    name: str
    width: float
    height: float
    kind: str
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    x: int
    y: int
    orient: str
    status: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list
    x: int
    y: int
    status: str


@dataclass
class Layout:
    units: int
    die: list
    rows: list
    components: dict
    pins: dict
    nets: dict
    blockages: list
    special_layers: dict
    routed_layers: set


def plain(name):
    """Name without the escapes that DEF puts before brackets."""
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {name} has no SIZE or CLASS")
            macro = Macro(name, float(size.group(1)), float(size.group(2)), kind.group(1))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                macro.pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
            macros[name] = macro
    if not macros:
        raise LayoutError("no LEF macro was read")
    return macros


def kit_lefs(lef_dir, extra=()):
    folder = Path(lef_dir)
    paths = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    paths += [folder / f"{name}.lef" for name in ("fakeregfile_64x64", "fakeram7_64x28")]
    paths += [Path(p) for p in extra]
    missing = [str(p) for p in paths if not p.exists()]
    if missing or not paths:
        raise LayoutError(f"missing LEF files: {missing or lef_dir}")
    return read_lef(paths)


def _sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def _statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path, with_nets=True):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                     match.group(5), int(match.group(6)), int(match.group(7)), int(match.group(8))))
    sections = _sections(text)
    for needed in ("COMPONENTS", "PINS"):
        if needed not in sections:
            raise LayoutError(f"{path}: no {needed} section")

    components = {}
    for words in _statements(sections["COMPONENTS"]):
        name, master = words[0], words[1]
        x = y = 0
        orient, status = "N", "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
        components[name] = Component(name, master, x, y, orient, status)

    pins = {}
    for words in _statements(sections["PINS"]):
        name = words[0]
        net = direction = use = ""
        layers = []
        x = y = 0
        status = "UNPLACED"
        for index, word in enumerate(words):
            if word == "NET":
                net = words[index + 1]
            elif word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "LAYER":
                layers.append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
        pins[name] = Pin(name, net, direction, use, layers, x, y, status)

    nets = {}
    routed_layers = set()
    if with_nets and "NETS" in sections:
        for words in _statements(sections["NETS"]):
            name = words[0]
            connections = []
            index = 1
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            nets[name] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    routed_layers.add(words[index + 1])

    special_layers = {}
    for words in _statements(sections.get("SPECIALNETS", "")):
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and words[index + 1] != "(":
                layers.add(words[index + 1])
        special_layers[words[0]] = layers

    blockages = []
    for words in _statements(sections.get("BLOCKAGES", "")):
        if words and words[0] == "PLACEMENT":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            for offset in range(0, len(numbers) - 3, 4):
                blockages.append(tuple(numbers[offset:offset + 4]))

    return Layout(int(units.group(1)), points, rows, components, pins, nets, blockages, special_layers, routed_layers)


def footprint(component, macro, units):
    """Placed box of a component in database units."""
    width, height = round(macro.width * units), round(macro.height * units)
    if component.orient in ORIENTS_TURNED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return area / 2


def counter_clockwise(points):
    return points if polygon_area(points) > 0 else list(reversed(points))


def inset(points, distance):
    """Rectilinear polygon moved inward by a distance on every edge."""
    points = counter_clockwise(points)
    count = len(points)
    normals = []
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        dx, dy = (x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0)
        normals.append((-dy, dx))
    moved = []
    for index in range(count):
        before, after = normals[index - 1], normals[index]
        x, y = points[index]
        moved.append((x + distance * (before[0] + after[0]), y + distance * (before[1] + after[1])))
    return moved


def clip(points, box):
    """Part of a polygon inside a box (Sutherland and Hodgman)."""
    x0, y0, x1, y1 = box
    edges = [
        (lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
        (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)),
    ]
    output = list(points)
    for inside, cross in edges:
        source, output = output, []
        for index, current in enumerate(source):
            previous = source[index - 1]
            if inside(current):
                if not inside(previous):
                    output.append(cross(previous, current))
                output.append(current)
            elif inside(previous):
                output.append(cross(previous, current))
        if not output:
            break
    return output


def box_overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def core_margin(layout):
    """Distance from the die's lower-left corner to the first row, taken as the core margin."""
    if not layout.rows:
        raise LayoutError("the layout has no rows")
    die_x = min(x for x, _ in layout.die)
    die_y = min(y for _, y in layout.die)
    return min(min(row[2] for row in layout.rows) - die_x, min(row[3] for row in layout.rows) - die_y)


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def regions(layout):
    """The corner quarter and the two arms of the notched outline, as boxes in database units."""
    x0, y0, x1, y1 = bounding_box(layout.die)
    xm, ym = (x0 + x1) // 2, (y0 + y1) // 2
    return {
        "corner (north-west)": (x0, ym, xm, y1),
        "module 0 arm (south-west)": (x0, y0, xm, ym),
        "module 1 arm (north-east)": (xm, ym, x1, y1),
    }


def run(check):
    """Run a check, turning a failure to read its inputs into a failed check."""
    try:
        sys.exit(0 if check() else 1)
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: the check could not run: {error}")
        sys.exit(2)
