# LEF and DEF reading for the layout checks

import re

ORIENT_SWAPS = {"E", "W", "FE", "FW"}

# DEF pin orientations, turning a shape about the pin's placement point
PIN_ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class LayoutError(Exception):
    pass


class Rectangle:
    __slots__ = ("x0", "y0", "x1", "y1")

    def __init__(self, x0, y0, x1, y1):
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)

    def grown(self, margin):
        return Rectangle(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def intersection(self, other):
        if not self.overlaps(other):
            return None
        return Rectangle(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))

    def contains(self, other):
        return self.x0 <= other.x0 and self.y0 <= other.y0 and other.x1 <= self.x1 and other.y1 <= self.y1

    def shifted(self, dx, dy):
        return Rectangle(self.x0 + dx, self.y0 + dy, self.x1 + dx, self.y1 + dy)

    def scaled(self, factor):
        return Rectangle(self.x0 * factor, self.y0 * factor, self.x1 * factor, self.y1 * factor)

    def __repr__(self):
        return f"({self.x0:g}, {self.y0:g}) ({self.x1:g}, {self.y1:g})"


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.width = None
        self.height = None
        self.pins = {}


class Library:
    """Sizes and pins of macros, wire widths and vias, in microns."""

    def __init__(self):
        self.macros = {}
        self.layer_widths = {}
        self.layers = []
        self.cut_layers = set()
        self.vias = {}

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        self._read_layers(text)
        self._read_vias(text)
        self._read_macros(text, path)

    def _read_layers(self, text):
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
            if kind and kind.group(1) in ("ROUTING", "CUT") and match.group(1) not in self.layers:
                self.layers.append(match.group(1))
                if kind.group(1) == "CUT":
                    self.cut_layers.add(match.group(1))
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width and re.search(r"TYPE\s+ROUTING", match.group(2)):
                self.layer_widths[match.group(1)] = float(width.group(1))

    def _read_vias(self, text):
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, Rectangle(*map(float, words[1:5]))))
            if shapes:
                self.vias[match.group(1)] = shapes

    def _read_macros(self, text, path):
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            macro = Macro(match.group(1))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise LayoutError(f"macro {macro.name} in {path} has no SIZE")
            macro.width, macro.height = float(size.group(1)), float(size.group(2))
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            macro.macro_class = kind.group(1).strip() if kind else ""
            # The name may end in a bracket, after which \b never holds.
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes.append((layer, Rectangle(*map(float, words[1:5]))))
                macro.pins[pin.group(1)] = shapes
            self.macros[macro.name] = macro


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


def box_of(component, library, units):
    """The outline of a placed component in database units."""
    macro = library.macros.get(component.master)
    if macro is None:
        raise LayoutError(f"no LEF gives the size of {component.master} ({component.name})")
    width, height = macro.width * units, macro.height * units
    if component.orient in ORIENT_SWAPS:
        width, height = height, width
    return Rectangle(component.x, component.y, component.x + width, component.y + height)


def pin_boxes(component, pin, library, units):
    """The shapes of a component's pin in database units, by layer."""
    macro = library.macros[component.master]
    width, height = macro.width * units, macro.height * units
    placed = []
    for layer, shape in macro.pins.get(pin, []):
        shape = shape.scaled(units)
        x0, y0, x1, y1 = shape.x0, shape.y0, shape.x1, shape.y1
        orient = component.orient
        if orient == "N":
            corners = (x0, y0, x1, y1)
        elif orient == "S":
            corners = (width - x1, height - y1, width - x0, height - y0)
        elif orient == "FN":
            corners = (width - x1, y0, width - x0, y1)
        elif orient == "FS":
            corners = (x0, height - y1, x1, height - y0)
        else:
            raise LayoutError(f"{component.name}: orientation {orient} is not handled for its pins")
        placed.append((layer, Rectangle(*corners).shifted(component.x, component.y)))
    return placed


