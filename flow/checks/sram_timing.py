import argparse
import sys

STATES = ("timed", "constant", "unchecked", "unconstrained", "scan-held")
SLACKS = ("setup", "hold", "reset_setup", "reset_hold")


def read_session(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    if not lines:
        raise ValueError(f"{path}: no rows")
    session = {"name": None, "period": None, "pins": []}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 9:
            raise ValueError(f"{path} line {number}: {len(fields)} fields, not 9")
        mode, corner, period, pin, state = fields[:5]
        if state not in STATES:
            raise ValueError(f"{path} line {number}: unknown state {state}")
        name = f"{mode} {corner}"
        if session["name"] not in (None, name) or session["period"] not in (None, period):
            raise ValueError(f"{path} line {number}: {name} at {period} ns in a table of {session['name']}")
        session["name"], session["period"] = name, period
        slacks = {}
        for kind, value in zip(SLACKS, fields[5:]):
            try:
                slacks[kind] = None if value == "-" else float(value)
            except ValueError:
                raise ValueError(f"{path} line {number}: {kind} slack {value} is not a number")
        session["pins"].append((pin, state, slacks))
    try:
        float(session["period"])
    except ValueError:
        raise ValueError(f"{path}: period {session['period']} is not a number")
    session["mode"] = session["name"].split()[0]
    return session


def worst(pins, kind):
    found = [(slacks[kind], pin) for pin, state, slacks in pins if slacks[kind] is not None]
    return min(found) if found else None


def shown(value):
    return "-" if value is None else f"{value[0]:.3f}"


def judge(session):
    name = session["name"]
    pins = session["pins"]
    counts = {state: sum(1 for pin, found, slacks in pins if found == state) for state in STATES}
    late = [pin for pin, state, slacks in pins
            if any(slacks[kind] is not None and slacks[kind] < 0.0 for kind in ("setup", "hold"))]
    reached = [pin for pin, state, slacks in pins
               if slacks["reset_setup"] is not None or slacks["reset_hold"] is not None]
    reset_late = [pin for pin, state, slacks in pins
                  if any(slacks[kind] is not None and slacks[kind] < 0.0 for kind in ("reset_setup", "reset_hold"))]
    open_pins = [pin for pin, state, slacks in pins if state == "unconstrained"]
    figures = {kind: worst(pins, kind) for kind in SLACKS}
    row = (name, session["period"], len(pins), counts["constant"], counts["unchecked"], counts["timed"],
           counts["unconstrained"], counts["scan-held"], len(late), shown(figures["setup"]), shown(figures["hold"]),
           len(reached), shown(figures["reset_setup"]), shown(figures["reset_hold"]))

    notes = []
    for kind in ("setup", "hold"):
        if figures[kind]:
            notes.append(f"{name}: worst {kind} {figures[kind][0]:.3f} ns at {figures[kind][1]}")
    if reached:
        text = ", ".join(f"worst {kind[6:]} {figures[kind][0]:.3f} ns at {figures[kind][1]}"
                         for kind in ("reset_setup", "reset_hold") if figures[kind])
        notes.append(f"{name}: the clocked reset's flops reach {len(reached)} SRAM input pins, {text}")
    else:
        notes.append(f"{name}: the clocked reset's flops reach no SRAM input pin")
    if counts["unchecked"]:
        notes.append(f"{name}: {counts['unchecked']} pins have no setup or hold check in the SRAM's library "
                     f"(such as {next(pin for pin, state, slacks in pins if state == 'unchecked')}), "
                     "and only their slack from path exceptions counts")
    if counts["scan-held"]:
        notes.append(f"{name}: {counts['scan-held']} pins have no setup or no hold check under the scan case "
                     "analysis and have both with it lifted, so they pass")

    failures = []
    if counts["timed"] + counts["unconstrained"] + counts["scan-held"] == 0:
        failures.append(f"{name}: no SRAM input pin has a check in the library and a changing value")
    if late:
        kind = min((figures[kind][0], kind) for kind in ("setup", "hold") if figures[kind])[1]
        failures.append(f"{name}: {len(late)} SRAM input pins late, "
                        f"worst {kind} {figures[kind][0]:.3f} ns at {figures[kind][1]}")
    if reset_late:
        kind = min((figures[kind][0], kind) for kind in ("reset_setup", "reset_hold") if figures[kind])[1]
        failures.append(f"{name}: {len(reset_late)} of the {len(reached)} SRAM input pins that the clocked "
                        f"reset's flops reach are late, worst {kind[6:]} {figures[kind][0]:.3f} ns at {figures[kind][1]}")
    if open_pins:
        failures.append(f"{name}: {len(open_pins)} SRAM input pins have no setup or no hold check, such as {open_pins[0]}")
    if counts["scan-held"] and session["mode"] != "shift":
        failures.append(f"{name}: {counts['scan-held']} pins marked open under the scan case analysis outside shift mode")
    return row, notes, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    failures = []
    rows = []
    notes = []
    for path in arguments.tables:
        try:
            row, session_notes, session_failures = judge(read_session(path))
        except ValueError as error:
            failures.append(str(error))
            continue
        rows.append(row)
        notes += session_notes
        failures += session_failures
        notes.append(f"{row[0]}: {'FAIL' if session_failures else 'PASS'}")

    heading = ("session", "period", "pins", "constant", "no check", "timed", "open", "scan", "late",
               "setup ns", "hold ns", "reset pins", "reset setup", "reset hold")
    widths = [max(len(str(row[column])) for row in [heading] + rows) + 2 for column in range(len(heading))]
    for row in [heading] + rows:
        print(f"{row[0]:<{widths[0]}}" + "".join(f"{str(value):>{width}}" for value, width in zip(row[1:], widths[1:])))
    for note in notes:
        print(f"sram-timing: {note}")
    for failure in failures:
        print(f"sram-timing: FAIL, {failure}")
    if failures or not rows:
        print("check-sram-timing: FAIL")
        return 1
    print("check-sram-timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
