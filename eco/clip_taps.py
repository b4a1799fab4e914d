#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
import liberty_pins  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
VECTORS = 4096
DAC_MAX = 8191

# ring word fields and codes (interface description, Ring words)
KIND_CONTROL = 2
OPERATION_READ = 2
OPERATION_CLEAR = 3


def cell_functions(liberty):
    return {(cell, pin): function for cell, pin, function in liberty_pins.pin_attributes(liberty, "function")}


def read_netlist(path):
    text = open(path).read()
    instances = re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|geneva\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    cells = {}
    driver = {}
    loads = collections.Counter()
    for match in instances:
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net] += 1
    return cells, driver, loads


def register_name(instance):
    return re.sub(r"\$.*", "", instance)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def rounded(total):
    return (total + 64 - (1 if total < 0 else 0)) >> 7


class Vectors:
    def __init__(self, count, seed):
        self.count = count
        self.mask = (1 << count) - 1
        self.random = random.Random(seed)
        self.words = {}

    def field(self, name, width, chooser):
        values = [chooser(self.random) for _ in range(self.count)]
        self.words[name] = values
        bits = {}
        for bit in range(width):
            vector = 0
            for index, value in enumerate(values):
                if (value >> bit) & 1:
                    vector |= 1 << index
            bits[bit] = vector
        return bits

    def signal(self, predicate):
        vector = 0
        for index in range(self.count):
            if predicate({name: values[index] for name, values in self.words.items()}):
                vector |= 1 << index
        return vector


