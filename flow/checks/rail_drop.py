"""Static drop on one Metal1 rail, traced to the cells on it; a report, not a check.

Reads the sign-off's drop map (ir/NET.voltage.csv) and its power table
(power/instances.tsv), takes the worst node of the map, or the rail given,
and lists the cells whose VDD or VSS pin lies on that rail between two feed
points, the rail's vias to the straps. Each cell's share of the drop at the
worst point follows from a uniform rail fed at both ends:
R(a, min) R(max, b) / R(a, b) times the cell's current, with R in ohms of
the rail's length. The sum is set beside the drop that the solver gave
between the feed and the worst point.
"""
import argparse
import csv

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("voltage", help="ir/NET.voltage.csv of the sign-off")
parser.add_argument("power", help="power/instances.tsv of the sign-off")
parser.add_argument("--feeds", nargs=2, type=float, required=True, metavar="X",
                    help="x of the rail's feed points, in um")
parser.add_argument("--rail", type=float, help="y of the rail in um; the worst node's rail if not given")
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--ohms-per-um", type=float, default=0.135 / 0.44,
                    help="the rail's resistance per um (Metal1 at 0.135 ohm a square, 0.44 um wide)")
parser.add_argument("--top", type=int, default=8)
args = parser.parse_args()

power = {}
with open(args.power) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        power[row["instance"]] = (row["cell"], float(row["total_w"]))
with open(args.voltage) as handle:
    nodes = [(r["Instance"].replace("\\", ""), float(r["X location"]), float(r["Y location"]), float(r["Voltage"]))
             for r in csv.DictReader(handle)]
ground = nodes[0][3] < args.volts / 2
drop = (lambda v: v) if ground else (lambda v: args.volts - v)
worst = max(nodes, key=lambda n: drop(n[3]))
rail = args.rail if args.rail is not None else worst[2]
a, b = sorted(args.feeds)
on_rail = [n for n in nodes if abs(n[2] - rail) < 1.0 and a < n[1] < b]
point = max(on_rail, key=lambda n: drop(n[3]))
ends = [min(on_rail, key=lambda n: abs(n[1] - x)) for x in (a, b)]
r = args.ohms_per_um


def share(x):
    low, high = min(x, point[1]), max(x, point[1])
    return r * (low - a) * r * (b - high) / (r * (b - a))


cells = []
for name, x, y, v in on_rail:
    cell, watts = power.get(name, ("?", 0.0))
    amps = watts / args.volts
    cells.append((amps * share(x), name, cell, x, watts))
cells.sort(reverse=True)
model = sum(c[0] for c in cells)
print(f"rail drop: worst node {worst[0]} at ({worst[1]:.1f}, {worst[2]:.2f}) um, {drop(worst[3]) * 1e3:.2f} mV")
print(f"rail drop: rail at y = {rail:.2f} um, fed at x = {a:.2f} and {b:.2f} um, {len(on_rail)} cells, "
      f"{sum(c[4] for c in cells) * 1e3:.3f} mW")
print(f"rail drop: worst point on it {point[0]} at x = {point[1]:.1f} um, {drop(point[3]) * 1e3:.2f} mV; "
      f"nodes nearest the feeds {drop(ends[0][3]) * 1e3:.2f} and {drop(ends[1][3]) * 1e3:.2f} mV")
print(f"rail drop: the line model gives {model * 1e3:.2f} mV above the feeds at that point")
for mv, name, cell, x, watts in cells[:args.top]:
    print(f"rail drop:   {mv * 1e3:5.2f} mV {name} ({cell}) at x = {x:.1f} um, {watts * 1e6:.1f} uW")
