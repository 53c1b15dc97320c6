#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import os
import re
import signal
import sys
from pathlib import Path

from check_reset_x import ROOT, SRAM_MODELS, WORK, CheckError, cell_models, simulate, write_file_list

TIME_LIMIT_S = 1800
PATTERN_BITS = 64
CHAINS = {"enc_part": 8, "enc_top": 16}
BENCHES = {"enc_part": "tests/scan_shift_part_tb.sv", "enc_top": "tests/scan_shift_top_tb.sv"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STITCH_LINE = re.compile(r"^scan chain (\d+): (\d+) flops, ")
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)")

# In shift the chains drive the SRAMs' enables and addresses, where the bench
# models' functional access rules (the payload read order) do not hold. The
# check therefore simulates its own SRAM models, and each must keep the module
# name and ports of the bench model that it stands for.
SHIFT_SRAM_MODELS = {name: f"tests/models/shift_{Path(name).name}" for name in SRAM_MODELS}
BAD_SRAM_MODEL = "tests/cases/check_scan_shift_bad_sram.sv"

BENCH_LINES = [
    ("start", re.compile(r"^SCAN level (\S+): (\d+) chains, (\d+) shift cycles, (\d+) pattern bits$")),
    ("chain", re.compile(r"^SCAN chain (\d+) length (-?\d+) polarity (true|inverted|none) mismatches (\d+)$")),
    ("done", re.compile(r"^SCAN done$")),
]


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.aliases = []


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise CheckError(f"{path}: unparsed text '{text[position:match.start()].strip()[:40]}'")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise CheckError(f"{path}: unparsed text at the end")
    return found


def split_statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule" and not statement:
            yield [word]
        else:
            statement.append(word)
    if statement:
        raise CheckError("netlist ends inside a statement")


def expand(words, module):
    """Bits of a connection, most significant first."""
    bits = []
    for word in words:
        if word in ("{", "}", ","):
            continue
        if re.match(r"^\d*'", word):
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            width = int(size) if size else 32
            if re.search(r"[xXzZ]", digits):
                bits += ["1'bx"] * width
            else:
                number = int(digits, base)
                bits += [f"1'b{(number >> i) & 1}" for i in reversed(range(width))]
        elif module.widths.get(word):
            bits += [f"{word}[{i}]" for i in reversed(range(module.widths[word]))]
        else:
            bits.append(word.rstrip())
    return bits


def read_netlist(path):
    if not Path(path).exists():
        raise CheckError(f"missing netlist {path}")
    modules = {}
    module = None
    for statement in split_statements(tokens_of(path)):
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(statement)[:60]}")
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = int(rest[1]) - int(rest[3]) + 1
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if head != "wire" or width:
                    module.widths[name] = width
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            equals = statement.index("=")
            left = expand(statement[1:equals], module)
            right = expand(statement[equals + 1:], module)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths in {module.name}")
            module.aliases += list(zip(left, right))
        else:
            if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
                raise CheckError(f"{path}: unparsed statement in {module.name}: {' '.join(statement)[:60]}")
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    raise CheckError(f"{path}: unparsed connection of {statement[1]}")
                depth = 0
                end = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[statement[index + 1]] = expand(statement[index + 3:end], module)
                index = end + 1
            module.instances[statement[1]] = (head, pins)
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# Chain tracing

