import sys


def totals(path):
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    scale = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                resistance += float(line.split()[3])
    if scale is None or not nets:
        sys.exit(f"spef totals: {path} has no *C_UNIT line or no net")
    return nets, capacitance * scale, resistance


reference = totals(sys.argv[1])
print(f"{'extraction':60}{'nets':>8}{'C (pF)':>10}{'R (kohm)':>10}{'C ratio':>9}{'R ratio':>9}")
for path in sys.argv[1:]:
    nets, capacitance, resistance = totals(path)
    print(f"{path:60}{nets:>8}{capacitance:>10.1f}{resistance / 1e3:>10.1f}"
          f"{capacitance / reference[1]:>9.2f}{resistance / reference[2]:>9.2f}")
