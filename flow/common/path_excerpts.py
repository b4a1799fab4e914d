import argparse
import math
import os
import re
import sys

EXCERPTS = [
    ("func", "slow_1p08V_125C", "setup"),
    ("func", "slow_1p08V_125C", "hold"),
    ("func", "fast_1p32V_m40C", "setup"),
    ("func", "fast_1p32V_m40C", "hold"),
    ("shift", "slow_1p08V_125C", "setup"),
]
SIDES = {"setup": "max", "hold": "min"}

# lines of the data path kept at each end; the lines between are left out
HEAD = 4
TAIL = 4

# the reports give 4 digits and sta.tsv 6, so they agree to half the last digit
ROUNDING = 0.00005 + 1e-9
# the slack against required less arrival, each rounded to 4 digits
ARITHMETIC = 0.00015 + 1e-9

NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
SEPARATOR = re.compile(r"^-{20,}$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
NOTE = re.compile(r"^\[(WARNING|INFO) ")


class Unreadable(Exception):
    pass


class Row:
    """One line of a path's table: its numbers and its description."""

    def __init__(self, text, number):
        self.text = text
        self.number = number
        tokens = text.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)))
        self.numbers = numbers
        self.description = " ".join(tokens)
        # a pin's line reads '^ pin (cell)', with 'v' for a falling edge; the
        # external delays carry an edge too
        edged = bool(tokens) and tokens[0] in ("^", "v")
        self.label = " ".join(tokens[1:] if edged else tokens)
        self.arc = edged and len(tokens) == 3 and tokens[2].startswith("(") and tokens[2].endswith(")")
        self.pin = tokens[1] if self.arc else None

    def total(self, label):
        return len(self.numbers) == 1 and self.description == label


class Path:
    """One path of a report, as its lines and the figures read from them."""

    def __init__(self):
        self.start = self.end = self.group = self.type = None
        self.start_pin = self.end_pin = None
        self.header = []
        self.columns = self.rule = None
        self.arrival = []
        self.launch = None
        self.required = []
        self.summary = []
        self.slack = self.slack_text = self.verdict = None


def where(path, number):
    return f"{path} line {number}"


def read_name(lines, at, key, path):
    """The name after 'Key:' and the description in brackets, on the same
    line or the next one."""
    number, text = lines[at]
    if not text.startswith(key + ": "):
        raise Unreadable(f"{where(path, number)}: expected '{key}:', found {text.strip()!r}")
    rest = text[len(key) + 2:].strip()
    name, _, description = rest.partition(" ")
    if not name:
        raise Unreadable(f"{where(path, number)}: '{key}:' names nothing")
    used = [text]
    description = description.strip()
    if not description and at + 1 < len(lines) and lines[at + 1][1].strip().startswith("("):
        description = lines[at + 1][1].strip()
        used.append(lines[at + 1][1])
    if not (description.startswith("(") and description.endswith(")")):
        raise Unreadable(f"{where(path, number)}: '{key}: {name}' has no description in brackets")
    return name, used


