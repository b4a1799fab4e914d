import argparse
import collections
import re
import sys

import klayout.db

from lef_pins import pin_shapes
from timing_view import CORNERS, View, ViewError

SUPPLY_LAYER = "TopMetal1"
CLOCK_SLEW_NS = 0.1
PIN_GROUP_GAP_UM = 50.0


def read_lef(path, level):
    text = open(path).read()
    macro = re.search(rf"\nMACRO {level}\n(.*?)\nEND {level}\n", text, re.S)
    if macro is None:
        sys.exit(f"handoff facts: no macro {level} in {path}")
    body = macro.group(1)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    symmetry = re.search(r"SYMMETRY ([^;]*);", body)
    supplies = {}
    for name, use, pin in re.findall(r"\n  PIN (\S+)\n(?:.*?)USE (POWER|GROUND) ;(.*?)\n  END \1", body, re.S):
        supplies[name] = pin_shapes(pin)
    return width, height, symmetry.group(1).strip() if symmetry else None, supplies


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def straps(supplies, height):
    found = []
    for net, rectangles in supplies.items():
        layers = {layer for layer, *_ in rectangles}
        if layers != {SUPPLY_LAYER}:
            sys.exit(f"handoff facts: {net} has pins on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        columns = collections.defaultdict(list)
        for _, left, bottom, right, top in rectangles:
            columns[(left, right)].append((bottom, top))
        for (left, right), spans in columns.items():
            found.append((net, (left + right) / 2, right - left, merge(spans)))
    return sorted(found, key=lambda strap: strap[1])


def pitch_and_offset(centres):
    steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
    pitch = steps.most_common(1)[0][0]
    offsets = collections.Counter(round(centre % pitch, 3) for centre in centres)
    return pitch, offsets.most_common(1)[0][0]


def interfaces(path):
    groups = collections.OrderedDict()
    with open(path) as handle:
        next(handle)
        for line in handle:
            edge, _, pin, layer, x, y = line.rstrip("\n").split("\t")
            base = re.sub(r"\[\d+\]$", "", pin)
            along = float(x) if edge in ("south", "north") else float(y)
            groups.setdefault((base, edge, layer), []).append(along)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("lef")
    parser.add_argument("pins")
    parser.add_argument("--views", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--straps", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    width, height, symmetry, supplies = read_lef(arguments.lef, level)
    print(f"figure: {level} outline {width:.2f} x {height:.2f} um, {width * height / 1e6:.4f} mm2")
    print(f"figure: {level} symmetry {symmetry or 'not given in the abstract'}")

    found = straps(supplies, height)
    with open(arguments.straps, "w") as out:
        out.write("net\tlayer\tx_um\twidth_um\tpin_spans_um\n")
        for net, centre, strap_width, spans in found:
            shown = " ".join(f"{low:.2f}-{high:.2f}" for low, high in spans)
            out.write(f"{net}\t{SUPPLY_LAYER}\t{centre:.3f}\t{strap_width:.3f}\t{shown}\n")
    for net in supplies:
        mine = [strap for strap in found if strap[0] == net]
        centres = [centre for _, centre, _, _ in mine]
        pitch, offset = pitch_and_offset(centres)
        off_grid = [centre for centre in centres if abs((centre - offset + pitch / 2) % pitch - pitch / 2) > 0.001]
        whole = [strap for strap in mine if strap[3] == [[0.0, height]]]
        widths = sorted({round(strap[2], 3) for strap in mine})
        print(f"figure: {level} {net} {len(mine)} {SUPPLY_LAYER} straps {'/'.join(map(str, widths))} um wide, "
              f"pitch {pitch:.2f} um at {offset:.2f} um from the west edge, x {centres[0]:.2f} to {centres[-1]:.2f} um")
        if off_grid:
            print(f"figure: {level} {net} straps off that grid at x {', '.join(f'{centre:.2f}' for centre in off_grid)} um")
        partial = [strap for strap in mine if strap[3] != [[0.0, height]]]
        print(f"figure: {level} {net} {len(whole)} straps are pins over the whole height, {len(partial)} only in part")
        for spans in sorted({tuple(map(tuple, strap[3])) for strap in partial}):
            xs = [strap[1] for strap in partial if tuple(map(tuple, strap[3])) == spans]
            shown = ", ".join(f"{low:.2f} to {high:.2f}" for low, high in spans) + " um"
            if len(spans) > 4:
                shown = f"{spans[0][0]:.2f} to {spans[-1][1]:.2f} um in {len(spans)} pieces"
            print(f"figure: {level} {net} {len(xs)} straps from x {min(xs):.2f} to {max(xs):.2f} um "
                  f"are pins at y {shown}")

    # a gap of more than PIN_GROUP_GAP_UM along the edge starts a new group
    for (base, edge, layer), positions in interfaces(arguments.pins).items():
        positions.sort()
        groups = [[positions[0], positions[0]]]
        for position in positions[1:]:
            if position - groups[-1][1] > PIN_GROUP_GAP_UM:
                groups.append([position, position])
            groups[-1][1] = position
        shown = ", ".join(f"{low:.2f} to {high:.2f}" for low, high in groups)
        print(f"figure: {level} pins {base} {len(positions)} on the {edge} edge, {layer}, at {shown} um along it")

    # layers of the GDS by the kit's names, to show what the block leaves to the chip
    names = {}
    with open(arguments.layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
                names.setdefault(int(fields[2]), fields[0])
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            used.add(layout.get_info(index).layer)
    found = {names.get(layer) for layer in used}
    stack = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
    print(f"figure: {level} GDS metal and top via layers {', '.join(name for name in stack if name in found)}, "
          f"none on {', '.join(name for name in stack if name not in found) or 'no layer'}")

    try:
        views = {corner: View(level, corner, path) for corner, path in zip(CORNERS, arguments.views)}
    except ViewError as error:
        sys.exit(f"handoff facts: {error}")
    for clock in views["slow"].clocks:
        shown = ", ".join(f"{views[corner].latency(clock, 'min', CLOCK_SLEW_NS):.3f} to "
                          f"{views[corner].latency(clock, 'max', CLOCK_SLEW_NS):.3f} ns {corner}" for corner in CORNERS)
        print(f"figure: {level} {clock} latency in the views at a {CLOCK_SLEW_NS} ns clock transition: {shown}")


if __name__ == "__main__":
    main()
