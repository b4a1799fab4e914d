import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import liberty_pins

CLASSES = ["clock tree", "clock gates", "registers", "combinational", "SRAMs"]

TOP_UNITS = [
    ("u_capture_pipe.", "capture-monitor pipeline"),
    ("u_bist.", "BIST port"),
    ("u_feeder.", "feeder"),
    ("u_sequencer.", "sequencer"),
    ("u_combiner.", "combiner"),
    ("u_core_port.", "core port"),
    ("u_ring_node.", "ring node"),
    ("u_core_reset_sync.", "reset synchronizers"),
    ("u_ring_reset_sync.", "reset synchronizers"),
    ("g_tile_reset[", "reset synchronizers"),
    ("tile_rst_q[", "reset synchronizers"),
    ("bist_trunk_", "BIST port"),
    ("bist_repeater_", "BIST port"),
    ("spare_", "spare cells"),
]

TILE_UNITS = [
    ("u_mixer.", "mixer"),
    ("load_", "load register"),
    ("u_gate_load_", "load register"),
    ("spare_", "spare cells"),
]

SHARED = "shared clock trunk"
PHYSICAL = "fill, taps and antennas"

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def clean(name):
    return name.replace("\\", "").strip()


def read_liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        for cell, pin, direction in liberty_pins.pin_attributes(path, "direction"):
            if direction == "output":
                outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        found = STATEMENT.match(statement + ";")
        if not found:
            continue
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    if not instances:
        raise ValueError(f"{path}: no instance read")
    return instances


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            found = ACTIVITY.match(line.strip())
            if found:
                activity[clean(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise ValueError(f"{path}: no activity read")
    return activity


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}: a row has {len(fields)} fields")
            rows[fields[0]] = (fields[1], float(fields[-1]))
    return rows


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def is_gate(cell):
    return "lgcp" in cell


def is_register(cell):
    return re.match(r"sg13g2_s?df|sg13g2_dl", cell) is not None


def is_physical(cell):
    return re.match(r"sg13g2_(fill|decap|antenna|tap)", cell) is not None


def named_unit(name, level):
    table = TOP_UNITS if level == "top" else TILE_UNITS
    for prefix, unit in table:
        if name.startswith(prefix):
            return unit
    if level == "top":
        found = re.match(r"g_pair\[(\d+)\]\.", name)
        if found:
            return f"table pair {found.group(1)}"
        if name.startswith("u_tile"):
            return "tiles"
    else:
        found = re.match(r"g_scatterer\[(\d+)\]\.", name)
        if found:
            return f"scatterer {found.group(1)}"
    return None


class Level:
    def __init__(self, level, netlist, outputs):
        self.level = level
        self.instances = netlist
        self.outputs = outputs
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.items():
            out = outputs.get(cell, set())
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in out or base in out:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_nets(self, name):
        cell, pins = self.instances[name]
        out = self.outputs.get(cell, set())
        return [net for pin, net in pins.items() if pin in out]

    def trace_clocks(self, roots):
        # clock tree cells, gates, and the gate and root in front of each register clock pin
        tree = {}
        gate_of = {}
        root_of = {}
        self.behind = {}
        for root in roots:
            stack = [(root, None)]
            seen = set()
            while stack:
                net, gate = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in self.loads.get(net, []):
                    cell = self.instances[name][0]
                    if is_buffer(cell) and pin == "A":
                        tree[name] = "clock tree"
                        self.behind[name] = gate
                        stack.extend((out, gate) for out in self.output_nets(name))
                    elif is_gate(cell) and pin == "CLK":
                        tree[name] = "clock gates"
                        self.behind[name] = gate
                        stack.extend((out, name) for out in self.output_nets(name))
                    elif is_register(cell) and pin in ("CLK", "GATE", "GATE_N"):
                        gate_of[name] = gate
                        root_of[name] = root
        return tree, gate_of, root_of

    def attribute(self, tree, gate_of):
        units = {}
        for name, (cell, _) in self.instances.items():
            unit = named_unit(name, self.level)
            if unit:
                units[name] = unit
            elif is_physical(cell):
                units[name] = PHYSICAL

        # clock cells go with the registers below them, or to the shared trunk
        memo = {}

        def clock_units(name):
            if name in memo:
                return memo[name]
            memo[name] = set()
            found = set()
            for net in self.output_nets(name):
                for load, pin in self.loads.get(net, []):
                    if load in tree:
                        found |= clock_units(load)
                    elif load in units:
                        found.add(units[load])
            memo[name] = found
            return found

        for name in tree:
            if name in units and tree[name] == "clock gates":
                continue
            found = clock_units(name)
            units[name] = found.pop() if len(found) == 1 else SHARED

        # other cells go with the unit of the registers that they feed; a
        # cell that feeds only tile pins goes with its driver
        memo_logic = {}

        def logic_unit(name, trail):
            if name in units:
                return units[name]
            if name in memo_logic:
                return memo_logic[name]
            if name in trail:
                return None
            trail.add(name)
            votes = Counter()
            for net in self.output_nets(name):
                for load, pin in self.loads.get(net, []):
                    unit = logic_unit(load, trail)
                    if unit and unit != "tiles":
                        votes[unit] += 1
            trail.discard(name)
            unit = votes.most_common(1)[0][0] if votes else None
            memo_logic[name] = unit
            return unit

        for name in self.instances:
            if name not in units:
                unit = logic_unit(name, set())
                if unit is None:
                    unit = self.backward_unit(name, units)
                units[name] = unit or "ports"
        return units

    def backward_unit(self, name, units):
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            _, pins = self.instances[current]
            for pin, net in pins.items():
                driver = self.drivers.get(net)
                if not driver or driver[0] == current:
                    continue
                if driver[0] in units:
                    return units[driver[0]]
                stack.append(driver[0])
        return None


def classify(cell, name, tree):
    if name in tree:
        return tree[name]
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if is_register(cell):
        return "registers"
    return "combinational"


def report_level(level, run, liberty, tile_power_mw, tile_cell=None):
    power = read_power(f"{run}/power/instances.tsv")
    activity = read_activity(f"{run}/activity/activity.tcl")
    with open(f"{run}/report.json") as handle:
        figures = json.load(handle)["figures"]
    design = Level(level, read_netlist(f"{run}/layout/final.v"), read_liberty_outputs(liberty))
    roots = [port for port in ("clk_core", "clk_ring") if port in design.loads]
    tree, gate_of, root_of = design.trace_clocks(roots)
    units = design.attribute(tree, gate_of)

    missing = [name for name in design.instances if name not in power]
    if missing:
        raise ValueError(f"{run}: {len(missing)} netlist instances have no power row, first {missing[0]}")

    table = defaultdict(float)
    for name, (cell, _) in design.instances.items():
        watts = power[name][1]
        if level == "top" and cell == tile_cell:
            continue
        table[(units[name], classify(cell, name, tree))] += watts * 1e3
    if level == "top":
        tiles = sum(1 for cell, _ in design.instances.values() if cell == tile_cell)
        if not tiles:
            raise ValueError(f"{run}: no instance of the tile {tile_cell}")
        table[("tiles", "tile run")] = tiles * tile_power_mw

    # clock cells on free branches against those behind a gate
    branches = defaultdict(lambda: [0, 0.0])
    for name, kind in tree.items():
        key = (kind, "free" if design.behind.get(name) is None else "behind a gate")
        branches[key][0] += 1
        branches[key][1] += power[name][1] * 1e3

    # gating coverage per unit, from the activity of each register clock pin
    coverage = defaultdict(lambda: [0, 0, 0.0])
    unread = []
    for register, gate in gate_of.items():
        entry = coverage[units[register]]
        entry[0] += 1
        if gate is None:
            continue
        entry[1] += 1
        pin = activity.get(f"{register}.CLK")
        root = activity.get(root_of[register])
        if pin is None or root is None or root[0] == 0:
            unread.append(register)
            continue
        entry[2] += max(0.0, 1.0 - pin[0] / root[0])
    if unread:
        raise ValueError(f"{run}: {len(unread)} gated registers have no clock activity, first {unread[0]}")
    return table, coverage, branches, figures


def format_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(level, table, coverage, branches, figures, run):
    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(v for (u, _), v in table.items() if u == unit))
    classes = CLASSES + (["tile run"] if level == "top" else [])
    header = ["Unit"] + classes + ["Total"]
    rows = []
    for unit in units:
        values = [table.get((unit, kind), 0.0) for kind in classes]
        rows.append([unit] + [f"{value:.3f}" if value else "" for value in values] + [f"{sum(values):.3f}"])
    totals = [sum(table.get((unit, kind), 0.0) for unit in units) for kind in classes]
    rows.append(["total"] + [f"{value:.3f}" for value in totals] + [f"{sum(totals):.3f}"])
    lines = [f"{level}: power by unit and class (mW), from {run}", "",
             format_table(header, rows), "",
             f"The sign-off's power_mw is {figures['power_mw']:.3f} over {figures['workload_ns']:.0f} ns of the workload.", ""]
    rows = []
    for unit in units:
        if unit not in coverage:
            continue
        count, gated, closed = coverage[unit]
        rows.append([unit, count, gated, f"{100.0 * gated / count:.1f}" if count else "",
                     f"{100.0 * closed / gated:.1f}" if gated else ""])
    count = sum(entry[0] for entry in coverage.values())
    gated = sum(entry[1] for entry in coverage.values())
    closed = sum(entry[2] for entry in coverage.values())
    rows.append(["total", count, gated, f"{100.0 * gated / count:.1f}",
                 f"{100.0 * closed / gated:.1f}" if gated else ""])
    lines += [f"{level}: clock gating by unit", "",
              format_table(["Unit", "Registers", "Gated", "Gated %", "Closed % of gated cycles"], rows), ""]
    rows = [[kind, branch, count, f"{watts:.3f}"] for (kind, branch), (count, watts) in sorted(branches.items())]
    lines += [f"{level}: clock cells by branch", "",
              format_table(["Cells", "Branch", "Count", "Power (mW)"], rows), ""]
    return "\n".join(lines)