def parse_path(lines, path, side):
    """One path of a report; lines are (line number, text) from 'Startpoint:'
    to the next path."""
    found = Path()
    at = 0
    found.start, used = read_name(lines, at, "Startpoint", path)
    found.header += used
    at += len(used)
    found.end, used = read_name(lines, at, "Endpoint", path)
    found.header += used
    at += len(used)
    for key in ("Path Group", "Path Type"):
        if at >= len(lines) or not lines[at][1].startswith(key + ": "):
            text = lines[at][1].strip() if at < len(lines) else "the end of the report"
            raise Unreadable(f"{where(path, lines[min(at, len(lines) - 1)][0])}: expected '{key}:', found {text!r}")
        found.header.append(lines[at][1])
        value = lines[at][1][len(key) + 2:].strip()
        if key == "Path Group":
            found.group = value
        else:
            found.type = value
        at += 1
    if found.type != side:
        raise Unreadable(f"{where(path, lines[at - 1][0])}: path type {found.type!r}, expected {side!r}")

    while at < len(lines) and not lines[at][1].strip():
        at += 1
    if at >= len(lines) or not all(word in lines[at][1].split() for word in ("Delay", "Time", "Description")):
        raise Unreadable(f"{where(path, lines[min(at, len(lines) - 1)][0])}: no column header after the path's names")
    found.columns = lines[at][1]
    at += 1
    if at >= len(lines) or not SEPARATOR.match(lines[at][1]):
        raise Unreadable(f"{where(path, lines[min(at, len(lines) - 1)][0])}: no line of dashes under the column header")
    found.rule = lines[at][1]
    at += 1

    def rows_until(label, section):
        nonlocal at
        rows = []
        while at < len(lines):
            number, text = lines[at]
            at += 1
            if not text.strip():
                raise Unreadable(f"{where(path, number)}: blank line inside the {section} before '{label}'")
            row = Row(text, number)
            if row.total(label):
                rows.append(row)
                return rows
            if len(row.numbers) < 2 or not row.description:
                raise Unreadable(f"{where(path, number)}: cannot read {text.strip()!r} in the {section}")
            rows.append(row)
        raise Unreadable(f"{path}: the path from line {lines[0][0]} ends without '{label}'")

    found.arrival = rows_until("data arrival time", "data path")
    while at < len(lines) and not lines[at][1].strip():
        at += 1
    found.required = rows_until("data required time", "required time")

    expected = ["rule", "data required time", "data arrival time", "rule", "slack"]
    for kind in expected:
        if at >= len(lines):
            raise Unreadable(f"{path}: the path from line {lines[0][0]} ends before its slack")
        number, text = lines[at]
        at += 1
        if kind == "rule":
            if not SEPARATOR.match(text):
                raise Unreadable(f"{where(path, number)}: expected a line of dashes, found {text.strip()!r}")
        elif kind == "slack":
            match = SLACK.match(text)
            if not match:
                raise Unreadable(f"{where(path, number)}: expected the slack, found {text.strip()!r}")
            found.slack = float(match.group(1))
            found.verdict = match.group(2)
            found.slack_text = match.group(1)
        else:
            row = Row(text, number)
            if not row.total(kind):
                raise Unreadable(f"{where(path, number)}: expected '{kind}', found {text.strip()!r}")
            if kind == "data required time":
                required = row.numbers[0]
            else:
                arrival = row.numbers[0]
        found.summary.append(text)
    for number, text in lines[at:]:
        if text.strip() and not NOTE.match(text):
            raise Unreadable(f"{where(path, number)}: unexpected {text.strip()!r} after the slack")

    # the table's sums: the summary repeats the totals, and the slack is the
    # required time less the arrival for setup, the other way round for hold
    if abs(required - found.required[-1].numbers[0]) > ROUNDING or \
            abs(-arrival - found.arrival[-1].numbers[0]) > ROUNDING:
        raise Unreadable(f"{path}: the path from line {lines[0][0]} sums up times that its table does not give")
    difference = required + arrival if side == "max" else -(required + arrival)
    if abs(difference - found.slack) > ARITHMETIC:
        raise Unreadable(f"{path}: the path from line {lines[0][0]} gives slack {found.slack_text}, "
                         f"but its times give {difference:.4f}")
    if (found.slack < 0) != (found.verdict == "VIOLATED"):
        raise Unreadable(f"{path}: the path from line {lines[0][0]} calls slack {found.slack_text} {found.verdict}")

    # the data path begins at the input delay or at the startpoint's pin; the
    # lines before it bring the launch clock there
    for index, row in enumerate(found.arrival):
        if row.label == "input external delay" or \
                row.arc and (row.pin == found.start or row.pin.startswith(found.start + "/")):
            found.launch = index
            break
    if found.launch is None:
        raise Unreadable(f"{path}: the path from line {lines[0][0]} never reaches its startpoint {found.start}")
    ends = [row for row in found.arrival if row.arc]
    if not ends or not (ends[-1].pin == found.end or ends[-1].pin.startswith(found.end + "/")):
        raise Unreadable(f"{path}: the path from line {lines[0][0]} does not end at its endpoint {found.end}")
    found.end_pin = ends[-1].pin
    found.start_pin = found.arrival[found.launch].pin
    return found


