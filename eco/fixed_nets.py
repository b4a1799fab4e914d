#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
import def_splice  # noqa: E402

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("mapped", help="the mapped ECO's DEF")
    parser.add_argument("extended", help="extended nets, each with the base pin that anchors its branch")
    parser.add_argument("out")
    arguments = parser.parse_args()

    anchors = {}
    with open(arguments.extended) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                anchors[fields[0]] = (fields[1], fields[2])
    base = dict(def_splice.nets(arguments.base)[3])
    lines, start, end, mapped = def_splice.nets(arguments.mapped)

    # every wire is fixed; an extended net keeps its anchor and its new pins
    entries = []
    for name, text in mapped:
        text = text.replace("+ ROUTED", "+ FIXED")
        if name in anchors:
            if name not in base:
                sys.exit(f"fixed nets: extended net {name} is not in the base")
            own = set(PIN.findall(base[name].partition("+")[0]))
            head, plus, rest = text.partition("+")
            pins = [pin for pin in PIN.findall(head) if pin == anchors[name] or pin not in own]
            if anchors[name] not in pins:
                sys.exit(f"fixed nets: the anchor of {name} is not among its pins")
            prefix = re.match(r"^\s*-\s+\S+", head).group(0)
            text = prefix + "".join(f" ( {a} {b} )" for a, b in pins) + " " + plus + rest
        entries.append(text)
    out = lines[:start] + [f"NETS {len(entries)} ;"] + entries + lines[end:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"fixed nets: {len(entries)} nets fixed, {len(anchors)} reduced to their anchor and new pins")


if __name__ == "__main__":
    main()
