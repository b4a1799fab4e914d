import argparse
import math
import re
import sys

import netlist
import scan_chains
from pending import pending_keys

UTILIZATION = {"tile": 0.68, "top": 0.62}
TOLERANCE = 0.03
SRAM_HALO_UM = {"pin": 10.0, "back": 2.4, "side": 5.0}
EDGE_UM = 1.0
MAX_CHAIN = 600
TILE_ORIENTATION = {"u_tile0": "R0", "u_tile1": "MY", "u_tile2": "MX", "u_tile3": "R180"}
ROW_ORIENTATION = ["R0", "MY", "R0", "MY"]
MAX_CHANNEL_UM = 30.0
BANK_ORIENTATION = {0: "R0", 1: "MX"}
TOP_SIGNAL_LAYER = {"tile": "Metal4", "top": "Metal5"}
FORBIDDEN_LAYER = "TopMetal2"
TILE_CLOCK_REACH_UM = 40.0
MODULES = {"tile": "geneva_tile", "top": "geneva_top"}
LEVELS = dict(MODULES)


class FactsError(Exception):
    pass


class Facts:
    def __init__(self, path):
        self.path = path
        self.rows = {}
        try:
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if not fields or not fields[0]:
                        continue
                    if fields[0] != "setting":
                        fields = [field.replace("\\", "") for field in fields]
                    self.rows.setdefault(fields[0], []).append(fields[1:])
        except OSError as error:
            raise FactsError(f"{path}: {error.strerror}")
        for key in ("level", "die", "core", "cells", "netlist"):
            if key not in self.rows:
                raise FactsError(f"{path}: no {key} line, the facts are incomplete")
        try:
            self.level = self.one("level")[0]
            self.die = [float(value) for value in self.one("die")]
            self.core = [float(value) for value in self.one("core")]
            count, area, spacers, spares, spare_area = self.one("cells")
            self.cell_count = int(count)
            self.cell_area = float(area)
            self.spare_count = int(spares)
            self.spare_area = float(spare_area)
        except (ValueError, IndexError) as error:
            raise FactsError(f"{path}: {error}")
        if self.level not in UTILIZATION:
            raise FactsError(f"{path}: no level {self.level}")
        self.blocks = {row[0]: {"master": row[1], "orient": row[2], "status": row[3],
                                "box": [float(value) for value in row[4:8]]}
                       for row in self.rows.get("block", [])}
        self.settings = {row[0]: row[1] if len(row) > 1 else "" for row in self.rows.get("setting", [])}

    def one(self, key):
        return self.rows[key][0]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def clip(box, outline):
    return [max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3])]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def srams(facts):
    return {name: block for name, block in facts.blocks.items() if block["master"].startswith("RM_IHPSG13")}


def tiles(facts):
    return {name: block for name, block in facts.blocks.items() if block["master"] == MODULES["tile"]}


def utilization(facts, failures):
    die = facts.die
    core = facts.core
    print(f"{facts.level}: {facts.path}")
    print(f"{facts.level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {area(die) / 1e6:.4f} mm2")
    print(f"{facts.level}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area(core):.0f} um2")
    free = area(core)
    if facts.level == "top":
        taken = [clip(block["box"], core) for block in tiles(facts).values()]
        taken += [clip(sram_halo(block), core) for block in srams(facts).values()]
        if len(taken) != 12:
            failures.append(f"{facts.level}: found {len(taken)} tiles and SRAMs, not 12")
        blocked = union_area(taken)
        free -= blocked
        print(f"{facts.level}: tiles, SRAMs and their halos take {blocked:.0f} um2, {free:.0f} um2 left free")
    if free <= 0.0:
        failures.append(f"{facts.level}: no free area")
        return
    # spare cells are no logic, so the target is judged without them
    logic_area = facts.cell_area - facts.spare_area
    used = logic_area / free
    target = UTILIZATION[facts.level]
    print(f"{facts.level}: {facts.cell_count - facts.spare_count} cells, {logic_area:.0f} um2, "
          f"utilization {100 * used:.1f}% (target {100 * target:.0f}% +-{100 * TOLERANCE:.0f} points)")
    print(f"{facts.level}: with {facts.spare_count} spare cells of {facts.spare_area:.0f} um2, "
          f"utilization {100 * facts.cell_area / free:.1f}%")
    print(f"figure: {facts.level}_utilization_pct = {100 * used:.1f}")
    print(f"figure: {facts.level}_utilization_with_spares_pct = {100 * facts.cell_area / free:.1f}")
    if abs(used - target) > TOLERANCE + 1e-9:
        failures.append((f"{LEVELS[facts.level]}-utilization",
                         f"{facts.level}: utilization {100 * used:.1f}% is off the {100 * target:.0f}% target "
                         f"by more than {100 * TOLERANCE:.0f} points"))


