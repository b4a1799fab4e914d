import re

CELL = re.compile(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN = re.compile(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)')


# (cell, pin, value) of one simple pin attribute
def pin_attributes(path, attribute):
    value = re.compile(r"\s*" + attribute + r'\s*:\s*"?([^";]*)"?')
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = CELL.match(line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = PIN.match(line)
            if found:
                pin = found.group(1)
                continue
            found = value.match(line)
            if found and cell and pin:
                yield cell, pin, found.group(1).strip()
