import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from timing_view import CORNERS, View, ViewError
from pending import pending_keys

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


def check_order(level, views):
    failures = []
    for key in views["slow"].clock_to_output:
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
                        metavar=("LEVEL[=CELL]", "SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--tile-level", default="geneva_tile")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    # an optimism that the pending list names is printed, not failed
    pending = pending_keys(arguments.pending, "compare-views")
    open_items = []

    failures = []
    rows = []
    views = {}
    try:
        for name, *paths in arguments.views:
            level, _, cell = name.partition("=")
            views[level] = {corner: View(cell or level, corner, path) for corner, path in zip(CORNERS, paths)}
            failures += check_order(level, views[level])
        tile = views.get(arguments.tile_level)
        if tile is None:
            raise CheckError(f"no {arguments.tile_level} views given")
        for corner in CORNERS:
            tables = {context: read_table(f"{arguments.tables}/{context}-{corner}.tsv")
                      for context in ("netlist", "model")}
            rows += compare("tile", TILE_CLASSES, tables["model"], tables["netlist"], corner, tile[corner])
        for label, mode in (("top", ""), ("top-shift", "-shift")):
            for corner in ("slow", "fast"):
                tables = {context: read_table(f"{arguments.tables}/{context}{mode}-{corner}.tsv")
                          for context in ("flat", "top")}
                rows += compare(label, TOP_CLASSES, tables["top"], tables["flat"], corner, tile[corner])
    except (CheckError, ViewError) as error:
        failures.append(str(error))
    if not rows and not failures:
        failures.append("no figure was compared")

    with open(arguments.out, "w") as out:
        out.write("against\tcorner\tclass\tinstance\tpin\tview_ns\tnetlist_ns\tdifference_ns\n")
        for row in rows:
            out.write("\t".join(row[:5]) + "".join(f"\t{value:.4f}" for value in row[5:8]) + "\n")

    # largest difference of each class at any corner, and the largest optimism where it binds
    if rows:
        print(f"{'against':10}{'class':24}{'cases':>6}{'largest':>9}{'corner':>9}  {'at':24}"
              f"{'optimism':>9}{'corner':>8}  {'at':24}")
    for against, label in (("tile", "tile alone"), ("top", "flat top"), ("top-shift", "flat top in shift mode")):
        for name in dict.fromkeys(row[2] for row in rows if row[0] == against):
            found = [row for row in rows if row[0] == against and row[2] == name]
            largest = max(found, key=lambda row: abs(row[7]))
            line = f"{against:10}{name:24}{len(found):>6}{largest[7]:>+9.3f}{largest[1]:>9}  {place(largest):24}"
            check = found[0][8]
            if check:
                binding = [row for row in found if row[1] == BINDING_CORNER[check]]
                worst = max(binding, key=lambda row: row[7])
                line += f"{worst[7]:>+9.3f}{worst[1]:>8}  {place(worst):24}"
                if worst[7] > LIMIT_NS[check]:
                    text = (f"the {worst[1]} view is {worst[7]:.3f} ns optimistic against the {label} "
                            f"in {name} at {place(worst)}, over the {LIMIT_NS[check]} ns of {check} uncertainty")
                    key = f"{arguments.tile_level}-view-{against}-{name.replace(',', '').replace(' ', '-')}"
                    if key in pending:
                        open_items.append((key, text))
                    else:
                        failures.append(text)
            print(line)
    for level, corners in views.items():
        print(f"figure: {level} views hold {corners['slow'].combinational} combinational arcs")
        (pin, side), table = max(corners["slow"].clock_to_output.items(), key=lambda item: item[1][0][0])
        shown = ", ".join(f"{corners[corner].clock_to_output[(pin, side)][0][0]:.3f} {corner}" for corner in CORNERS
                          if (pin, side) in corners[corner].clock_to_output)
        print(f"figure: {level} slowest clock-to-output, {pin} {side}: {shown} ns")

    for key, text in open_items:
        print(f"compare-views: pending ({key}), {text}")
    for failure in failures:
        print(f"compare-views: FAIL, {failure}")
    if failures:
        return 1
    if open_items:
        print("compare-views: OPEN, every miss is on the pending list")
        return 0
    print("compare-views: PASS")
    return 0


def place(row):
    return row[4] if row[3] == "-" else f"{row[3]}/{row[4]}"


if __name__ == "__main__":
    sys.exit(main())
