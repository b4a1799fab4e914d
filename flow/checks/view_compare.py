import argparse
import bisect
import re
import sys

CORNERS = ("slow", "typical", "fast")
CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}

# Each difference is taken so that a positive value is slack that the view
# promises and the netlist does not have. A class feeds either setup or hold
# checks, and is judged at the corner where those bind.
TILE_CLASSES = [
    ("input setup", "setup_required", +1, "setup"),
    ("input hold", "hold_required", -1, "hold"),
    ("clock-to-output, late", "output_max", -1, "setup"),
    ("clock-to-output, early", "output_min", +1, "hold"),
]
TOP_CLASSES = [
    ("input setup", "setup_slack", +1, "setup"),
    ("input hold", "hold_slack", +1, "hold"),
    ("clock-to-output, late", "output_setup_slack", +1, "setup"),
    ("clock-to-output, early", "output_hold_slack", +1, "hold"),
]
RESET_PORTS = ("rst_core_n",)
BINDING_CORNER = {"setup": "slow", "hold": "fast"}

# A view may be wrong by no more than the clock uncertainty that the
# constraints keep for the check it feeds.
LIMIT_NS = {"setup": 0.2, "hold": 0.05}


class CheckError(Exception):
    pass


# liberty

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
                raise CheckError(f"unexpected '{after}' after {name}(...)")
        else:
            raise CheckError(f"unexpected '{following}' after {name}")
    raise CheckError(f"group {kind} is not closed")


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    stream = tokens(text)
    try:
        if next(stream) != "library" or next(stream) != "(":
            raise CheckError(f"{path}: no library group")
        name = next(stream).strip('"')
        if next(stream) != ")" or next(stream) != "{":
            raise CheckError(f"{path}: no library group")
        return parse_group(stream, "library", [name])
    except StopIteration:
        raise CheckError(f"{path}: the file ends inside a group")


def numbers(table):
    values = table.attributes.get("values")
    if values is None:
        raise CheckError(f"table {table.kind} has no values")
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
            raise CheckError(f"{path}: no cell {level}")
        self.cell = cells[0]
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        if (voltage, temperature) != CONDITIONS[corner]:
            raise CheckError(f"{path} is written at {voltage} V and {temperature} C, not at the {corner} corner's "
                             f"{CONDITIONS[corner][0]} V and {CONDITIONS[corner][1]} C")
        self.combinational = 0
        self.clock_to_output = {}
        self.tree = {}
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
                        raise CheckError(f"{path}: pin {pin.arguments[0]} has no cell_rise table")
                    self.clock_to_output[(pin.arguments[0], side)] = numbers(rise[0])
                elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    self.tree[(pin.arguments[0], kind[:3])] = timing.named("cell_rise")[0]
        if not self.clock_to_output:
            raise CheckError(f"{path}: no clock-to-output arc")

    def latency(self, pin, side, slew):
        table = self.tree.get((pin, side))
        if table is None:
            raise CheckError(f"{self.path}: pin {pin} has no {side}_clock_tree_path")
        template = self.templates[table.arguments[0]]
        index = [float(value) for value in template.attributes["index_1"][0].split(",")]
        values = numbers(table)[0]
        position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
        low, high = index[position - 1], index[position]
        return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


def check_order(level, views):
    failures = []
    for key, slow in views["slow"].clock_to_output.items():
        pin, side = key
        figures = {}
        for corner in CORNERS:
            table = views[corner].clock_to_output.get(key)
            if table is None:
                failures.append(f"{level} {corner} view has no {side} clock-to-output arc at {pin}")
                break
            figures[corner] = table[0][0]
        else:
            if not figures["fast"] < figures["typical"] < figures["slow"]:
                failures.append(f"{level} {side} clock-to-output at {pin} is {figures['fast']:.3f} ns fast, "
                                f"{figures['typical']:.3f} typical, {figures['slow']:.3f} slow: "
                                f"the fast view is not the fastest")
    return failures


# timing tables

def read_table(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}: a row has {len(fields)} fields, not 6")
        context, corner, instance, pin, kind, value = fields
        figures[(instance, pin, kind)] = None if value == "-" else float(value)
    if not figures:
        raise CheckError(f"{path}: no rows")
    return figures


