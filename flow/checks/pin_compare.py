import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from lef_pins import pin_shapes

SUPPLY_LAYER = "TopMetal1"


class LefError(Exception):
    pass


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"{path} is missing or unreadable ({error.strerror})")
    macro = re.search(rf"\nMACRO {re.escape(name)}\n(.*?)\nEND {re.escape(name)}\n", text, re.S)
    if macro is None:
        raise LefError(f"{path} holds no macro {name}")
    body = macro.group(1)
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", body)
    if size is None:
        raise LefError(f"{path}: macro {name} has no SIZE")
    pins = []
    for pin, text in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        use = re.search(r"USE (\S+) ;", text)
        direction = re.search(r"DIRECTION (\S+) ;", text)
        shapes = [(layer, *(round(value, 3) for value in box)) for layer, *box in pin_shapes(text)]
        if any(layer is None for layer, *_ in shapes):
            raise LefError(f"{path}: pin {pin} has a shape before any layer")
        if not shapes:
            raise LefError(f"{path}: pin {pin} has no shape")
        pins.append({"name": pin, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else None, "shapes": shapes})
    if not pins:
        raise LefError(f"{path}: macro {name} has no pins")
    return tuple(float(value) for value in size.groups()), pins


def straps(pin):
    return sorted({(left, right) for layer, left, bottom, right, top in pin["shapes"]
                   if layer == SUPPLY_LAYER and top - bottom > right - left})


def compare(reference_path, path, name):
    failures = []
    reference_size, reference_pins = read_macro(reference_path, name)
    size, pins = read_macro(path, name)
    if size != reference_size:
        failures.append(f"the macro is {size[0]} x {size[1]} um, not {reference_size[0]} x {reference_size[1]} um")

    signals = [pin for pin in pins if pin["use"] == "SIGNAL" or pin["use"] == "CLOCK"]
    reference_signals = [pin for pin in reference_pins if pin["use"] == "SIGNAL" or pin["use"] == "CLOCK"]
    names = [pin["name"] for pin in signals]
    reference_names = [pin["name"] for pin in reference_signals]
    for missing in sorted(set(reference_names) - set(names)):
        failures.append(f"pin {missing} is missing")
    for extra in sorted(set(names) - set(reference_names)):
        failures.append(f"pin {extra} is not in the reference")
    if set(names) == set(reference_names) and names != reference_names:
        first = next(index for index, (a, b) in enumerate(zip(names, reference_names)) if a != b)
        failures.append(f"the pin order differs from position {first} on ({names[first]} for {reference_names[first]})")
    by_name = {pin["name"]: pin for pin in signals}
    for reference in reference_signals:
        pin = by_name.get(reference["name"])
        if pin is None:
            continue
        if pin["direction"] != reference["direction"]:
            failures.append(f"pin {pin['name']} is {pin['direction']}, not {reference['direction']}")
        if pin["shapes"] != reference["shapes"]:
            layer, *box = pin["shapes"][0]
            reference_layer, *reference_box = reference["shapes"][0]
            failures.append(f"pin {pin['name']} is at {layer} {box}, not at {reference_layer} {reference_box}")

    supplies = {pin["name"]: straps(pin) for pin in pins if pin["use"] in ("POWER", "GROUND")}
    strap_count = 0
    for reference in reference_pins:
        if reference["use"] not in ("POWER", "GROUND"):
            continue
        wanted = straps(reference)
        found = supplies.get(reference["name"])
        if found is None:
            failures.append(f"supply pin {reference['name']} is missing")
        elif found != wanted:
            moved = sorted(set(found) ^ set(wanted))
            failures.append(f"{reference['name']} has {len(found)} {SUPPLY_LAYER} straps against {len(wanted)}, "
                            f"first difference at x = {moved[0][0]} um")
        strap_count += len(wanted)
    return failures, len(reference_signals), strap_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the LEF that the block replaces")
    parser.add_argument("lef", help="the block's own LEF")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    try:
        failures, signals, strap_count = compare(arguments.reference, arguments.lef, arguments.macro)
    except LefError as error:
        print(f"pin-compare: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"pin-compare: FAIL, {failure}")
    if failures:
        return 1
    print(f"pin-compare: PASS, {signals} signal pins in the same order and at the same positions, "
          f"{strap_count} {SUPPLY_LAYER} straps on the same grid, as in {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