def render_energy(level, table, activity, pin, run):
    if pin not in activity or activity[pin][0] == 0:
        raise ValueError(f"{run}: no activity on {pin}")
    cycles = activity[pin][0] / 2
    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(v for (u, _), v in table.items() if u == unit))
    header = ["Unit"] + CLASSES + ["Total"]
    rows = []
    for unit in units:
        values = [table.get((unit, kind), 0.0) * 1e9 / cycles for kind in CLASSES]
        rows.append([unit] + [f"{value:.2f}" if value else "" for value in values] + [f"{sum(values):.2f}"])
    totals = [sum(table.get((unit, kind), 0.0) for unit in units) * 1e9 / cycles for kind in CLASSES]
    rows.append(["total"] + [f"{value:.2f}" for value in totals] + [f"{sum(totals):.2f}"])
    return "\n".join([f"{level}: energy per cycle of {pin} (pJ), {cycles:.4g} cycles a second", "",
                      format_table(header, rows), ""])


def main():
    parser = argparse.ArgumentParser(description="power by unit and class from the sign-off's power table")
    parser.add_argument("--tile", required=True, help="sign-off output folder of the tile")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give pin directions")
    parser.add_argument("--tile-cycles", metavar="PIN",
                        help="also give the tile's power as energy per cycle of this clock pin, such as its root gate's output")
    arguments = parser.parse_args()
    try:
        tile = report_level("tile", arguments.tile, arguments.liberty, 0.0)
        with open(f"{arguments.tile}/report.json") as handle:
            tile_cell = json.load(handle)["top"]
        top = report_level("top", arguments.top, arguments.liberty, tile[-1]["power_mw"], tile_cell)
        energy = None
        if arguments.tile_cycles:
            activity = read_activity(f"{arguments.tile}/activity/activity.tcl")
            energy = render_energy("tile", tile[0], activity, arguments.tile_cycles, arguments.tile)
    except (OSError, ValueError, KeyError) as error:
        print(f"power-report: {error}", file=sys.stderr)
        return 1
    print(render("top", *top, arguments.top))
    print(render("tile", *tile, arguments.tile))
    if energy:
        print(energy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