def pair(view, netlist, kind, what):
    keys = sorted(key for key in set(view) | set(netlist) if key[2] == kind)
    for key in keys:
        if key not in view or key not in netlist:
            raise CheckError(f"{what}: {key[0]} {key[1]} {kind} is in only one of the two tables")
        if (view[key] is None) != (netlist[key] is None):
            raise CheckError(f"{what}: {key[0]} {key[1]} has a {kind} path in only one of the two tables")
        if view[key] is not None:
            yield key, view[key], netlist[key]


def compare(label, classes, view, netlist, corner, model):
    rows = []
    for name, kind, sign, check in classes:
        for (instance, pin, _), from_view, from_netlist in pair(view, netlist, kind, f"{label}, {corner}"):
            group = name
            if pin in RESET_PORTS:
                group = name.replace("input setup", "reset recovery").replace("input hold", "reset removal")
            rows.append((label, corner, group, instance, pin, from_view, from_netlist,
                         sign * (from_view - from_netlist), check))
    for side, registers in (("late", "registers_late"), ("early", "registers_early")):
        for instance in sorted({key[0] for key in netlist if key[2] == registers}):
            at_pin = view.get((instance, "clk_core", f"pin_{side}"))
            slew = view.get((instance, "clk_core", f"pin_slew_{side}"))
            if at_pin is None or slew is None:
                raise CheckError(f"{label}, {corner}: no clock pin arrival of {instance} in the view's table")
            latency = at_pin + model.latency("clk_core", "max" if side == "late" else "min", slew)
            measured = netlist[(instance, "clk_core", registers)]
            rows.append((label, corner, f"clock latency, {side}", instance, "clk_core", latency, measured,
                         latency - measured, ""))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the timing tables")
    parser.add_argument("--views", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    rows = []
    views = {}
    try:
        for level, *paths in arguments.views:
            views[level] = {corner: View(level, corner, path) for corner, path in zip(CORNERS, paths)}
            failures += check_order(level, views[level])
        tile = views.get("geneva_tile")
        if tile is None:
            raise CheckError("no geneva_tile views given")
        for corner in CORNERS:
            tables = {context: read_table(f"{arguments.tables}/{context}-{corner}.tsv")
                      for context in ("netlist", "model")}
            rows += compare("tile", TILE_CLASSES, tables["model"], tables["netlist"], corner, tile[corner])
        for corner in ("slow", "fast"):
            tables = {context: read_table(f"{arguments.tables}/{context}-{corner}.tsv") for context in ("flat", "top")}
            rows += compare("top", TOP_CLASSES, tables["top"], tables["flat"], corner, tile[corner])
    except CheckError as error:
        failures.append(str(error))

    with open(arguments.out, "w") as out:
        out.write("against\tcorner\tclass\tinstance\tpin\tview_ns\tnetlist_ns\tdifference_ns\n")
        for row in rows:
            out.write("\t".join(row[:5]) + "".join(f"\t{value:.4f}" for value in row[5:8]) + "\n")

    # largest difference of each class at any corner, and the largest optimism where it binds
    if rows:
        print(f"{'against':8}{'class':24}{'cases':>6}{'largest':>9}{'corner':>9}  {'at':24}"
              f"{'optimism':>9}{'corner':>8}  {'at':24}")
    for against, label in (("tile", "tile alone"), ("top", "flat top")):
        for name in dict.fromkeys(row[2] for row in rows if row[0] == against):
            found = [row for row in rows if row[0] == against and row[2] == name]
            largest = max(found, key=lambda row: abs(row[7]))
            line = f"{against:8}{name:24}{len(found):>6}{largest[7]:>+9.3f}{largest[1]:>9}  {place(largest):24}"
            check = found[0][8]
            if check:
                binding = [row for row in found if row[1] == BINDING_CORNER[check]]
                worst = max(binding, key=lambda row: row[7])
                line += f"{worst[7]:>+9.3f}{worst[1]:>8}  {place(worst):24}"
                if worst[7] > LIMIT_NS[check]:
                    failures.append(f"the {worst[1]} view is {worst[7]:.3f} ns optimistic against the {label} "
                                    f"in {name} at {place(worst)}, over the {LIMIT_NS[check]} ns of {check} uncertainty")
            print(line)
    for level, corners in views.items():
        print(f"figure: {level} views hold {corners['slow'].combinational} combinational arcs")

    for failure in failures:
        print(f"compare-views: FAIL, {failure}")
    if failures:
        return 1
    print("compare-views: PASS")
    return 0


def place(row):
    return row[4] if row[3] == "-" else f"{row[3]}/{row[4]}"


if __name__ == "__main__":
    sys.exit(main())