def sums(generator):
    # a total near each limit of r in most vectors, anywhere in the rest
    if generator.random() < 0.25:
        total = generator.randrange(-(1 << 26), 1 << 26)
    else:
        edge = generator.choice([DAC_MAX * 128 + 64, -DAC_MAX * 128 - 64, -(DAC_MAX + 1) * 128 - 64,
                                 DAC_MAX * 128 - 64, -DAC_MAX * 128 + 64])
        total = edge + generator.randrange(-300, 300)
    west = generator.randrange(max(-(1 << 25), total - (1 << 25) + 1), min(1 << 25, total + (1 << 25)))
    return (west & ((1 << 26) - 1)) | (((total - west) & ((1 << 26) - 1)) << 26)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = cell_functions(arguments.liberty)
    cells, driver, loads = read_netlist(arguments.netlist)
    vectors = Vectors(VECTORS, arguments.seed)

    # stage 10 sums of both channels, in one word each: west in 25:0, east in 51:26
    sum_bits = {channel: vectors.field(f"sums_{channel}", 52, sums) for channel in "iq"}

    # the fill complete in half the vectors
    fill_bits = vectors.field("fill", 4, lambda g: 8 if g.random() < 0.5 else g.randrange(16))

    # the snapshot counter at its last count in half the vectors
    count_bits = vectors.field("count", 5, lambda g: 31 if g.random() < 0.5 else g.randrange(32))
    warm_bits = vectors.field("warm", 1, lambda g: g.randrange(2))
    ring_reset_bits = vectors.field("ring_in_reset", 1, lambda g: int(g.random() < 0.25))

    # the status toggle's synchronizer and the node's re-arm state
    seen_bits = vectors.field("seen", 1, lambda g: g.randrange(2))
    expected_bits = vectors.field("expected", 1, lambda g: g.randrange(2))
    core_reset_bits = vectors.field("core_in_reset", 1, lambda g: int(g.random() < 0.25))
    rearm_bits = vectors.field("rearm", 3, lambda g: 0 if g.random() < 0.6 else g.randrange(8))

    # incoming ring words addressed to the node in half the vectors
    def ring_word(generator):
        word = generator.randrange(1 << 48)
        if generator.random() < 0.5:
            word &= ~(7 << 45)
        if generator.random() < 0.5:
            word = (word & ~(3 << 43)) | (KIND_CONTROL << 43)
        if generator.random() < 0.5:
            word = (word & ~(7 << 40)) | (generator.choice([OPERATION_READ, OPERATION_CLEAR]) << 40)
        return word
    word_bits = vectors.field("word", 48, ring_word)
    valid_bits = vectors.field("valid", 1, lambda g: int(g.random() < 0.75))

    fixed = {}
    for channel in "iq":
        for bit in range(26):
            fixed[f"u_combiner.west_sum_{channel}[{bit}]"] = sum_bits[channel][bit]
            fixed[f"u_combiner.east_sum_{channel}[{bit}]"] = sum_bits[channel][26 + bit]
    for bit in range(5):
        fixed[f"u_sequencer.status_count[{bit}]"] = count_bits[bit]
    for bit in range(4):
        fixed[f"u_combiner.fill_count[{bit}]"] = fill_bits[bit]
    fixed["u_sequencer.status_warm"] = warm_bits[0]
    fixed["u_core_port.u_ring_reset_delay.stage[1]"] = ring_reset_bits[0]
    fixed["u_ring_node.u_status_sync.stage[2]"] = seen_bits[0]
    fixed["u_ring_node.status_expected"] = expected_bits[0]
    fixed["u_ring_node.u_core_reset_delay.stage[1]"] = core_reset_bits[0]
    for bit in range(3):
        fixed[f"u_ring_node.rearm_count[{bit}]"] = rearm_bits[bit]
    ports = {f"ring_in_data[{bit}]": word_bits[bit] for bit in range(48)}
    ports["ring_in_valid"] = valid_bits[0]
    missing = [name for name in fixed if not any(register_name(cell) == name for cell in cells)]
    if missing:
        sys.exit(f"clip taps: no register {missing[0]} in the netlist")

    # wanted signals
    def whole_sum(words, channel):
        value = words[f"sums_{channel}"]
        return signed(value & ((1 << 26) - 1), 26) + signed(value >> 26, 26)

    def ring_field(words, low, width):
        return (words["word"] >> low) & ((1 << width) - 1)

    def for_node(words):
        return words["valid"] and ring_field(words, 45, 3) == 0 and ring_field(words, 43, 2) == KIND_CONTROL

    wanted = {}
    for channel in "iq":
        wanted[f"too_high_{channel}"] = vectors.signal(lambda w, c=channel: rounded(whole_sum(w, c)) > DAC_MAX)
        wanted[f"too_low_{channel}"] = vectors.signal(lambda w, c=channel: rounded(whole_sum(w, c)) < -DAC_MAX)
        wanted[f"clip_{channel}"] = wanted[f"too_high_{channel}"] | wanted[f"too_low_{channel}"]
    # the DAC register takes the limits only once the fill is complete, so a
    # condition already qualified by it serves as well
    filled = vectors.signal(lambda w: w["fill"] == 8)
    for name in [name for name in wanted if name.startswith(("too_", "clip_"))]:
        wanted[f"{name}_filled"] = wanted[name] & filled
        wanted[f"{name}_kept"] = vectors.mask & ~wanted[name] & filled
    wanted["status_take"] = vectors.signal(lambda w: w["warm"] and not w["ring_in_reset"] and w["count"] == 31)
    wanted["status_arrives"] = vectors.signal(
        lambda w: w["seen"] != w["expected"] and not w["core_in_reset"] and w["rearm"] == 0)
    wanted["status_clear"] = vectors.signal(lambda w: for_node(w) and ring_field(w, 40, 3) == OPERATION_CLEAR)
    wanted["status_reply"] = vectors.signal(
        lambda w: for_node(w) and ring_field(w, 40, 3) in (OPERATION_READ, OPERATION_CLEAR))
    for name, vector in wanted.items():
        if vector in (0, vectors.mask):
            sys.exit(f"clip taps: the vectors never decide {name}")

    # The netlist is simulated from random register, macro and port values,
    # biased towards the cases that decide each signal. A net that equals a
    # signal, or its inverse, on every vector is a candidate; the equivalence
    # check of the ECO with the changed RTL proves the one that is taken.
    inputs = {}
    extra = random.Random(arguments.seed + 1)
    for name, (master, pins) in cells.items():
        if "dfrbp" in master or master.startswith(("RM_", "geneva")):
            for pin, net in pins.items():
                if net and driver.get(net, (None,))[0] == name:
                    inputs[net] = fixed.get(register_name(name), extra.getrandbits(VECTORS))
                    # the kit's flop resets to 0, so synthesis keeps a register
                    # that resets to 1 inverted between an inverter pair
                    if register_name(name) in fixed and re.search(r"\$_DFFE?_PP1", name):
                        inputs[net] = vectors.mask & ~inputs[net]
    for net, vector in ports.items():
        inputs[net] = vector

    values = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in inputs:
                values[current] = inputs[current]
            elif current in ("1'b0", "1'h0"):
                values[current] = 0
            elif current in ("1'b1", "1'h1"):
                values[current] = vectors.mask
            elif current not in driver:
                values[current] = None
            else:
                instance, pin = driver[current]
                master, pins = cells[instance]
                function = functions.get((master, pin))
                if function is None or pin == "GCLK":
                    values[current] = None
                    stack.pop()
                    continue
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
                pending = [pins.get(name, "") for name in names if pins.get(name, "") not in values]
                if pending:
                    stack.extend(pending)
                    continue
                operands = {name: values.get(pins.get(name, "")) for name in names}
                if any(value is None for value in operands.values()):
                    values[current] = None
                else:
                    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
                    expression = re.sub(r"([A-Za-z_]\w*)", r"operands['\1']", expression)
                    expression = re.sub(r"(\]|\))\s+(operands|\(|~)", r"\1 & \2", expression)
                    values[current] = eval(expression) & vectors.mask
            stack.pop()

    for net in driver:
        evaluate(net)

    candidates = collections.defaultdict(list)
    for net, value in values.items():
        if value is None or net not in driver:
            continue
        for name, vector in wanted.items():
            if value == vector:
                candidates[name].append(("+", net))
            elif value == vectors.mask & ~vector:
                candidates[name].append(("-", net))

    # nets named by the registers that they feed
    named = {}
    for name, (master, pins) in cells.items():
        register = register_name(name)
        if register == "u_combiner.dac_valid":
            named["dac_take"] = pins["D"]
        elif register == "u_ring_node.ring_out_data[25]":
            named["reply_bit"] = pins["D"]
    for name in ("dac_take", "reply_bit"):
        if name not in named:
            sys.exit(f"clip taps: no register for {name}")

    # a net that is high for a result inside the limit once the fill is
    # complete is the condition's inverse wherever a result is taken
    for name in [name for name in wanted if name.endswith("_kept")]:
        condition = name[:-len("_kept")] + "_filled"
        candidates[condition] += [("-" if sign == "+" else "+", net) for sign, net in candidates.pop(name, [])]
        del wanted[name]

    with open(arguments.output, "w") as handle:
        for name in wanted:
            if not candidates[name] and not name.startswith("clip_") and not name.endswith("_filled"):
                sys.exit(f"clip taps: no net carries {name}")
            for polarity, net in sorted(candidates[name], key=lambda entry: entry[1]):
                handle.write(f"{name} {polarity} {net} {loads[net]}\n")
        for name, net in named.items():
            handle.write(f"{name} + {net} {loads[net]}\n")
    summary = ", ".join(f"{name} {len(candidates[name])}" for name in wanted)
    print(f"clip taps: candidates {summary}")


if __name__ == "__main__":
    main()