class Connectivity:
    def __init__(self, module):
        self.module = module
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(find(bit), []).append((name, pin, len(bits) - 1 - position))

    def input(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{instance} has no single {pin} connection")
        return self.find(bits[0])


def trace_chain(module, connectivity, chain, part_chains):
    """Flops and inversions from scan_in[chain] to scan_out[chain], traced back from the output."""
    net = connectivity.find(f"scan_out[{chain}]")
    in_net = connectivity.find(f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    seen = set()
    while net != in_net:
        if net in seen:
            raise CheckError(f"chain {chain} loops at net {net}")
        seen.add(net)
        drivers = [(instance, pin, bit) for instance, pin, bit in connectivity.loads.get(net, [])
                   if pin in CELL_OUTPUTS or (pin == "scan_out" and module.instances[instance][0] == "enc_part")]
        if len(drivers) != 1:
            raise CheckError(f"chain {chain}: net {net} has {len(drivers)} drivers, {flops} flops from the output")
        instance, pin, bit = drivers[0]
        master, pins = module.instances[instance]
        if re.match(r"^SDF", master) and pin == "QN":
            flops += 1
            inversions += 1
            net = connectivity.input(instance, "SI")
        elif re.match(r"^(BUF|HB)", master):
            net = connectivity.input(instance, "A")
        elif re.match(r"^INV", master):
            inversions += 1
            net = connectivity.input(instance, "A")
        elif master == "enc_part":
            if bit not in part_chains:
                raise CheckError(f"chain {chain} leaves {instance} on scan_out[{bit}], which has no chain")
            part_flops, part_inversions = part_chains[bit]
            flops += part_flops
            inversions += part_inversions
            bits = pins["scan_in"]
            net = connectivity.find(bits[len(bits) - 1 - bit])
        else:
            raise CheckError(f"chain {chain} is driven by {instance} ({master}), {flops} flops from the output")
    if flops == 0:
        raise CheckError(f"chain {chain} holds no flop")
    return flops, inversions % 2


def trace_level(path, level, part_chains=None, selected=None):
    modules = read_netlist(path)
    if level not in modules:
        raise CheckError(f"{path} has no module {level}")
    module = modules[level]
    connectivity = Connectivity(module)
    chains = {}
    broken = {}
    for chain in selected if selected is not None else range(CHAINS[level]):
        try:
            chains[chain] = trace_chain(module, connectivity, chain, part_chains or {})
        except CheckError as error:
            broken[chain] = str(error)
    return chains, broken


def stitch_report(path):
    lengths = {}
    if path and path.exists():
        for line in path.read_text().splitlines():
            match = STITCH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# SRAM models

def module_ports(path):
    if not path.exists():
        raise CheckError(f"missing {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module header")
    ports = [(direction, re.sub(r"\s+", "", width), name) for direction, width, name in PORT.findall(match.group(2))]
    if not ports:
        raise CheckError(f"{path}: module {match.group(1)} has no ports")
    return match.group(1), ports


def shift_sram_models(pairs=None):
    """The check's SRAM models, each with the module and ports of its bench model."""
    models = []
    for bench_name, own_name in (pairs or SHIFT_SRAM_MODELS).items():
        module, bench_ports = module_ports(ROOT / bench_name)
        own_module, own_ports = module_ports(ROOT / own_name)
        if own_module != module or own_ports != bench_ports:
            raise CheckError(f"{own_name} does not keep the module and ports of {bench_name}")
        print(f"  SRAM model {own_name}: {module}, {len(own_ports)} ports as in {bench_name}")
        models.append(ROOT / own_name)
    return models


# Simulation

def read_bench(lines, log_path):
    found = {"start": None, "chains": {}, "done": False}
    for line in lines:
        if "SCAN " not in line:
            continue
        text = line[line.index("SCAN "):].strip()
        for kind, pattern in BENCH_LINES:
            match = pattern.match(text)
            if match:
                break
        else:
            raise CheckError(f"unparsed bench line in {log_path}: {line}")
        if kind == "start":
            found["start"] = match.groups()
        elif kind == "chain":
            found["chains"][int(match.group(1))] = (int(match.group(2)), match.group(3), int(match.group(4)))
        else:
            found["done"] = True
    if found["start"] is None or not found["done"]:
        raise CheckError(f"the bench did not run to its end, see {log_path}")
    return found


def check_level(level, netlist, part_netlist, stitch_log, simulator, time_limit, label=None, selected=None):
    label = label or level
    print(f"{label}: shift a pattern through every chain of {netlist} with scan_en and test_mode high")
    part_chains = None
    files = [netlist]
    if level == "enc_top":
        print(f"  tracing the partition's chains in {part_netlist}")
        part_chains, part_broken = trace_level(part_netlist, "enc_part")
        for chain, message in part_broken.items():
            print(f"  partition {message}")
        files.insert(0, part_netlist)
    chains, broken = trace_level(netlist, level, part_chains, selected)
    reported = stitch_report(stitch_log)
    misses = []
    for chain in sorted(list(chains) + list(broken)):
        if chain in broken:
            print(f"  MISS {broken[chain]}")
            misses.append(f"chain {chain}")
            continue
        flops, inversions = chains[chain]
        note = f", stitch report {reported[chain]}" if chain in reported else ""
        print(f"  chain {chain}: {flops} flops, {'inverting' if inversions else 'not inverting'} (netlist{note})")
    if not chains:
        return misses

    for chain, length in reported.items():
        if chain in chains and chains[chain][0] != length:
            misses.append(f"chain {chain} has {chains[chain][0]} flops in the netlist and {length} in the stitch report")

    folder = WORK / "scan_shift" / re.sub(r"\W+", "_", label)
    listing = write_file_list(folder, [cell_models()] + shift_sram_models() + files + [ROOT / BENCHES[level]])
    cycles = max(flops for flops, _ in chains.values()) + PATTERN_BITS + 4
    log_path = folder / "simulation.log"
    top = f"scan_shift_{level.split('_')[1]}_tb"
    code, lines = simulate(simulator, top, listing, log_path, time_limit, [f"+shift_cycles={cycles}"])
    found = read_bench(lines, log_path)
    if code != 0:
        misses.append(f"the simulator exited {code}")

    for chain, (flops, inversions) in chains.items():
        if chain not in found["chains"]:
            raise CheckError(f"the bench gave no result for chain {chain}, see {log_path}")
        length, polarity, mismatches = found["chains"][chain]
        wanted = "inverted" if inversions else "true"
        passed = length == flops and polarity == wanted and mismatches == 0
        print(f"  {'ok  ' if passed else 'MISS'} chain {chain}: out after {length} cycles (netlist {flops}), "
              f"polarity {polarity} (netlist {wanted}), {mismatches} of {PATTERN_BITS} bits wrong")
        if not passed:
            misses.append(f"chain {chain}")
    return misses


def self_test(simulator, time_limit):
    case = ROOT / "tests" / "cases" / "check_scan_shift_bad_part.v"
    print(f"self-test {case.relative_to(ROOT)}: chain 2 has a flop whose scan enable is tied low")
    try:
        misses = check_level("enc_part", case, None, None, simulator, time_limit, "self-test enc_part")
    except CheckError as error:
        print(f"  error: {error}")
        misses = []
    caught = misses == ["chain 2"]
    print(f"  {'ok  ' if caught else 'FAIL'} the case fails on chain 2 alone")
    failures = 0 if caught else 1

    print(f"self-test {BAD_SRAM_MODEL}: the payload SRAM model has one address bit short")
    try:
        shift_sram_models({SRAM_MODELS[0]: BAD_SRAM_MODEL})
        refused = False
    except CheckError as error:
        print(f"  error: {error}")
        refused = True
    print(f"  {'ok  ' if refused else 'FAIL'} the model is refused")
    return failures + (0 if refused else 1)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=["enc_part", "enc_top"], default="enc_part")
    parser.add_argument("--netlist", type=Path, help="netlist of the level with stitched chains")
    parser.add_argument("--part-netlist", type=Path, help="partition netlist with stitched chains, for the top")
    parser.add_argument("--chains", help="chains to check, such as 0-7 (default every chain of the level)")
    parser.add_argument("--stitch-log", type=Path, help="layout log that holds the stitch report")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="simulator command with {top}, {files} and {work} fields")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_S, help="seconds per simulation")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input case in tests/cases")
    arguments = parser.parse_args()

    def timed_out(signum, frame):
        raise CheckError(f"time-out after {2 * arguments.timeout} s")

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(2 * arguments.timeout)

    try:
        if arguments.self_test:
            failures = self_test(arguments.simulator, arguments.timeout)
            print("self-test PASS" if failures == 0 else "self-test FAIL")
            return failures
        if arguments.netlist is None:
            raise CheckError("give --netlist")
        if arguments.level == "enc_top" and arguments.part_netlist is None:
            raise CheckError("the top needs --part-netlist")
        selected = None
        if arguments.chains:
            first, _, last = arguments.chains.partition("-")
            selected = range(int(first), int(last or first) + 1)
            print(f"checking chains {selected.start} to {selected.stop - 1} only")
        misses = check_level(arguments.level, arguments.netlist, arguments.part_netlist, arguments.stitch_log,
                             arguments.simulator, arguments.timeout, selected=selected)
    except CheckError as error:
        print(f"ERROR {error}")
        print("scan shift check FAIL")
        return 1
    if misses:
        print(f"scan shift check FAIL: {'; '.join(misses)}")
        return 1
    print("scan shift check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
