#!/usr/bin/env python3
"""Netlist change of the frame-error clear ECO"""

import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import sys

# Register and macro outputs end a cone; clock ports are hung on the tree
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_PORTS = {"clk", "tck"}
CONSTANT = re.compile(r"^\d*'[bh]([01])$")
TIE_MASTERS = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}


def log(message):
    print(f"netlist change: {message}", flush=True)


def fail(message):
    sys.exit(f"netlist change: FAIL, {message}")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# Read the pin directions and bus pins of every master from its LEF
def read_lefs(paths):
    outputs = collections.defaultdict(set)
    buses = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    bit = re.match(r"^(.*)\[(\d+)\]$", pin)
                    if bit:
                        width = buses[macro].get(bit.group(1), 0)
                        buses[macro][bit.group(1)] = max(width, int(bit.group(2)) + 1)
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not outputs:
        fail(f"no output pins in {paths}")
    return outputs, buses


# Read a flat structural netlist: ports, assignments and instances
class Netlist:
    def __init__(self, path, outputs, buses):
        self.path = path
        self.inputs = set()
        self.output_ports = set()
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not body:
            fail(f"no module in {path}")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self.read_statement(statement, buses)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs.get(master, ()):
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        log(f"{path}: {len(self.instances)} instances, {len(self.drivers)} driven nets")

    def read_statement(self, statement, buses):
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            ranged = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [clean(item) for item in ranged.group(5).split(",")]
            bits = []
            for name in names:
                if ranged.group(2):
                    high, low = int(ranged.group(3)), int(ranged.group(4))
                    step = 1 if high >= low else -1
                    bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
                else:
                    bits.append(name)
            if words[0] == "input":
                self.inputs.update(bits)
            elif words[0] == "output":
                self.output_ports.update(bits)
            return
        if words[0] == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"{self.path}: unread assignment '{statement[:80]}'")
            self.aliases[self.net(match.group(1))] = self.net(match.group(2))
            return
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{self.path}: unread statement '{statement[:80]}'")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            if expression.startswith("{"):
                items = [item for item in expression[1:-1].split(",")]
                width = len(items)
                for index, item in enumerate(items):
                    pins[f"{pin}[{width - 1 - index}]"] = self.net(item)
            elif pin in buses.get(master, {}) and buses[master][pin] > 1:
                fail(f"{self.path}: bus pin {name}/{pin} joined without a concatenation")
            else:
                pins[pin] = self.net(expression) if expression else None
        self.instances[name] = (master, pins)

    def net(self, expression):
        expression = expression.strip()
        constant = CONSTANT.match(expression)
        if constant:
            return f"constant_{constant.group(1)}"
        expression = re.sub(r"\s+", " ", expression)
        if expression.startswith("\\"):
            expression = expression[1:].split(" ")[0]
        else:
            expression = expression.replace(" ", "")
        return expression

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def function(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\d+(p\d+)?(_\w+)?$", "", base)


# Read each cell output's Boolean function from the Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                cell_match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if cell_match:
                    cell = cell_match.group(1)
                    continue
                pin_match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if pin_match:
                    pin = pin_match.group(1)
                    continue
                function_match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if function_match and cell and pin:
                    functions[(cell, pin)] = compile_function(function_match.group(1))
    if not functions:
        fail(f"no cell functions in {paths}")
    return functions


# Turn a Liberty function into a Python expression over wide integers
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# Value of every net under the same random values of the cone leaves (ports,
# registers, macros, constants) in both netlists, so that equal values mean
# equal functions with very high probability
class Values:
    WIDTH = 16384

    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1

    def seed(self, key):
        digest = b""
        block = 0
        while len(digest) * 8 < self.WIDTH:
            digest += hashlib.sha256(repr((key, block)).encode()).digest()
            block += 1
        return int.from_bytes(digest[:self.WIDTH // 8], "little")

    def of(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            if (master, pin) not in self.functions:
                fail(f"no function for {master}/{pin}")
            names, code = self.functions[(master, pin)]
            inputs = {item: self.netlist.resolve(pins[item]) for item in names}
            waiting = [item_net for item_net in inputs.values() if item_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {item: self.memo[item_net] for item, item_net in inputs.items()}
            self.memo[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        if net.startswith("constant_"):
            return self.mask if net.endswith("1") else 0
        if net in self.netlist.inputs:
            return self.seed(("port", net))
        if net not in self.netlist.drivers:
            fail(f"{self.netlist.path}: net {net} has no driver")
        name, pin = self.netlist.drivers[net]
        master = self.netlist.instances[name][0]
        if REGISTER_MASTER.match(master) or master.startswith(("enc_part", "fakeram")):
            return self.seed(("register", name, pin))
        return None


def sinks(netlist, outputs):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if REGISTER_MASTER.match(master) or master == "enc_part":
            for pin, net in pins.items():
                if net is not None and pin not in outputs[master]:
                    found[(name, pin)] = net
    for port in netlist.output_ports:
        found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release synthesis netlist")
    parser.add_argument("--new", required=True, help="patched synthesis netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed release layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--out", required=True, help="Tcl file with the change")
    parser.add_argument("--prefix", default="eco_fc")
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        found = glob.glob(pattern)
        if not found:
            fail(f"no LEF matches {pattern}")
        lefs += found
    outputs, buses = read_lefs(lefs)
    old = Netlist(args.old, outputs, buses)
    new = Netlist(args.new, outputs, buses)
    layout = Netlist(args.layout, outputs, buses)

    libraries = []
    for pattern in args.liberty:
        found = glob.glob(pattern)
        if not found:
            fail(f"no Liberty file matches {pattern}")
        libraries += found
    functions = read_functions(libraries)
    old_signatures = Values(old, outputs, functions)
    new_signatures = Values(new, outputs, functions)

    # Sinks whose cone changed or that are new
    old_sinks = sinks(old, outputs)
    new_sinks = sinks(new, outputs)
    changed = []
    added_registers = sorted(name for name in new.instances
                             if name not in old.instances and REGISTER_MASTER.match(new.instances[name][0]))
    for key, net in sorted(new_sinks.items()):
        if key[0] in added_registers:
            changed.append(key)
            continue
        if key not in old_sinks:
            fail(f"sink {key} of the patched netlist is not in the release")
        if old_signatures.of(old_sinks[key]) != new_signatures.of(net):
            changed.append(key)
    removed_registers = sorted(name for name in old.instances
                               if name not in new.instances and REGISTER_MASTER.match(old.instances[name][0]))
    if removed_registers:
        fail(f"registers removed by the patch, which this change does not handle: {removed_registers[:5]}")
    log(f"{len(added_registers)} new registers, {len(changed)} sink pins with a new cone")

    # Nets of the release that the layout still carries, by signature
    reusable = {}
    for net, (name, pin) in old.drivers.items():
        if name not in layout.instances or pin not in layout.instances[name][1]:
            continue
        layout_net = layout.instances[name][1][pin]
        if layout_net is None:
            continue
        reusable.setdefault(old_signatures.of(net), layout_net)
    # A port's new loads go behind its input buffer where it has one
    for port in old.inputs:
        net = port
        loads = layout.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, pins = layout.instances[name]
            if master.startswith("BUF") and pins.get("Y"):
                net = pins["Y"]
        reusable.setdefault(old_signatures.of(port), net)

    # Copy each changed cone, reusing every net that the release already has
    cells = []
    connections = []
    clock_pins = []
    new_nets = {}
    mapped = {}

    def layout_net(net):
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        if net in CLOCK_PORTS:
            return None
        signature = new_signatures.of(net)
        if signature in reusable and not (net in new.drivers and new.drivers[net][0] in added_registers):
            mapped[net] = reusable[signature]
            return mapped[net]
        if net.startswith("constant_"):
            value = net[-1]
            master, pin = TIE_MASTERS[value]
            name = f"{args.prefix}_tie_{len(cells)}"
            created = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[created] = net
            cells.append((name, master))
            connections.append((name, pin, created))
            return created
        if net not in new.drivers:
            fail(f"net {net} of the patched netlist has no driver and no match in the layout")
        created = f"{args.prefix}_net_{len(new_nets)}"
        new_nets[created] = net
        mapped[net] = created
        name, pin = new.drivers[net]
        if name not in added_registers:
            instance = f"{args.prefix}_{len(cells)}"
            master, pins = new.instances[name]
            cells.append((instance, master))
            for item, item_net in sorted(pins.items()):
                if item_net is None:
                    continue
                if item in outputs[master]:
                    if item == pin:
                        connections.append((instance, item, created))
                    continue
                join(instance, item, item_net)
        return created

    def join(instance, pin, net):
        resolved = new.resolve(net)
        if resolved in CLOCK_PORTS:
            clock_pins.append((instance, pin, resolved))
            return
        connections.append((instance, pin, layout_net(resolved)))

    # New registers keep their names
    for name in added_registers:
        master, pins = new.instances[name]
        cells.append((name, master))
        for pin, net in sorted(pins.items()):
            if net is None or pin not in outputs[master]:
                continue
            created = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[created] = net
            mapped[new.resolve(net)] = created
            connections.append((name, pin, created))
    for name in added_registers:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if net is not None and pin not in outputs[master]:
                join(name, pin, net)

    # Existing sinks move to their new cones
    reconnect = []
    for key in changed:
        if key[0] in added_registers:
            continue
        name, pin = key
        if name == "port":
            fail(f"output port {pin} changed, which this change does not handle")
        if name not in layout.instances:
            fail(f"sink {name} is not in the layout")
        resolved = new.resolve(new_sinks[key])
        if resolved in CLOCK_PORTS:
            fail(f"clock pin {name}/{pin} changed")
        reconnect.append((name, pin, layout_net(resolved)))

    # Write the change as Tcl lists
    def quote(item):
        return "{" + item + "}"

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/enc_top/frame_clear/netlist_change.py\n")
        handle.write("set eco_new_nets {\n" + "".join(f"  {quote(net)}\n" for net in new_nets) + "}\n")
        handle.write("set eco_new_cells {\n" + "".join(f"  {{{quote(name)} {master}}}\n" for name, master in cells)
                     + "}\n")
        handle.write("set eco_connections {\n" + "".join(f"  {{{quote(name)} {pin} {quote(net)}}}\n"
                                                        for name, pin, net in connections) + "}\n")
        handle.write("set eco_clock_pins {\n" + "".join(f"  {{{quote(name)} {pin} {clock}}}\n"
                                                       for name, pin, clock in clock_pins) + "}\n")
        handle.write("set eco_reconnect {\n" + "".join(f"  {{{quote(name)} {pin} {quote(net)}}}\n"
                                                      for name, pin, net in reconnect) + "}\n")
        handle.write("set eco_new_registers {\n" + "".join(f"  {quote(name)}\n" for name in added_registers) + "}\n")

    counts = collections.Counter(function(master) for name, master in cells if name not in added_registers)
    log(f"{len(cells)} new cells ({len(added_registers)} registers, {len(cells) - len(added_registers)} gates), "
        f"{len(new_nets)} new nets, {len(reconnect)} release pins joined to new cones, "
        f"{len(clock_pins)} clock pins to hang on the tree")
    log("gates: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
    for name, pin, net in reconnect:
        log(f"  rejoin {name}/{pin}")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