class Design:
    """The sections of a DEF that the checks read, in database units."""

    def __init__(self, path, sections=("COMPONENTS",), optional=()):
        self.path = path
        self.units = None
        self.name = None
        self.die = None
        self.components = []
        self.nets = {}
        self.special_nets = {}
        self.pins = {}
        self.vias = {}
        self.via_cuts = {}
        self.sections_seen = set()
        self._read(sections, optional)

    def _statements(self, lines):
        statement = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            statement.extend(words)
            if statement and statement[-1].endswith(";"):
                yield statement
                statement = []

    def _read(self, sections, optional):
        try:
            stream = open(self.path)
        except OSError as error:
            raise LayoutError(f"cannot read DEF {self.path}: {error.strerror}")
        with stream:
            section = None
            body = []
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] == "DIEAREA":
                        points = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = points[0::2], points[1::2]
                        self.die = Rectangle(min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS", "BLOCKAGES"):
                        section = words[0]
                        self.sections_seen.add(section)
                        body = []
                    continue
                if words[:2] == ["END", section]:
                    if section in sections or section in optional:
                        getattr(self, "_read_" + section.lower())(self._statements(body))
                    section = None
                    continue
                if section in sections or section in optional:
                    body.append(line)
        if self.units is None:
            raise LayoutError(f"{self.path} has no UNITS line")
        for section in sections:
            if section not in self.sections_seen:
                raise LayoutError(f"{self.path} has no {section} section")

    def _read_components(self, statements):
        for words in statements:
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            status, x, y, orient = "UNPLACED", 0, 0, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5].rstrip(";")
            self.components.append(Component(name, master, status, x, y, orient))

    def _read_vias(self, statements):
        for words in statements:
            if words[0] != "-":
                continue
            name = words[1]
            text = " ".join(words[2:])
            shapes = []
            for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                shapes.append((match.group(1), Rectangle(*map(int, match.group(2, 3, 4, 5)))))
            rule = re.search(r"\+\s*VIARULE", text)
            if rule:
                self.via_cuts[name] = shapes + self._generated_via(text, each_cut=True)
                shapes.extend(self._generated_via(text))
            self.vias[name] = shapes

    @staticmethod
    def _generated_via(text, each_cut=False):
        def numbers(key, count):
            match = re.search(r"\+\s*" + key + r"\s+" + r"\s+".join([r"(-?\d+)"] * count), text)
            return [int(value) for value in match.groups()] if match else [0] * count

        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text).groups()
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in text else (1, 1)
        origin_x, origin_y = numbers("ORIGIN", 2)
        bottom_dx, bottom_dy, top_dx, top_dy = numbers("OFFSET", 4)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cuts = Rectangle(-width / 2, -height / 2, width / 2, height / 2).shifted(origin_x, origin_y)
        shapes = [
            (layers[0], Rectangle(cuts.x0 - bottom_x, cuts.y0 - bottom_y, cuts.x1 + bottom_x, cuts.y1 + bottom_y).shifted(bottom_dx, bottom_dy)),
            (layers[2], Rectangle(cuts.x0 - top_x, cuts.y0 - top_y, cuts.x1 + top_x, cuts.y1 + top_y).shifted(top_dx, top_dy)),
        ]
        if not each_cut:
            return shapes + [(layers[1], cuts)]
        for row in range(rows):
            for column in range(columns):
                x = cuts.x0 + column * (cut_x + space_x)
                y = cuts.y0 + row * (cut_y + space_y)
                shapes.append((layers[1], Rectangle(x, y, x + cut_x, y + cut_y)))
        return shapes

    def _read_nets(self, statements):
        for words in statements:
            if words[0] == "-":
                self.nets[words[1]] = words

    def _read_specialnets(self, statements):
        for words in statements:
            if words[0] == "-":
                self.special_nets[words[1]] = words

    def _read_pins(self, statements):
        for words in statements:
            if words[0] == "-":
                self.pins[words[1]] = words


def connections(words):
    """The (component, pin) pairs of a net statement."""
    pairs = []
    index = 2
    while index < len(words) and words[index] == "(":
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return pairs


def block_pin_shapes(words):
    """The shapes of a block pin statement, each port moved to its placement, as (layer, rectangle)."""
    shapes = []
    ports = " ".join(words).split("+ PORT")
    for port in ports[1:] if len(ports) > 1 else ports:
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if place is None:
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in PIN_ORIENTS:
            raise LayoutError(f"pin orientation {orient} is not handled")
        turn = PIN_ORIENTS[orient]
        for match in re.finditer(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            x0, y0, x1, y1 = map(int, match.group(2, 3, 4, 5))
            corners = [turn(x0, y0), turn(x1, y1)]
            shapes.append((match.group(1), Rectangle(corners[0][0] + x, corners[0][1] + y, corners[1][0] + x, corners[1][1] + y)))
    return shapes


def is_routed(words):
    return any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for word in words)


def wire_shapes(words, special, design, library, each_cut=False):
    """Every wire, patch and via shape of a net statement, as (layer, rectangle) in database units.

    Regular wires extend half their width past each end point, as DEF defines; special wires end flush.
    A generated via's cuts come as one array unless each_cut is set.
    """
    units = design.units
    shapes = []
    index = 0
    count = len(words)
    starts = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"}
    while index < count:
        word = words[index]
        if special and word == "RECT" and index > 0 and words[index - 1] == "+":
            layer = words[index + 1]
            values = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            shapes.append((layer, Rectangle(*values[:4])))
            index += 10
            continue
        if word not in starts:
            index += 1
            continue
        index += 1
        if word == "SHIELD":
            index += 1
        layer = words[index]
        index += 1
        width = None
        if special and index < count and re.fullmatch(r"\d+", words[index]):
            width = int(words[index])
            index += 1
        if width is None:
            width = round(library.layer_widths.get(layer, 0.0) * units)
        half = width / 2
        extension = 0 if special else half
        point = None
        while index < count:
            word = words[index].rstrip(";")
            if word == "+" and index + 1 < count and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if word in starts or word == "+" or word == "":
                break
            if word == "(":
                x_word, y_word = words[index + 1], words[index + 2]
                close = words.index(")", index)
                previous = point
                x = previous[0] if x_word == "*" else int(x_word)
                y = previous[1] if y_word == "*" else int(y_word)
                point = (x, y)
                if previous is not None:
                    if previous[0] == x:
                        shapes.append((layer, Rectangle(x - half, min(previous[1], y) - extension, x + half, max(previous[1], y) + extension)))
                    else:
                        shapes.append((layer, Rectangle(min(previous[0], x) - extension, y - half, max(previous[0], x) + extension, y + half)))
                index = close + 1
                continue
            if word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                shapes.append((layer, Rectangle(*values).shifted(*point)))
                index += 7
                continue
            if word == "VIRTUAL":
                point = (int(words[index + 2]), int(words[index + 3]))
                index += 5
                continue
            if word == "MASK":
                index += 2
                continue
            if point is not None:
                shapes.extend(via_shapes(word, point, design, library, each_cut))
            index += 1
            if words[index - 1].endswith(";"):
                break
    return shapes


def via_shapes(name, point, design, library, each_cut=False):
    if each_cut and name in design.via_cuts:
        return [(layer, shape.shifted(*point)) for layer, shape in design.via_cuts[name]]
    if name in design.vias:
        return [(layer, shape.shifted(*point)) for layer, shape in design.vias[name]]
    if name in library.vias:
        return [(layer, shape.scaled(design.units).shifted(*point)) for layer, shape in library.vias[name]]
    raise LayoutError(f"via {name} is defined in neither the DEF nor a LEF")