def read_report(path, side):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    lines = list(enumerate(text.splitlines(), 1))
    starts = [index for index, (_, line) in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise Unreadable(f"{path} holds no path")
    for number, line in lines[:starts[0]]:
        if line.strip() and not NOTE.match(line):
            raise Unreadable(f"{where(path, number)}: unexpected {line.strip()!r} before the first path")
    return [parse_path(lines[start:stop], path, side) for start, stop in zip(starts, starts[1:] + [len(lines)])]


def read_facts(path):
    """The worst slack of each side, and each endpoint's slack, from sta.tsv."""
    worst = {}
    slacks = {"max": [], "min": []}
    ended = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst":
                    if len(fields) != 3 or fields[1] not in slacks:
                        raise Unreadable(f"{where(path, number)}: cannot read the worst slack {line.strip()!r}")
                    worst[fields[1]] = (float(fields[2]), number)
                elif fields[0] == "slack":
                    if len(fields) != 7 or fields[1] not in slacks:
                        raise Unreadable(f"{where(path, number)}: cannot read the slack {line.strip()!r}")
                    slacks[fields[1]].append((float(fields[4]), fields[5], fields[6]))
                elif fields[0] == "end":
                    ended = True
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if not ended:
        raise Unreadable(f"{path} stops before its last line 'end'; the timing session did not finish")
    return worst, slacks


def matches(pin, name):
    return pin == name or pin.startswith(name + "/")


def cross_check(worst_path, facts, tsv, side):
    worst, slacks = facts
    if side not in worst:
        raise Unreadable(f"{tsv} gives no worst {side} slack")
    value, number = worst[side]
    if not math.isfinite(value) or abs(value) > 1e6:
        raise Unreadable(f"{where(tsv, number)}: the worst {side} slack is {value}, so no path was timed")
    if abs(value - worst_path.slack) > ROUNDING:
        raise Unreadable(f"the report's worst {side} slack is {worst_path.slack_text}, "
                         f"but {where(tsv, number)} gives {value:.6f}")
    same = [entry for entry in slacks[side]
            if entry[1] == worst_path.end_pin and matches(entry[2], worst_path.start)]
    if not same:
        raise Unreadable(f"{tsv} has no {side} slack from {worst_path.start} to {worst_path.end_pin}")
    if abs(same[0][0] - worst_path.slack) > ROUNDING:
        raise Unreadable(f"{tsv} gives {same[0][0]:.6f} as the {side} slack of {worst_path.end_pin}, "
                         f"the report {worst_path.slack_text}")
    return value


def left_out(count, column):
    return " " * column + f"... {count} lines left out"


def shortened(rows, head, tail, column):
    if len(rows) <= head + tail + 1:
        return [row.text for row in rows]
    kept = [row.text for row in rows[:head]]
    kept.append(left_out(len(rows) - head - tail, column))
    kept += [row.text for row in rows[len(rows) - tail:]] if tail else []
    return kept


def excerpt(path):
    column = path.columns.index("Description")
    lines = list(path.header) + ["", path.columns, path.rule]
    # the launch clock: its edge and source up to the clock port, then the
    # tree, which the startpoint's own line sums up
    clock = path.arrival[:path.launch]
    first_arc = next((index for index, row in enumerate(clock) if row.arc), len(clock) - 1)
    lines += shortened(clock, first_arc + 1, 0, column)
    lines += shortened(path.arrival[path.launch:-1], HEAD, TAIL, column)
    lines.append(path.arrival[-1].text)
    lines.append("")
    # the capture clock and the checks that make the required time, in full
    lines += [row.text for row in path.required]
    lines += path.summary
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def level_section(level, folder):
    if not os.path.isdir(folder):
        raise Unreadable(f"{level}: no sign-off output folder {folder}")
    out = heading(level, "~")
    out += [f"From the sign-off output in ``{folder}``.", ""]
    for mode, corner, check in EXCERPTS:
        side = SIDES[check]
        timing = os.path.join("timing", mode, corner)
        report = os.path.join(folder, timing, f"{check}.rpt")
        tsv = os.path.join(folder, timing, "sta.tsv")
        paths = read_report(report, side)
        worst_path = min(paths, key=lambda path: path.slack)
        value = cross_check(worst_path, read_facts(tsv), tsv, side)
        groups = []
        for path in paths:
            if path.group not in groups:
                groups.append(path.group)
        out += heading(f"{level}, {mode}, {corner}, {check}", "^")
        out += [f"Slack {worst_path.slack_text} ns ({worst_path.verdict}), path group ``{worst_path.group}``: "
                f"the worst of {len(paths)} paths in ``{timing}/{check}.rpt`` (groups "
                + ", ".join(f"``{group}``" for group in groups)
                + f"); ``sta.tsv`` gives the same worst {side} slack, {value:.6f} ns.", "", "::", ""]
        out += ["   " + line if line else "" for line in excerpt(worst_path)]
        out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="worst-path excerpts of both levels from their sign-off reports")
    parser.add_argument("--tile", required=True, help="sign-off output folder of the tile, named after its level")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top, named after its level")
    arguments = parser.parse_args()
    out = []
    try:
        out += level_section(os.path.basename(os.path.normpath(arguments.tile)), arguments.tile)
        out += level_section(os.path.basename(os.path.normpath(arguments.top)), arguments.top)
    except Unreadable as error:
        sys.exit(f"path excerpts: {error}")
    while out and not out[-1]:
        out.pop()
    print("\n".join(out))


if __name__ == "__main__":
    main()
