import argparse
import collections
import re
import statistics
import sys


def clock_nets(def_path):
    nets = {}
    name = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    name = start.group(1)
                if name and "+ USE CLOCK" in line:
                    nets[name.replace("\\", "")] = "NONDEFAULTRULE" in line
    if not nets:
        sys.exit(f"clock coupling: {def_path} names no clock net")
    return nets


def coupling(spef_path, wanted):
    names = {}
    scale = None
    totals = {}
    coupled = collections.defaultdict(float)
    neighbours = collections.defaultdict(lambda: collections.defaultdict(float))
    net = None
    section = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                net = names.get(key, key).replace("\\", "")
                section = None
                if net in wanted:
                    totals[net] = float(total)
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                if section == "map" and re.match(r"^\*\d+ ", line):
                    key, name = line.split()[:2]
                    names[key] = name
                else:
                    section = None
            elif section == "cap" and net in totals:
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].split(":")[0]
                    other = names.get(other, other).replace("\\", "")
                    coupled[net] += float(fields[3])
                    neighbours[net][other] += float(fields[3])
    if scale is None or not totals:
        sys.exit(f"clock coupling: {spef_path} has no *C_UNIT line or none of the clock nets")
    return ({net: total * scale for net, total in totals.items()},
            {net: value * scale for net, value in coupled.items()},
            {net: {other: value * scale for other, value in row.items()} for net, row in neighbours.items()})


def group(net, spaced):
    kind = "leaf" if "_leaf_" in net else "trunk and branch"
    return f"{kind}, {'spacing rule' if spaced else 'default rule'}"


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spef")
parser.add_argument("--worst", type=int, default=8, help="clock nets listed with their largest neighbours")
arguments = parser.parse_args()

rules = clock_nets(arguments.def_file)
totals, coupled, neighbours = coupling(arguments.spef, rules)
groups = collections.defaultdict(list)
for net in totals:
    groups[group(net, rules[net])].append(net)

print(f"{'clock nets':36}{'count':>7}{'C (fF)':>10}{'coupled (fF)':>14}{'share':>8}{'largest share':>15}")
for name in sorted(groups):
    members = groups[name]
    total = sum(totals[net] for net in members)
    share = [coupled.get(net, 0.0) / totals[net] for net in members if totals[net] > 0]
    print(f"{name:36}{len(members):>7}{total:>10.1f}{sum(coupled.get(net, 0.0) for net in members):>14.1f}"
          f"{100 * sum(coupled.get(net, 0.0) for net in members) / total:>7.1f}%{100 * max(share):>14.1f}%")

print()
print("clock nets with the most coupled capacitance, and their largest neighbours (fF)")
for net in sorted(totals, key=lambda name: -coupled.get(name, 0.0))[:arguments.worst]:
    row = sorted(neighbours.get(net, {}).items(), key=lambda item: -item[1])[:3]
    others = ", ".join(f"{other} {value:.1f}" for other, value in row)
    print(f"  {net}: {totals[net]:.1f} total, {coupled.get(net, 0.0):.1f} coupled; {others}")
