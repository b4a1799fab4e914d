import argparse
import re
import sys
from collections import deque

import netlist
from netlist import NetlistError

WORD = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])\b|([!'*&+|^()]))")


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text.rstrip()):
            match = WORD.match(text, position)
            if not match:
                raise NetlistError(f"cannot read the Liberty function {text!r}")
            self.tokens.append(match.group(match.lastindex))
            position = match.end()
        self.position = 0
        self.evaluate = self.either()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot read the Liberty function {text!r}")
        self.names = sorted({token for token in self.tokens if token[0].isalpha() or token[0] == "_"})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.exclusive())
        if len(terms) == 1:
            return terms[0]
        return lambda values: any(term(values) for term in terms)

    def exclusive(self):
        terms = [self.product()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.product())
        if len(terms) == 1:
            return terms[0]
        return lambda values: sum(bool(term(values)) for term in terms) % 2 == 1

    def product(self):
        factors = [self.factor()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.position += 1
            factors.append(self.factor())
        if len(factors) == 1:
            return factors[0]
        return lambda values: all(factor(values) for factor in factors)

    def factor(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f"the Liberty function {self.text!r} ends early")
        self.position += 1
        if token == "!":
            inner = self.factor()
            term = lambda values: not inner(values)
        elif token == "(":
            term = self.either()
            if self.peek() != ")":
                raise NetlistError(f"unbalanced parentheses in the Liberty function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            term = lambda values, constant=token == "1": constant
        elif token[0].isalpha() or token[0] == "_":
            term = lambda values, name=token: bool(values[name])
        else:
            raise NetlistError(f"unexpected {token!r} in the Liberty function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            term = (lambda inner: lambda values: not inner(values))(term)
        return term

    # constant value and the pins that still matter, given the pins already known
    def resolve(self, known):
        free = [name for name in self.names if name not in known]
        values = dict(known)
        table = []
        for index in range(1 << len(free)):
            for bit, name in enumerate(free):
                values[name] = (index >> bit) & 1
            table.append(bool(self.evaluate(values)))
        relevant = [name for bit, name in enumerate(free)
                    if any(table[index] != table[index ^ (1 << bit)] for index in range(len(table)))]
        constant = int(table[0]) if all(value == table[0] for value in table) else None
        return constant, relevant


class Kind:
    def __init__(self, cell, memories, blocks):
        self.name = cell.name
        self.cell = cell
        self.outputs = cell.outputs()
        self.functions = {}
        self.next_state = None
        self.asynchronous = []
        self.enables = []
        self.clock_pins = []
        if cell.name in memories or cell.name in blocks:
            self.kind = "memory" if cell.name in memories else "block"
            self.clock_pins = [pin for pin, values in cell.pins.items() if values.get("clock") == "true"]
        elif cell.is_flop:
            self.kind = "register"
            self.next_state = Expression(cell.state.get("next_state", ""))
            for key in ("clear", "preset"):
                if key in cell.state:
                    self.asynchronous.append((key, Expression(cell.state[key])))
            if not cell.clock or not re.fullmatch(r"\w+", cell.clock):
                raise NetlistError(f"{cell.name} is clocked on {cell.clock!r}, not on a pin")
        elif cell.is_latch:
            self.kind = "latch"
        elif cell.is_clock_gate:
            self.kind = "gate"
            self.enables = [pin for pin, values in cell.pins.items()
                            if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true"]
            outputs = [pin for pin, values in cell.pins.items() if values.get("clock_gate_out_pin") == "true"]
            if not cell.clock or not self.enables or len(outputs) != 1:
                raise NetlistError(f"cannot tell the clock, enable and output pins of the clock gate {cell.name}")
        elif not self.outputs:
            self.kind = "passive"
        elif all(pin in cell.functions for pin in self.outputs):
            self.kind = "logic"
            self.functions = {pin: Expression(cell.functions[pin]) for pin in self.outputs}
        else:
            self.kind = "unknown"


class Design:
    def __init__(self, module, cells, memories, blocks, functional):
        self.kinds = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.constants = {"1'b0": 0, "1'b1": 1}
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        for net, value in module.ties:
            if value in self.constants:
                self.constants[self.find(net)] = self.constants[value]

        for cell, name, pins in module.instances:
            if cell not in cells:
                raise NetlistError(f"unknown cell {cell} (instance {name})")
            if cell not in self.kinds:
                self.kinds[cell] = Kind(cells[cell], memories, blocks)
            kind = self.kinds[cell]
            if kind.kind == "unknown":
                raise NetlistError(f"cannot classify the cell {cell} (instance {name}): an output has no function")
            connections = {}
            for pin, bits in pins.items():
                if pin not in cells[cell].directions:
                    raise NetlistError(f"{name} connects {pin}, which {cell} does not have")
                nets = [self.find(bit) for bit in bits]
                for index, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    direction = cells[cell].directions[pin]
                    if direction == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, label)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(name)
                    else:
                        raise NetlistError(f"cannot classify the pin {pin} of {cell} ({direction or 'no direction'})")
                connections[pin] = nets
            self.instances[name] = (kind, connections)

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.drivers.setdefault(self.find(bit), ("port", bit))
        for setting in functional:
            port, _, value = setting.partition("=")
            if port not in module.directions or module.directions[port] != "input" or value not in ("0", "1"):
                raise NetlistError(f"the functional setting {setting} names no input port of {module.name} with 0 or 1")
            self.constants[self.find(port)] = int(value)
        self.propagate()

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    # constants through every cell of logic, the tie cells included
    def propagate(self):
        queue = deque(name for name, (kind, _) in self.instances.items() if kind.kind == "logic")
        waiting = set(queue)
        while queue:
            name = queue.popleft()
            waiting.discard(name)
            kind, connections = self.instances[name]
            known = self.known(connections)
            for pin, expression in kind.functions.items():
                net = connections[pin][0] if connections.get(pin) else None
                if net is None or net in self.constants:
                    continue
                value, _ = expression.resolve(known)
                if value is None:
                    continue
                self.constants[net] = value
                for load in self.loads.get(net, []):
                    if load not in waiting and self.instances[load][0].kind == "logic":
                        waiting.add(load)
                        queue.append(load)

    def known(self, connections):
        return {pin: self.constants[nets[0]] for pin, nets in connections.items()
                if len(nets) == 1 and nets[0] in self.constants}

    def input_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets:
            raise NetlistError(f"the pin {pin} of {name} is open")
        return nets[0]

    def relevant(self, name, expression):
        _, connections = self.instances[name]
        _, pins = expression.resolve(self.known(connections))
        return [self.input_net(name, pin) for pin in pins]

    def driver(self, net):
        if net in self.constants:
            return ("constant", None)
        if net not in self.drivers:
            raise NetlistError(f"net {net} has no driver")
        return self.drivers[net]


def register_name(instance):
    return instance.split("$")[0]


class Check:
    def __init__(self, design, clock, other_clocks, reset_ports, other_resets, synchronizer, clocked_reset):
        self.design = design
        self.clock = clock
        self.other_clocks = set(other_clocks)
        self.reset_ports = set(reset_ports)
        self.other_resets = set(other_resets)
        self.synchronizer = synchronizer
        self.clocked_reset = frozenset(clocked_reset)
        self.clock_roots = {}
        self.reset_roots = {}
        self.registers = {}
        self.crossings = {}
        self.other_domain = set()
        self.synchronizer_flops = {}
        self.data_offenders = {}
        self.pins = 0
        self.constant_pins = 0

    # the clock port of a register, through buffers, inverters and clock gates
    def clock_root(self, net):
        gates = []
        seen = set()
        while True:
            if net in self.clock_roots:
                port, rest = self.clock_roots[net]
                return port, gates + rest
            if net in seen:
                raise NetlistError(f"the clock net {net} runs in a loop")
            seen.add(net)
            name, pin = self.design.driver(net)
            if name == "port":
                return pin, gates
            if name == "constant":
                raise NetlistError(f"the clock net {net} is tied to {self.design.constants[net]}")
            kind, _ = self.design.instances[name]
            if kind.kind == "gate":
                gates.append(name)
                net = self.design.input_net(name, kind.cell.clock)
            elif kind.kind == "logic":
                inputs = self.design.relevant(name, kind.functions[pin])
                if len(inputs) != 1:
                    raise NetlistError(f"cannot follow the clock net {net} through {name} ({kind.name})")
                net = inputs[0]
            else:
                raise NetlistError(f"the clock net {net} comes from {name} ({kind.name}), not a clock port")

    def register_clock(self, name):
        kind, _ = self.design.instances[name]
        net = self.design.input_net(name, kind.cell.clock)
        port, gates = self.clock_root(net)
        self.clock_roots[net] = (port, gates)
        return port, gates

    # registers, ports and macro outputs behind a reset net
    def reset_sources(self, net):
        if net in self.reset_roots:
            return self.reset_roots[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.reset_roots:
                found |= self.reset_roots[current]
                continue
            name, pin = self.design.driver(current)
            if name == "constant":
                continue
            if name == "port":
                found.add(f"port {pin}")
                continue
            kind, _ = self.design.instances[name]
            if kind.kind == "logic":
                stack += self.design.relevant(name, kind.functions[pin])
            elif kind.kind == "register":
                found.add(register_name(name))
            elif kind.kind in ("memory", "block"):
                found.add(f"{name}/{pin}")
            else:
                raise NetlistError(f"the reset net {net} comes from {name} ({kind.name})")
        self.reset_roots[net] = frozenset(found)
        return self.reset_roots[net]

    # A net of logic whose registers are exactly those of the clocked reset is
    # that reset or its inverse, which changes only on clock edges.
    def is_clocked_reset(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name, pin = self.design.driver(current)
            if name in ("constant", "port"):
                return False
            kind, _ = self.design.instances[name]
            if kind.kind == "logic":
                stack += self.design.relevant(name, kind.functions[pin])
            elif kind.kind == "register":
                found.add(register_name(name))
            else:
                return False
            if len(found) > len(self.clocked_reset) or not found <= self.clocked_reset:
                return False
        return found == self.clocked_reset

    def classify_reset(self, name):
        kind, connections = self.design.instances[name]
        sources = set()
        for key, expression in kind.asynchronous:
            value, pins = expression.resolve(self.design.known(connections))
            if value == 1:
                raise NetlistError(f"{name} is held in its {key} by a tied pin")
            for pin in pins:
                sources |= self.reset_sources(self.design.input_net(name, pin))
        return sources

    def trace(self, memories):
        queue = deque()
        for name in sorted(memories):
            kind, connections = self.design.instances[name]
            for pin, nets in connections.items():
                if pin in kind.clock_pins or kind.cell.directions[pin] != "input":
                    continue
                for index, net in enumerate(nets):
                    label = f"{name}/{pin}" if len(nets) == 1 else f"{name}/{pin}[{len(nets) - 1 - index}]"
                    self.pins += 1
                    if net in self.design.constants:
                        self.constant_pins += 1
                    else:
                        queue.append((net, label, f"{name}/{pin}"))
        # a net is traced once for each register or gate that takes it, so that
        # every taker of a synchronizer flop or a crossing is seen
        reached = set()
        while queue:
            net, label, consumer = queue.popleft()
            if (net, consumer) in reached:
                continue
            reached.add((net, consumer))
            name, pin = self.design.driver(net)
            if name == "port" and pin in self.reset_ports:
                self.data_offenders.setdefault((consumer, f"port {pin}"), label)
            if name in ("constant", "port"):
                continue
            kind, _ = self.design.instances[name]
            if kind.kind == "logic" and self.is_clocked_reset(net):
                continue
            if kind.kind == "logic":
                for source in self.design.relevant(name, kind.functions[pin]):
                    queue.append((source, label, consumer))
            elif kind.kind in ("memory", "block"):
                continue
            elif kind.kind == "register":
                queue += [(source, label, taker) for source, taker in self.register(name, label, consumer)]
            else:
                raise NetlistError(f"the trace from {label} meets {name} ({kind.name}), which it cannot follow")

    # a register met by the trace: classified once, and its data and enables traced on
    def register(self, name, label, consumer):
        if name in self.crossings:
            self.crossings[name][2].add(consumer)
        if name in self.registers or name in self.crossings or name in self.other_domain:
            return []
        kind, _ = self.design.instances[name]
        if register_name(name).startswith(self.synchronizer + "."):
            self.synchronizer_flops.setdefault(name, label)
            if self.classify_reset(name):
                self.data_offenders.setdefault((consumer, name), label)
            return []
        port, gates = self.register_clock(name)
        if port in self.other_clocks:
            self.other_domain.add(name)
            return []
        if port != self.clock:
            raise NetlistError(f"{name} is clocked from {port}, neither {self.clock} nor {', '.join(sorted(self.other_clocks))}")
        # A flop cleared straight from the other domain's reset port is an
        # in-reset flag, which the core passes through flops of its own.
        sources = self.classify_reset(name)
        if sources and all(source.startswith("port ") and source[5:] in self.other_resets for source in sources):
            self.crossings[name] = (sources, label, {consumer})
            return []
        # The clocked reset is taken as a synchronous clear. On a clear pin
        # its path through the clear arc to the SRAM goes untimed.
        state = "offender" if sources else "none"
        self.registers[name] = (state, sources, label, gates)
        inputs = [(net, name) for net in self.design.relevant(name, kind.next_state)]
        for gate in gates:
            gate_kind, gate_connections = self.design.instances[gate]
            known = self.design.known(gate_connections)
            enables = [pin for pin in gate_kind.enables if known.get(pin) != 0]
            inputs += [(self.design.input_net(gate, pin), gate) for pin in enables]
        return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top-module", default="geneva_top")
    parser.add_argument("--memory", nargs="+", default=["RM_IHPSG13_1P_256x64_c2_bm_bist"])
    parser.add_argument("--block", nargs="*", default=["geneva_tile"])
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--other-clock", nargs="*", default=["clk_ring"])
    parser.add_argument("--reset-port", nargs="*", default=["rst_core_n", "rst_ring_n"])
    parser.add_argument("--other-reset", nargs="*", default=["rst_ring_n"])
    parser.add_argument("--functional", nargs="*", default=["scan_mode=0", "scan_en=0"])
    parser.add_argument("--synchronizer", default="u_core_reset_sync")
    parser.add_argument("--clocked-reset", nargs="+",
                        default=["u_core_reset_sync.g_clocked.assert_second", "u_core_reset_sync.release_second"])
    parser.add_argument("--registers")
    arguments = parser.parse_args()

    try:
        cells = netlist.read_liberty(arguments.liberty)
        modules = netlist.read_verilog([arguments.netlist])
        if arguments.top_module not in modules:
            raise NetlistError(f"{arguments.netlist} defines no {arguments.top_module}")
        design = Design(modules[arguments.top_module], cells, arguments.memory, arguments.block, arguments.functional)
        memories = [name for name, (kind, _) in design.instances.items() if kind.kind == "memory"]
        if not memories:
            raise NetlistError(f"{arguments.top_module} has no instance of {', '.join(arguments.memory)}")
        for name in memories:
            kind, connections = design.instances[name]
            if not kind.clock_pins:
                raise NetlistError(f"the Liberty view of {kind.name} marks no clock pin")
            for pin in kind.cell.inputs():
                if not connections.get(pin):
                    raise NetlistError(f"the pin {pin} of {name} is open")
        check = Check(design, arguments.clock, arguments.other_clock, arguments.reset_port, arguments.other_reset,
                      arguments.synchronizer, arguments.clocked_reset)
        check.trace(memories)
        flops = {register_name(name) for name, (kind, _) in design.instances.items() if kind.kind == "register"}
    except (NetlistError, OSError) as error:
        print(f"sram-resets: FAIL, {error}")
        return 1

    failures = []
    registers = check.registers
    print(f"sram-resets: {arguments.top_module} in {arguments.netlist}")
    offenders = sorted(register for register, (state, *_) in registers.items() if state == "offender")
    for register in offenders:
        _, sources, label, _ = registers[register]
        print(f"sram-resets: offender {register} is reset asynchronously from {' and '.join(sorted(sources))} "
              f"and reaches {label}")
    for (consumer, source), label in sorted(check.data_offenders.items()):
        print(f"sram-resets: offender {consumer} takes {register_name(source)} (asserted asynchronously) and reaches {label}")
    unsynchronized = []
    for register, (sources, label, consumers) in sorted(check.crossings.items()):
        print(f"sram-resets: crossing {register} is reset from {' and '.join(sorted(sources))} "
              f"and feeds {' and '.join(sorted(consumers))}")
        for consumer in sorted(consumers):
            if consumer not in registers:
                unsynchronized.append(consumer)
                print(f"sram-resets: offender {consumer} takes the crossing {register} without a register between "
                      f"and reaches {label}")
    for register, label in sorted(check.synchronizer_flops.items()):
        print(f"sram-resets: synchronizer flop {register_name(register)} reaches {label}")

    counts = {state: sum(1 for entry in registers.values() if entry[0] == state) for state in ("none", "offender")}
    rows = [("SRAMs", len(memories)),
            ("SRAM input pins traced", f"{check.pins} ({check.constant_pins} tied)"),
            ("registers in the cones", len(registers)),
            ("without asynchronous reset", counts["none"]),
            ("with asynchronous reset", counts["offender"]),
            ("crossings at the edge", len(check.crossings)),
            (f"{', '.join(arguments.other_clock)} registers at the edge", len(check.other_domain))]
    for title, value in rows:
        print(f"sram-resets: {title:32} {value}")

    if arguments.registers:
        with open(arguments.registers, "w") as handle:
            for register in sorted(registers):
                state, sources, label, gates = registers[register]
                handle.write(f"{register}\t{state}\t{','.join(sorted(sources)) or '-'}\t{','.join(gates) or '-'}\t{label}\n")
            for register, (sources, label, _) in sorted(check.crossings.items()):
                handle.write(f"{register}\tcrossing\t{','.join(sorted(sources))}\t-\t{label}\n")

    for register in sorted(set(arguments.clocked_reset) - flops):
        failures.append(f"the clocked reset's register {register} is not a register of {arguments.top_module}")
    if offenders:
        failures.append(f"registers in the SRAM cones with an asynchronous clear or preset: {len(offenders)}")
    if check.data_offenders:
        failures.append(f"inputs in the SRAM cones that take a reset port or an asynchronously reset flop of "
                        f"{arguments.synchronizer}: {len(check.data_offenders)}")
    if unsynchronized:
        failures.append(f"inputs in the SRAM cones that take a crossing without a register between: {len(unsynchronized)}")
    for failure in failures:
        print(f"sram-resets: FAIL, {failure}")
    if failures:
        return 1
    print("sram-resets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