def edges(box, die):
    found = set()
    if box[0] <= die[0] + EDGE_UM:
        found.add("west")
    if box[2] >= die[2] - EDGE_UM:
        found.add("east")
    if box[1] <= die[1] + EDGE_UM:
        found.add("south")
    if box[3] >= die[3] - EDGE_UM:
        found.add("north")
    return found


def interface_edges(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FactsError(f"{path}: {error.strerror}")
    start = next((index for index, line in enumerate(lines)
                  if line.strip() == "Top ports" and index + 1 < len(lines) and lines[index + 1].startswith("---")), None)
    if start is None:
        raise FactsError(f"{path}: no section Top ports")
    rows = []
    for index in range(start + 2, len(lines)):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[index + 1]) and line.strip():
            break
        if line.strip().startswith("* - "):
            rows.append([line.strip()[4:]])
        elif line.strip().startswith("- ") and rows:
            rows[-1].append(line.strip()[2:])
        elif line.strip() == "-" and rows:
            rows[-1].append("")
    if len(rows) < 2 or "Edge" not in rows[0] or "Port" not in rows[0]:
        raise FactsError(f"{path}: the table of top ports has no Port and Edge columns")
    port_column = rows[0].index("Port")
    edge_column = rows[0].index("Edge")
    result = {}
    for row in rows[1:]:
        for name in re.findall(r"``(\w+)``", row[port_column]):
            result[name] = row[edge_column].strip()
    return result


def pins(facts, failures, interface):
    die = facts.die
    ports = {}
    for name, io, signal, layer, *box in facts.rows.get("port", []):
        ports.setdefault(name, []).append((signal, layer, [float(value) for value in box]))
    if not ports:
        failures.append(f"{facts.level}: no port has a pin")
        return ports
    signals = [name for name, shapes in ports.items() if shapes[0][0] not in ("POWER", "GROUND")]
    pin_edge = facts.settings.get("pin_edge", "west")
    print(f"{facts.level}: {len(signals)} signal ports, sides checked against "
          f"{f'the {pin_edge} edge and the clock corner' if facts.level == 'tile' else 'the interface description'}")
    for name, shapes in sorted(ports.items()):
        signal = shapes[0][0]
        if signal in ("POWER", "GROUND"):
            continue
        sides = set().union(*(edges(box, die) for _, _, box in shapes))
        base = name.split("[")[0]
        if facts.level == "tile":
            if name == "clk_core" and pin_edge == "south":
                box = shapes[0][2]
                middle = (box[0] + box[2]) / 2.0
                if "south" not in sides or die[2] - middle > 0.1 * (die[2] - die[0]):
                    failures.append(f"tile: clk_core is not at the south-east corner of the south edge")
            elif name == "clk_core":
                box = shapes[0][2]
                middle = (box[1] + box[3]) / 2.0
                if "east" not in sides or middle - die[1] > 0.1 * (die[3] - die[1]):
                    failures.append(f"tile: clk_core is not at the south-east corner of the east edge")
            elif sides != {pin_edge}:
                failures.append(f"tile: {name} is on the {'/'.join(sorted(sides)) or 'inside'} edge, not the {pin_edge}")
        else:
            wanted = interface.get(base)
            if wanted is None:
                failures.append(f"top: port {name} is not in the interface description")
            elif wanted not in sides:
                failures.append(f"top: {name} is on the {'/'.join(sorted(sides)) or 'inside'} edge, not the {wanted}")
    return ports


def tile_row(facts, failures, blocks):
    order = [f"u_tile{index}" for index in facts.settings.get("tile_order", "0 1 2 3").split()]
    orientation = dict(zip(order, ROW_ORIENTATION))
    for name in order:
        if name not in blocks:
            failures.append(f"top: no tile {name}")
            return orientation, []
    boxes = [blocks[name]["box"] for name in order]
    for left, right, name in zip(boxes, boxes[1:], order[1:]):
        if right[0] <= left[2] or right[0] - left[2] > MAX_CHANNEL_UM:
            failures.append(f"top: {name} stands {right[0] - left[2]:.2f} um east of its western neighbour, "
                            f"not in a row with channels of at most {MAX_CHANNEL_UM} um")
    if any(abs(box[3] - facts.core[3]) > 0.01 for box in boxes):
        failures.append("top: the tiles do not stand against the core's north edge")
    return orientation, [order[0:2], order[2:4]]


