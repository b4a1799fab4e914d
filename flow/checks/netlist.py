import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.ties = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise NetlistError("the netlist ends early")
        value = self.stream[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected 'module', found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            return self.constant(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)

    @staticmethod
    def constant(word):
        width, value = word.split("'")
        width = int(width) if width else 32
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
        digits = value.lstrip("sS")[1:].replace("_", "")
        if set(digits.lower()) & set("xz?"):
            return ["1'bx"] * width
        number = int(digits, base)
        return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases += [(net, source) for net, source in zip(left, right) if not source.startswith("1'b")]
            module.ties += [(net, source) for net, source in zip(left, right) if source.startswith("1'b")]
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_verilog(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        try:
            modules.update(Parser(text).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
    return modules


GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')


def groups(text, start, end):
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise NetlistError("a Liberty group is not closed")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock = None
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False
        self.pins = {}
        self.state = {}

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    # a buffer gives False and an inverter True; any other cell None
    def follower(self):
        if self.is_flop or self.is_clock_gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        if function in (source, f"({source})"):
            return False
        if function in (f"!{source}", f"({source})'", f"{source}'", f"!({source})"):
            return True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = re.sub(r"/\*.*?\*/|\\\n", " ", handle.read(), flags=re.DOTALL)
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        for kind, library, start, end in groups(text, 0, len(text)):
            if kind != "library":
                raise NetlistError(f"{path}: no library group")
            for kind, name, cell_start, cell_end in groups(text, start, end):
                if kind != "cell":
                    continue
                cell = Cell(name)
                body = text[cell_start:cell_end]
                for inner, label, inner_start, inner_end in groups(body, 0, len(body)):
                    part = body[inner_start:inner_end]
                    if inner in ("pin", "bus"):
                        own = part
                        while True:
                            stripped = re.sub(r"\w+\s*\([^)]*\)\s*\{[^{}]*\}", "", own)
                            if stripped == own:
                                break
                            own = stripped
                        values = dict(ATTRIBUTE.findall(own))
                        for pin in label.replace('"', "").split(","):
                            pin = pin.strip()
                            cell.directions[pin] = values.get("direction", "").strip()
                            cell.pins[pin] = values
                            if "function" in values:
                                cell.functions[pin] = values["function"].strip()
                            if values.get("clock_gate_clock_pin") == "true":
                                cell.clock = pin
                    elif inner == "ff":
                        cell.is_flop = True
                        values = dict(ATTRIBUTE.findall(part))
                        cell.clock = values.get("clocked_on", "").strip()
                        cell.state = values
                    elif inner == "latch":
                        cell.is_latch = True
                        cell.state = dict(ATTRIBUTE.findall(part))
                cell.is_clock_gate = re.search(r"clock_gating_integrated_cell\s*:", body) is not None
                cells[name] = cell
    if not cells:
        raise NetlistError("no cell was read from the Liberty files")
    return cells
