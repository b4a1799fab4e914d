import bisect
import re

CORNERS = ("slow", "typical", "fast")
CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}


class ViewError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(stream, kind, arguments):
    group = Group(kind, arguments)
    for token in stream:
        if token == "}":
            return group
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token)
            group.attributes[name] = " ".join(value).strip('"')
        elif following == "(":
            values = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    values.append(token.strip('"'))
            after = next(stream)
            if after == "{":
                group.groups.append(parse_group(stream, name, values))
            elif after == ";":
                group.attributes.setdefault(name, values)
            else:
                raise ViewError(f"unexpected '{after}' after {name}(...)")
        else:
            raise ViewError(f"unexpected '{following}' after {name}")
    raise ViewError(f"group {kind} is not closed")


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    stream = tokens(text)
    try:
        if next(stream) != "library" or next(stream) != "(":
            raise ViewError(f"{path}: no library group")
        name = next(stream).strip('"')
        if next(stream) != ")" or next(stream) != "{":
            raise ViewError(f"{path}: no library group")
        return parse_group(stream, "library", [name])
    except StopIteration:
        raise ViewError(f"{path}: the file ends inside a group")


def numbers(table):
    values = table.attributes.get("values")
    if values is None:
        raise ViewError(f"table {table.kind} has no values")
    return [[float(value) for value in row.split(",")] for row in values]


def pins(cell):
    for pin in cell.named("pin"):
        yield pin
    for bus in cell.named("bus"):
        yield from bus.named("pin")


class View:
    def __init__(self, level, corner, path):
        self.path = path
        library = read_liberty(path)
        self.templates = {template.arguments[0]: template for template in library.named("lu_table_template")}
        cells = [cell for cell in library.named("cell") if cell.arguments[0] == level]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {level}")
        self.cell = cells[0]
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        if (voltage, temperature) != CONDITIONS[corner]:
            raise ViewError(f"{path} is written at {voltage} V and {temperature} C, not at the {corner} corner's "
                            f"{CONDITIONS[corner][0]} V and {CONDITIONS[corner][1]} C")
        self.combinational = 0
        self.clock_to_output = {}
        self.tree = {}
        self.clocks = [pin.arguments[0] for pin in pins(self.cell) if pin.attributes.get("clock") == "true"]
        for pin in pins(self.cell):
            for timing in pin.named("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind.startswith("combinational"):
                    self.combinational += 1
                elif kind == "rising_edge":
                    # the group with an sdf_cond holds the early times
                    side = "early" if "sdf_cond" in timing.attributes else "late"
                    rise = timing.named("cell_rise")
                    if not rise:
                        raise ViewError(f"{path}: pin {pin.arguments[0]} has no cell_rise table")
                    self.clock_to_output[(pin.arguments[0], side)] = numbers(rise[0])
                elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    self.tree[(pin.arguments[0], kind[:3])] = timing.named("cell_rise")[0]
        if not self.clock_to_output:
            raise ViewError(f"{path}: no clock-to-output arc")

    def latency(self, pin, side, slew):
        table = self.tree.get((pin, side))
        if table is None:
            raise ViewError(f"{self.path}: pin {pin} has no {side}_clock_tree_path")
        template = self.templates[table.arguments[0]]
        index = [float(value) for value in template.attributes["index_1"][0].split(",")]
        values = numbers(table)[0]
        position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
        low, high = index[position - 1], index[position]
        return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)