def pair_grid(facts, failures, pairs):
    columns = [column.split() for column in re.findall(r"\{([^{}]*)\}", facts.settings.get("pair_columns", ""))]
    if len(columns) != 2:
        failures.append("top: the flow names no two columns of pairs")
        return
    edges = []
    for column in columns:
        lefts = {round(pairs[int(pair)][0]["box"][0], 2) for pair in column if int(pair) in pairs}
        tops = [pairs[int(pair)][0]["box"][3] for pair in column if int(pair) in pairs]
        if len(lefts) != 1 or len(tops) != 2 or tops[0] <= tops[1]:
            failures.append(f"top: pairs {' and '.join(column)} do not stand in one column, the first north")
            return
        edges.append(lefts.pop())
    width = max(block["box"][2] - block["box"][0] for banks in pairs.values() for block in banks.values())
    gap = edges[1] - edges[0] - width - 2 * SRAM_HALO_UM["side"]
    wanted = float(facts.settings.get("pair_gap", 0.0))
    print(f"top: pairs {columns[0]} west of {columns[1]}, {gap:.2f} um between the columns' halos")
    if gap < 0.9 * wanted:
        failures.append(f"top: the pair columns leave {gap:.2f} um between their halos, under 90% of {wanted} um")


def macros(facts, failures):
    blocks = tiles(facts)
    row = facts.settings.get("arrangement") == "row"
    meeting = [list(TILE_ORIENTATION)]
    orientation = TILE_ORIENTATION
    if row:
        orientation, meeting = tile_row(facts, failures, blocks)
    for name, orient in orientation.items():
        if name not in blocks:
            failures.append(f"top: no tile {name}")
        elif blocks[name]["orient"] != orient:
            failures.append(f"top: {name} is in {blocks[name]['orient']}, not {orient}")
    pattern = re.compile(facts.settings.get("sram_name_pattern", r"(\d)[^0-9]*g_bank\W*(\d)"))
    pairs = {}
    memories = srams(facts)
    if len(memories) != 8:
        failures.append(f"top: {len(memories)} SRAMs, not 8")
    for name, block in memories.items():
        match = pattern.search(name)
        if not match:
            failures.append(f"top: SRAM {name} names no pair and bank")
            continue
        pair, bank = int(match.group(1)), int(match.group(2))
        pairs.setdefault(pair, {})[bank] = block
        if block["orient"] != BANK_ORIENTATION.get(bank):
            failures.append(f"top: bank {'AB'[bank] if bank < 2 else bank} SRAM {name} is in {block['orient']}, "
                            f"not {BANK_ORIENTATION.get(bank)}")
    for pair, banks in sorted(pairs.items()):
        if set(banks) != {0, 1}:
            failures.append(f"top: pair {pair} lacks a bank")
            continue
        gap = banks[0]["box"][1] - banks[1]["box"][3]
        if gap < 2 * SRAM_HALO_UM["pin"]:
            failures.append(f"top: pair {pair} has bank A {gap:.2f} um above bank B, not above their strip")
    print("top: " + ", ".join(f"{name} {block['orient']}" for name, block in sorted(blocks.items()))
          + f"; {len(memories)} SRAMs in " + ", ".join(sorted({block["orient"] for block in memories.values()})))
    if row:
        pair_grid(facts, failures, pairs)
    for name, block in list(blocks.items()) + list(memories.items()):
        if block["status"] not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            failures.append(f"top: {name} is {block['status']}")
    # the clock pins of the 2 x 2 block meet at its centre, those of a row
    # at the channel of each two neighbours
    clocks = {row[0]: [float(value) for value in row[1:5]] for row in facts.rows.get("tile_clock_pin", [])}
    if len(clocks) != 4:
        failures.append(f"top: {len(clocks)} tile clock pins found, not 4")
        return
    for group in meeting:
        centres = [((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
                   for name, box in clocks.items() if name.split("/")[0] in group]
        if len(centres) != len(group):
            failures.append(f"top: the clock pins of {', '.join(group)} are not all found")
            continue
        middle = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        reach = max(math.dist(centre, middle) for centre in centres)
        print(f"top: clock pins of {', '.join(group)} lie within {reach:.1f} um of ({middle[0]:.1f}, {middle[1]:.1f})")
        if reach > TILE_CLOCK_REACH_UM:
            failures.append(f"top: the clock pins of {', '.join(group)} lie up to {reach:.1f} um from their centre, "
                            f"over {TILE_CLOCK_REACH_UM} um")


def sram_halo(block):
    x0, y0, x1, y1 = block["box"]
    pin_below = block["orient"] == "R0"
    below = SRAM_HALO_UM["pin"] if pin_below else SRAM_HALO_UM["back"]
    above = SRAM_HALO_UM["back"] if pin_below else SRAM_HALO_UM["pin"]
    side = SRAM_HALO_UM["side"]
    return [x0 - side, y0 - below, x1 + side, y1 + above]


def keepouts(facts, failures):
    hard = [[float(value) for value in row[1:5]] for row in facts.rows.get("blockage", []) if row[0] == "hard"]
    inside = {row[0]: int(row[1]) for row in facts.rows.get("halo_cells", [])}
    for name, block in srams(facts).items():
        halo = clip(sram_halo(block), facts.core)
        covered = any(box[0] <= halo[0] + 0.01 and box[1] <= halo[1] + 0.01 and
                      box[2] >= halo[2] - 0.01 and box[3] >= halo[3] - 0.01 for box in hard)
        if not covered:
            failures.append(f"top: no hard blockage covers the halo of {name}")
        if inside.get(name, 0):
            failures.append(f"top: {inside[name]} cells lie in the halo of {name}")
    print(f"top: {len(hard)} hard blockages, {sum(inside.values())} cells in the SRAM halos "
          f"({SRAM_HALO_UM['pin']:.1f} um at the pins, {SRAM_HALO_UM['back']:.1f} um at the back, "
          f"{SRAM_HALO_UM['side']:.1f} um at the sides)")
    for side in ("pin", "back", "side"):
        key = "sram_side_halo" if side == "side" else f"sram_{side}_halo" if side == "pin" else "sram_back_gap"
        value = facts.settings.get(key)
        if value is None or abs(float(value) - SRAM_HALO_UM[side]) > 1e-6:
            failures.append(f"top: the flow's {key} is {value}, not {SRAM_HALO_UM[side]}")


def layer_number(name):
    match = re.fullmatch(r"Metal(\d)", name)
    return int(match.group(1)) if match else None


def layers(facts, failures, ports):
    highest = layer_number(TOP_SIGNAL_LAYER[facts.level])
    setting = facts.settings.get("signal_layers", "")
    match = re.fullmatch(r"(Metal\d)-(Metal\d)", setting)
    if not match or layer_number(match.group(2)) > highest:
        failures.append(f"{facts.level}: the flow routes signals on {setting or 'unset layers'}, "
                        f"not within Metal1-{TOP_SIGNAL_LAYER[facts.level]}")
    for name, shapes in ports.items():
        for signal, layer, box in shapes:
            if signal in ("POWER", "GROUND"):
                continue
            number = layer_number(layer)
            if number is None or number > highest:
                failures.append(f"{facts.level}: port {name} has a pin on {layer}")
    routed = {row[0]: int(row[1]) for row in facts.rows.get("routed_layer", [])}
    for layer, count in sorted(routed.items()):
        number = layer_number(layer)
        if number is None or number > highest:
            failures.append(f"{facts.level}: {count} signal wires or vias reach {layer}")
    for key in ("special_layer", "master_layer"):
        for row in facts.rows.get(key, []):
            if FORBIDDEN_LAYER in row:
                failures.append(f"{facts.level}: {FORBIDDEN_LAYER} is used ({key.replace('_', ' ')} {' '.join(row)})")
                break
    nets = int(facts.one("routed_nets")[0]) if "routed_nets" in facts.rows else 0
    print(f"{facts.level}: signals on {setting}, {nets} routed nets, layers {', '.join(sorted(routed)) or 'none yet'}")


def chains(facts, failures, liberty):
    try:
        cells = netlist.read_liberty(liberty)
        path = facts.one("netlist")[0]
        modules = netlist.read_verilog([path])
    except netlist.NetlistError as error:
        failures.append(f"{facts.level}: {error}")
        return
    top = MODULES[facts.level]
    if top not in modules:
        failures.append(f"{facts.level}: {path} defines no {top}")
        return
    block_pins = {}
    for master, pin, io, signal in facts.rows.get("master_pin", []):
        block_pins.setdefault(master, {})[pin] = io.lower()
    design = scan_chains.Design(modules[top], cells, block_pins=block_pins)
    try:
        maximum = int(facts.settings.get("scan_max_length", "0"))
    except ValueError:
        maximum = 0
    if not 0 < maximum <= MAX_CHAIN:
        failures.append(f"{facts.level}: the flow's scan_max_length is {facts.settings.get('scan_max_length')}, "
                        f"not within {MAX_CHAIN}")
    if facts.level == "tile":
        expected = {index: "clk_core" for index in range(4)}
    else:
        expected = {index: "clk_core" for index in range(16, 20)}
        expected[20] = "clk_ring"
    stitched = 0
    for index, domain in expected.items():
        chain = scan_chains.trace(design, f"scan_in[{index}]")
        stitched += len(chain["flops"])
        domains = ",".join(sorted(chain["domains"])) or "none"
        print(f"{facts.level}: chain {index}, {chain['length']} flops on {domains}")
        if chain["error"]:
            failures.append(f"{facts.level}: chain {index}: {chain['error']}")
            continue
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"{facts.level}: chain {index} ends at {chain['end']}")
        if chain["length"] > MAX_CHAIN:
            failures.append(f"{facts.level}: chain {index} has {chain['length']} flops, over {MAX_CHAIN}")
        if chain["domains"] != {domain}:
            failures.append(f"{facts.level}: chain {index} holds flops of {domains}, not {domain} alone")
    # spare flops stay off the chains by design
    spares = [name for name in design.scan_flops() if name.lstrip("\\").startswith("spare_")]
    print(f"{facts.level}: {len(spares)} spare scan flops, off the chains")
    unstitched = len(design.scan_flops()) - len(spares) - stitched
    if unstitched:
        failures.append(f"{facts.level}: {unstitched} scan flops are on no chain")
    if facts.level == "top":
        hooked = 0
        for index in range(16):
            tile, local = divmod(index, 4)
            chain = scan_chains.trace(design, f"scan_in[{index}]")
            if chain["error"]:
                failures.append(f"top: scan_in[{index}] does not reach u_tile{tile}: {chain['error']}")
            elif chain["flops"] or chain["end"] != f"u_tile{tile}/scan_in[{local}]":
                failures.append(f"top: scan_in[{index}] reaches {chain['end']} through {len(chain['flops'])} flops, "
                                f"not u_tile{tile}/scan_in[{local}] alone")
            else:
                hooked += 1
            source = design.source(design.port_nets.get(f"scan_out[{index}]", ""))
            if source != f"u_tile{tile}/scan_out[{local}]":
                failures.append(f"top: scan_out[{index}] is driven from {source}, not u_tile{tile}/scan_out[{local}]")
            else:
                hooked += 1
        print(f"top: {hooked} of 32 tile chain ports join scan_in and scan_out to the tiles' own chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["utilization", "targets"])
    parser.add_argument("facts", nargs="+")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--tile-module", default=MODULES["tile"])
    parser.add_argument("--top-module", default=MODULES["top"])
    parser.add_argument("--top-level", help="the top's level name, which keys its pending rows; default: its module")
    parser.add_argument("--pin-halo", type=float, default=SRAM_HALO_UM["pin"])
    arguments = parser.parse_args()
    MODULES.update(tile=arguments.tile_module, top=arguments.top_module)
    LEVELS.update(tile=arguments.tile_module, top=arguments.top_level or arguments.top_module)
    SRAM_HALO_UM["pin"] = arguments.pin_halo
    check = "utilization" if arguments.kind == "utilization" else "floorplan-targets"
    failures = []
    try:
        interface = interface_edges(arguments.interface) if arguments.kind == "targets" else {}
        for path in arguments.facts:
            facts = Facts(path)
            utilization(facts, failures)
            if arguments.kind == "utilization":
                continue
            setting = facts.settings.get("utilization")
            if setting is None or abs(float(setting) - UTILIZATION[facts.level]) > 1e-6:
                failures.append(f"{facts.level}: the flow's utilization is {setting}, "
                                f"not {UTILIZATION[facts.level]}")
            ports = pins(facts, failures, interface)
            if facts.level == "top":
                macros(facts, failures)
                keepouts(facts, failures)
            layers(facts, failures, ports)
            chains(facts, failures, arguments.liberty)
    except (FactsError, ValueError) as error:
        failures.append(str(error))
    # a miss that the pending list names is printed, not failed
    pending = pending_keys(arguments.pending, check)
    open_items = [failure for failure in failures if isinstance(failure, tuple) and failure[0] in pending]
    failures = [failure for failure in failures if failure not in open_items]
    for key, text in open_items:
        print(f"{check}: pending ({key}), {text}")
    for failure in failures:
        print(f"{check}: FAIL, {failure[1] if isinstance(failure, tuple) else failure}")
    if failures:
        return 1
    if open_items:
        print(f"{check}: OPEN, every miss is on the pending list")
        return 0
    print(f"{check}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
