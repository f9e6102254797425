#!/usr/bin/env python3
"""Logic patch from a new netlist onto a routed layout."""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|zeb_tile|fakeram)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
CLOCK_PINS = {"CLK"}

# Random patterns, in segments of rising and falling bias
# Plain random patterns seldom open a wide AND or close a wide OR, so some segments hold mostly
# ones or zeros, down to one bit in 8,192. Without the sparse ones a header check over 200 bits
# read as a constant, and its cone matched a wrong net of the layout.
SEGMENT = 2048
BIASES = [(0, 0), (0, 0), (1, 1), (2, 1), (3, 1), (1, 0), (2, 0), (3, 0),
          (6, 1), (9, 1), (12, 1), (6, 0), (9, 0), (12, 0)]
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1

# A net whose patterns hold fewer ones or zeros than this is too close to a constant to match
# another net by its patterns alone, and its cone is copied.
RARE = 64


def read_dump(path):
    ports = {}
    insts = {}
    current = None
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "inst":
                current = [fields[2], []]
                insts[fields[1]] = current
            elif fields[0] == "pin":
                current[1].append((fields[1], fields[2], fields[3]))
            else:
                sys.exit(f"netlist_diff: unparsed line in {path}: {line.strip()}")
    return ports, insts


def read_functions(paths):
    functions = {"TIEHIx1": {"H": "1"}, "TIELOx1": {"L": "0"}}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = VT_SUFFIX.sub("", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
            if expression.strip() == "1":
                expression = "MASK"
            compiled[cell][pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return compiled


def near_constant(value):
    ones = bin(value).count("1")
    return ones < RARE or WIDTH - ones < RARE


def register_key(name):
    return SUFFIX.sub("", name)


def pattern(key, salt):
    generator = random.Random(hashlib.sha256((salt + key).encode()).digest())
    value = 0
    for index, (rounds, toward_one) in enumerate(BIASES):
        word = generator.getrandbits(SEGMENT)
        for _ in range(rounds):
            other = generator.getrandbits(SEGMENT)
            word = (word | other) if toward_one else (word & other)
        value |= word << (index * SEGMENT)
    return value


class Netlist:
    def __init__(self, path, functions, salt=""):
        self.salt = salt
        self.ports, self.insts = read_dump(path)
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net == "-":
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in self.insts.items():
            for pin, direction, net in pins:
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append(("inst", name, pin))
        self.value = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.insts[name][0]))

    def source_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return "open"
        if source[0] == "port":
            return f"port:{source[1]}"
        if self.sequential(source[1]):
            return f"seq:{register_key(source[1])}:{source[2]}"
        return None

    # Simulate each net from registers, macros and ports
    def net_value(self, net):
        if net == "-":
            return 0
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            key = self.source_key(top)
            if key is not None:
                self.value[top] = 0 if key == "open" else pattern(key, self.salt)
                stack.pop()
                continue
            _, name, pin = self.driver[top]
            master, pins = self.insts[name]
            inputs = {p: n for p, d, n in pins if d != "OUTPUT"}
            waiting = [n for n in inputs.values() if n != "-" and n not in self.value]
            if waiting:
                if len(stack) > 500000:
                    sys.exit("netlist_diff: combinational loop")
                stack.extend(waiting)
                continue
            base = VT_SUFFIX.sub("", master)
            function = self.functions.get(base, {}).get(pin)
            if function is None:
                sys.exit(f"netlist_diff: no function for {master}/{pin}")
            scope = {p: (self.value[n] if n != "-" else 0) for p, n in inputs.items()}
            scope["MASK"] = MASK
            self.value[top] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.value[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="dump of the routed layout")
    parser.add_argument("new", help="dump of the new netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries with the cell functions")
    parser.add_argument("--skip-ports", default="scan_out", help="outputs that the layout rewired (scan)")
    parser.add_argument("--plan", required=True, help="patch plan to write")
    parser.add_argument("--report", required=True, help="summary to write")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    layout = Netlist(args.layout, functions)
    new = Netlist(args.new, functions)

    # A second, independent set of patterns confirms every match that the first one finds
    layout_check = Netlist(args.layout, functions, salt="check:")
    new_check = Netlist(args.new, functions, salt="check:")

    def same(layout_net, new_net):
        return (layout.net_value(layout_net) == new.net_value(new_net)
                and layout_check.net_value(layout_net) == new_check.net_value(new_net))
    print(f"netlist_diff: {len(layout.insts)} cells in the layout, {len(new.insts)} in the new netlist")

    # Index the layout's nets by value
    # Constant nets are left out, because a random constant more likely hides a wide gate
    # than a tie, and clock nets, because only the tree drives them.
    layout_net_of = {}
    for net, source in layout.driver.items():
        value = layout.net_value(net)
        if near_constant(value):
            continue
        if source[0] == "inst" and layout.insts[source[1]][0].startswith(("BUF", "INV", "HB")):
            layout_net_of.setdefault(value, net)
            continue
        layout_net_of[value] = net
    layout_registers = {register_key(n): n for n in layout.insts if layout.sequential(n)}
    new_registers = {register_key(n): n for n in new.insts if new.sequential(n)}
    print(f"netlist_diff: {len(layout_net_of)} layout nets indexed, "
          f"{len(layout_registers)} and {len(new_registers)} registers and macros")

    # Find the register, macro and port inputs whose function changed
    roots = []
    rewires = []
    for key, name in new_registers.items():
        pins = new.insts[name][1]
        if key not in layout_registers:
            continue
        layout_pins = {p: n for p, d, n in layout.insts[layout_registers[key]][1] if d != "OUTPUT"}
        for pin, direction, net in pins:
            if direction == "OUTPUT" or pin in CLOCK_PINS:
                continue
            if not same(layout_pins.get(pin, "-"), net):
                rewires.append((layout_registers[key], pin, net))
                roots.append(net)
    port_rewires = []
    for port, (direction, net) in new.ports.items():
        if direction == "INPUT" or port.startswith(args.skip_ports):
            continue
        if not same(layout.ports[port][1], net):
            port_rewires.append((port, net))
            roots.append(net)
    added_registers = [n for k, n in new_registers.items() if k not in layout_registers]
    for name in added_registers:
        for pin, direction, net in new.insts[name][1]:
            if direction != "OUTPUT" and pin not in CLOCK_PINS and net != "-":
                roots.append(net)

    # Copy the fan-in cones back to nets that the layout already has
    # A net is taken from the layout only when every input of its driver is, so that a net
    # whose cone holds new logic never matches an old one. Random patterns alone matched
    # "header and malformed" to the layout's header, since the two differ only when every
    # one of some 200 header bits is zero.
    added = list(added_registers)
    added_set = set(added)
    reference = {}
    rejected = 0
    stack = [n for n in roots if n != "-"]
    while stack:
        net = stack[-1]
        if net in reference:
            stack.pop()
            continue
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"netlist_diff: net {net} of the new netlist has no driver")
        if source[0] == "port":
            reference[net] = f"port {source[1]}"
            stack.pop()
            continue
        name = source[1]
        if name in added_set:
            reference[net] = f"new eco_{net}"
            stack.pop()
            continue
        if new.sequential(name):
            key = register_key(name)
            layout_name = layout_registers[key]
            layout_net = dict((p, n) for p, d, n in layout.insts[layout_name][1]).get(source[2], "-")
            if layout_net == "-":
                sys.exit(f"netlist_diff: {layout_name}/{source[2]} drives nothing in the layout")
            reference[net] = f"net {layout_net}"
            stack.pop()
            continue
        inputs = [n for p, d, n in new.insts[name][1] if d != "OUTPUT" and n != "-"]
        waiting = [n for n in inputs if n not in reference]
        if waiting:
            if len(stack) > 500000:
                sys.exit("netlist_diff: combinational loop")
            stack.extend(waiting)
            continue
        stack.pop()
        old_inputs = all(not reference[n].startswith("new ") for n in inputs)
        value = new.net_value(net)
        if old_inputs and not near_constant(value) and value in layout_net_of:
            if same(layout_net_of[value], net):
                reference[net] = f"net {layout_net_of[value]}"
                continue
            rejected += 1
        added.append(name)
        added_set.add(name)
        reference[net] = f"new eco_{net}"
    # Give the other outputs of added multi-output cells their own nets
    for name in added:
        for pin, direction, net in new.insts[name][1]:
            if direction == "OUTPUT" and net != "-":
                reference[net] = f"new eco_{net}"

    lines = []
    for name in added:
        master, pins = new.insts[name]
        cell = name if new.sequential(name) else f"eco_{name}"
        lines.append(f"cell {cell} {master}")
        for pin, direction, net in pins:
            if net == "-":
                continue
            if direction == "OUTPUT":
                lines.append(f"connect {cell} {pin} {reference[net]}")
            elif pin in CLOCK_PINS:
                lines.append(f"clock {cell} {pin} {new.driver[net][1]}")
            else:
                lines.append(f"connect {cell} {pin} {reference[net]}")
    for name, pin, net in rewires:
        lines.append(f"rewire {name} {pin} {reference[net]}")
    for port, net in port_rewires:
        lines.append(f"rewire_port {port} {reference[net]}")
    removed = [name for key, name in layout_registers.items() if key not in new_registers]
    for name in removed:
        lines.append(f"remove {name}")
    with open(args.plan, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    counts = collections.Counter(VT_SUFFIX.sub("", new.insts[n][0]) for n in added)
    summary = [
        f"cells added {len(added)}",
        f"registers added {len(added_registers)}",
        f"register and macro pins rewired {len(rewires)}",
        f"output ports rewired {len(port_rewires)}",
        f"registers removed {len(removed)}",
        f"matches rejected by the second patterns {rejected}",
    ]
    with open(args.report, "w") as channel:
        channel.write("\n".join(summary) + "\n")
        for name in added_registers:
            channel.write(f"new register {name} {new.insts[name][0]}\n")
        for name in removed:
            channel.write(f"removed register {name}\n")
        rewired = collections.Counter(register_key(name).split(".")[0] for name, pin, net in rewires)
        for unit, count in sorted(rewired.items()):
            channel.write(f"rewired pins in {unit} {count}\n")
        for master, count in counts.most_common():
            channel.write(f"added cells {master} {count}\n")
    for line in summary:
        print(f"netlist_diff: {line}")


if __name__ == "__main__":
    main()
