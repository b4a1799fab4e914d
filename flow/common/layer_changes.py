import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def layer_names():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    names = {}
    for properties in ElementTree.parse(os.path.join(platform, "sg13g2.lyp")).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def read_top(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"layer-changes: {path} cannot be read: {error}")
    if not layout.has_cell(name):
        sys.exit(f"layer-changes: {path} has no cell {name}")
    return layout, layout.cell(name)


def own_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0, db.Region(), []
    shapes = cell.shapes(index)
    texts = sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))
    return shapes.size(), db.Region(shapes), texts


def instances(layout, cell):
    listed = Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        listed[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return listed


def reached(layout, cell_names, names):
    found = set()
    for cell in filter(None, map(layout.cell, cell_names)):
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                info = layout.get_info(index)
                found.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    return found


def names_in_order(numbers, names):
    return [names.get(number, "%d/%d" % number) for number in numbers]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("top")
    parser.add_argument("--keep", nargs="+", default=[], metavar="LAYER")
    arguments = parser.parse_args()

    base, base_top = read_top(arguments.base, arguments.top)
    changed, changed_top = read_top(arguments.changed, arguments.top)
    if base.dbu != changed.dbu:
        sys.exit(f"layer-changes: the database units differ, {base.dbu} and {changed.dbu} um")
    names = layer_names()

    numbers = sorted({(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()})
    print(f"{'layer':20} {'gds':>7} {'base':>8} {'changed':>8} {'xor um2':>12}")
    moved, kept = [], []
    for number in numbers:
        name = names.get(number, "%d/%d" % number)
        base_count, base_region, base_texts = own_shapes(base, base_top, *number)
        changed_count, changed_region, changed_texts = own_shapes(changed, changed_top, *number)
        area = (base_region ^ changed_region).area() * base.dbu ** 2
        differs = area > 0 or base_count != changed_count or base_texts != changed_texts
        (moved if differs else kept).append(name)
        print(f"{name:20} {'%d/%d' % number:>7} {base_count:>8} {changed_count:>8} {area:>12.4f}  "
              f"{'changed' if differs else 'unchanged'}")

    # Vias are cells of their own, so a moved via changes no layer of the top
    # cell. The layers inside the cells whose instances differ are listed and
    # count against the kept layers as well.
    base_instances = instances(base, base_top)
    changed_instances = instances(changed, changed_top)
    cells = sorted({key[0] for key in (base_instances - changed_instances) + (changed_instances - base_instances)})
    through = sorted(reached(base, cells, names) | reached(changed, cells, names))
    print(f"instances: {base_instances.total()} and {changed_instances.total()}, "
          + (f"not equal in {' '.join(cells)}, which reach {' '.join(through)}" if cells else "equal"))
    moved = [name for name in names_in_order(numbers, names) if name in set(moved) | set(through)]
    kept = [name for name in kept if name not in through]
    print("layers changed: " + " ".join(moved))
    print("layers unchanged: " + " ".join(kept))

    # a kept layer is named alone (Metal5) for every purpose, or in full (Metal5.pin)
    broken = sorted({name for name in moved + through
                     if any(name == keep or name.startswith(keep + ".") for keep in arguments.keep)})
    if broken:
        print(f"layer-changes: {' '.join(broken)} changed in {arguments.changed}, and was to be kept")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
