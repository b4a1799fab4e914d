#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def nets(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((k for k, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((k for k, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"def splice: {path} has no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                sys.exit(f"def splice: {path}: a net entry does not start with its name: {line[:80]}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append((current[0], "\n".join(current[1])))
            current = None
    if current is not None:
        sys.exit(f"def splice: {path}: the last net entry has no end")
    return lines, start, end, entries


PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("out")
    parser.add_argument("--extended", help="nets that keep their wiring, fixed for the router, and gain a branch")
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    lines, start, end, base = nets(arguments.base)
    routed = dict(nets(arguments.routed)[3])
    missing = [name for name in touched if name not in routed]
    if missing:
        sys.exit(f"def splice: {len(missing)} touched nets are not in {arguments.routed}: {' '.join(missing[:5])}")

    # the base's entries in their order, the touched ones from the routed
    # design, and new nets at the end
    names = {name for name, _ in base}
    wanted = set(touched)
    entries = [routed[name] if name in wanted else text for name, text in base]
    entries += [routed[name] for name in touched if name not in names]

    # an extended net comes from the routed design, its fixed base wiring
    # written as routed again and the branch joined to it
    # with all the base's pins again
    extended = []
    if arguments.extended:
        with open(arguments.extended) as handle:
            extended = [line.split()[0] for line in handle if line.strip()]
    position = {name: index for index, (name, _) in enumerate(base)}
    base_text = dict(base)
    for name in extended:
        if name not in position or name not in routed or "+ FIXED" not in routed[name]:
            sys.exit(f"def splice: extended net {name} is missing or lost its fixed wiring")
        text = routed[name].replace("+ ROUTED", "NEW").replace("+ FIXED", "+ ROUTED")
        head, plus, rest = text.partition("+")
        pins = PIN.findall(base_text[name].partition("+")[0])
        pins += [pin for pin in PIN.findall(head) if pin not in pins]
        prefix = re.match(r"^\s*-\s+\S+", head).group(0)
        entries[position[name]] = prefix + "".join(f" ( {a} {b} )" for a, b in pins) + " " + plus + rest
    out = lines[:start] + [f"NETS {len(entries)} ;"] + entries + lines[end:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def splice: {len(entries)} nets, {len(wanted & names)} rerouted, {len(wanted - names)} new "
          f"and {len(extended)} extended")


if __name__ == "__main__":
    main()
