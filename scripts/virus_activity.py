#!/usr/bin/env python3
"""Virus workload activity checks"""

import argparse
import csv
import re
import signal
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 600
CLOCK_PORT = "clk"
LEVELS = ("enc_part", "enc_top")
GAP_SRAM = re.compile(r"^u_gap(\d+)\.u_sram$")
GAP_MULTIPLIER = "u_gap_multiplier."
TREE_REGISTER = re.compile(r"^u_gap_multiplier\.partial\[(\d+)\]")
READ_RETURN_REGISTER = re.compile(r"^u_read_return\.(west_data|middle_data|out_data)\[(\d+)\]")
INGEST_REGISTER = re.compile(r"^g_stream\[(\d+)\]\.u_ingest\.g_stage\[(\d+)\]\.u_slice\.(out_data|skid_data)\[(\d+)\]")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

Sizes = namedtuple("Sizes", "gap_srams tree_registers read_return_bits streams stream_bits")
DESIGN_SIZES = Sizes(gap_srams=4, tree_registers=128, read_return_bits=320, streams=8, stream_bits=64)

# The sign-off window is about 1,150 cycles, so a single cycle without a
# read or without an SRAM clock edge takes the duty below this
READ_EVERY_CYCLE = 0.9995

# New random data toggles a register about 0.5 times a cycle, but the tree
# registers of the release runs spread from 0.34 to 0.75. Each one must
# exceed the 64/288 = 0.22 that a register loaded only in the gap phase can
# reach, and the group must keep the mean of 0.4 that the table always used.
TREE_LEAST = 0.25
TREE_MEAN = 0.4

# Every read-return bit is inverted in every cycle, and the window's edges
# cost less than one toggle in a thousand
READ_RETURN_LEAST = 0.99

# Toggles a cycle over accepted beats a cycle. The header beat of each
# codeword need not change a bit on the way in or out, which is 2 of the
# 257 beats of a codeword interval.
BEAT_LOW = 0.98
BEAT_HIGH = 1.02


class ActivityError(Exception):
    pass


Result = namedtuple("Result", "key title passed figure")


# Inputs

def read_activity(path):
    if not path.exists():
        raise ActivityError(f"missing {path}")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            # Stop at the script that applies the table
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise ActivityError(f"{path}:{number}: unparsed line {line[:120]}")
            try:
                rate = float(match.group(2))
                duty = float(match.group(3))
            except ValueError:
                raise ActivityError(f"{path}:{number}: unparsed line {line[:120]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        raise ActivityError(f"{path}: no activity")
    return activity


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not path.exists():
        raise ActivityError(f"missing {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    instance = re.compile(r"^(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if not match:
                raise ActivityError(f"{path}: unparsed assign {statement[:120]}")
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = instance.match(statement)
        if not match:
            raise ActivityError(f"{path}: unparsed statement {statement[:120]}")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            if nets.startswith("{"):
                pins[pin] = [plain(net) for net in nets[1:-1].split(",")]
            else:
                pins[pin] = [plain(nets)]
        if not pins:
            raise ActivityError(f"{path}: instance {plain(match.group(2))} has no connections")
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise ActivityError(f"{path}: no instances")

    # Merge assigned nets under one name
    canonical = {}

    def find(net):
        while canonical.get(net, net) != net:
            net = canonical[net]
        return net

    for left, right in aliases:
        canonical[find(left)] = find(right)
    if canonical:
        for cell, pins in instances.values():
            for pin in pins:
                pins[pin] = [find(net) for net in pins[pin]]
    return instances


def read_power(path):
    if not path.exists():
        raise ActivityError(f"missing {path}")
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise ActivityError(f"{path}: empty file")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise ActivityError(f"{path}: missing column {', '.join(missing)}")
        name_index = header.index("instance")
        total_index = header.index("total_w")
        for row in reader:
            if not row:
                continue
            try:
                power[row[name_index].replace("\\", "")] = float(row[total_index])
            except (IndexError, ValueError):
                raise ActivityError(f"{path}:{reader.line_num}: unparsed line {chr(9).join(row)[:120]}")
    if not power:
        raise ActivityError(f"{path}: no instances")
    return power


# Connectivity

def is_sequential(cell, pins):
    return "CLK" in pins or not STANDARD_CELL.search(cell)


def connectivity(instances):
    drivers = {}
    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks.setdefault(net, []).append(name)
    return drivers, sinks


def outputs(pins):
    return [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]


def inputs(pins):
    return [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]


def fan_in_cone(instances, drivers, start_nets):
    cone = set()
    pending = list(start_nets)
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in cone:
            continue
        cell, pins = instances[driver]
        if is_sequential(cell, pins):
            continue
        cone.add(driver)
        pending += inputs(pins)
    return cone


def fan_out_cone(instances, sinks, start_nets):
    cone = set()
    pending = list(start_nets)
    while pending:
        for sink in sinks.get(pending.pop(), []):
            cell, pins = instances[sink]
            if sink in cone or is_sequential(cell, pins):
                continue
            cone.add(sink)
            pending += outputs(pins)
    return cone


def sequential_matches(instances, pattern):
    found = []
    for name, (cell, pins) in instances.items():
        match = pattern.match(name)
        if match and is_sequential(cell, pins):
            found.append((match, name))
    return found


def missing_indices(indices, count):
    absent = [index for index in range(count) if index not in indices]
    shown = ", ".join(str(index) for index in absent[:4])
    return shown + (", ..." if len(absent) > 4 else "")


# Figures

class Rates:
    def __init__(self, activity, cycle_rate):
        self.activity = activity
        self.cycle_rate = cycle_rate

    def port(self, name):
        if name not in self.activity:
            raise ActivityError(f"no activity for {name}")
        rate, duty = self.activity[name]
        return rate / self.cycle_rate, duty

    def pin(self, instance, pin):
        return self.port(f"{instance}.{pin}")

    def bus(self, instance, pin, width):
        return [self.pin(instance, f"{pin}[{bit}]") for bit in range(width)]

    def cell_output(self, instance, pins):
        names = [pin for pin in pins if pin in OUTPUT_PINS]
        if not names:
            raise ActivityError(f"{instance} has no output pin")
        return max(self.pin(instance, pin)[0] for pin in names)


def mean(values):
    return sum(values) / len(values) if values else 0.0


def power_of(power, name):
    if name not in power:
        raise ActivityError(f"no power for {name}")
    return power[name]


def group_watts(power, names):
    return sum(power_of(power, name) for name in names)


class Design:
    def __init__(self, activity_path, netlist_path, power_path, clock, sizes):
        print(f"reading {activity_path}", flush=True)
        self.activity = read_activity(activity_path)
        print(f"  {len(self.activity)} pins and ports", flush=True)
        print(f"reading {netlist_path}", flush=True)
        self.instances = read_netlist(netlist_path)
        print(f"  {len(self.instances)} instances", flush=True)
        print(f"reading {power_path}", flush=True)
        self.power = read_power(power_path)
        print(f"  {len(self.power)} instances with power", flush=True)
        self.netlist_path = netlist_path
        self.sizes = sizes

        # Count cycles of the clock port, two transitions each
        if clock not in self.activity:
            raise ActivityError(f"no activity for the clock port {clock}")
        self.cycle_rate = self.activity[clock][0] / 2
        if self.cycle_rate <= 0:
            raise ActivityError(f"the clock port {clock} does not toggle")
        self.clock = clock
        self.rates = Rates(self.activity, self.cycle_rate)


# Partition checks

def check_gap_reads(design):
    rates = design.rates
    found = {int(match.group(1)): name for name, (cell, pins) in design.instances.items()
             for match in [GAP_SRAM.match(name)] if match}
    if not found:
        raise ActivityError(f"{design.netlist_path}: no gap SRAM (u_gapN.u_sram)")
    if any(index not in found for index in range(design.sizes.gap_srams)):
        raise ActivityError(f"{design.netlist_path}: no gap SRAM u_gap"
                            f"{missing_indices(found, design.sizes.gap_srams)}.u_sram")
    srams = [found[index] for index in sorted(found)]

    # Tabulate the SRAM pins
    lines = [f"  {'SRAM':<14} {'pin':<14} {'net':<32} {'toggles':>8}  {'duty':>6}  {'least':>6}  {'most':>6}"]
    reads = []
    for sram in srams:
        cell, pins = design.instances[sram]
        for pin in ("clk", "ce_in", "we_in"):
            if pin not in pins:
                raise ActivityError(f"{sram} has no {pin} pin in {design.netlist_path}")
            toggles, duty = rates.pin(sram, pin)
            lines.append(f"  {sram:<14} {pin:<14} {pins[pin][0]:<32} {toggles:8.3f}  {duty:6.3f}")
        for pin in ("addr_in", "rd_out"):
            if pin not in pins:
                raise ActivityError(f"{sram} has no {pin} pin in {design.netlist_path}")
            bits = rates.bus(sram, pin, len(pins[pin]))
            toggles = [bit[0] for bit in bits]
            label = f"{pin}[{len(bits) - 1}:0]"
            lines.append(f"  {sram:<14} {label:<14} {f'{len(bits)} nets, mean':<32} {mean(toggles):8.3f}  "
                         f"{mean([bit[1] for bit in bits]):6.3f}  {min(toggles):6.3f}  {max(toggles):6.3f}")

        # Bound the read duty from below, since the file holds no joint duty
        read = max(0.0, rates.pin(sram, "ce_in")[1] - rates.pin(sram, "we_in")[1])
        edges = rates.pin(sram, "clk")[0]
        reads.append((read, edges, sram))
    lines.append(f"  {'gap SRAMs':<14} {len(srams)} in all, {1000 * group_watts(design.power, srams):.3f} mW")
    stress = design.activity.get("gap_stress")
    if stress:
        lines.append(f"  Port gap_stress is high for {stress[1]:.3f} of the window.")

    least_read, _, read_sram = min(reads)
    least_edges, _, edge_sram = min((edges, read, sram) for read, edges, sram in reads)
    passed = least_read >= READ_EVERY_CYCLE and least_edges >= 2 * READ_EVERY_CYCLE
    figure = (f"least read duty {least_read:.4f} ({read_sram}, limit {READ_EVERY_CYCLE}), "
              f"least clock {least_edges:.3f} transitions a cycle ({edge_sram}, limit {2 * READ_EVERY_CYCLE:.3f}), "
              f"{len(srams)} SRAMs")
    return lines, passed, figure


def cone_line(design, cone, title):
    toggles = [design.rates.cell_output(name, design.instances[name][1]) for name in cone]
    return (f"  {title:<34} {len(cone):>6}  {mean(toggles):>8.3f}  "
            f"{sum(1 for value in toggles if value == 0):>6}  {1000 * group_watts(design.power, cone):>8.3f}")


def check_tree(design):
    instances = design.instances
    rates = design.rates
    registers = sorted(name for name, (cell, pins) in instances.items()
                       if name.startswith(GAP_MULTIPLIER) and is_sequential(cell, pins))
    indexed = {int(match.group(1)): name for match, name in sequential_matches(instances, TREE_REGISTER)}
    if not indexed:
        raise ActivityError(f"{design.netlist_path}: no tree register (u_gap_multiplier.partial)")
    if any(index not in indexed for index in range(design.sizes.tree_registers)):
        raise ActivityError(f"found {len(indexed)} of {design.sizes.tree_registers} tree registers, no partial"
                            f"[{missing_indices(indexed, design.sizes.tree_registers)}]")
    tree = [indexed[index] for index in sorted(indexed)]
    control = [name for name in registers if name not in tree]

    # Trace the trees through the gap multiplier registers
    drivers, sinks = connectivity(instances)
    data_nets = [net for name in tree for net in instances[name][1].get("D", [])]
    output_nets = [net for name in tree for net in outputs(instances[name][1])]
    leaves = fan_in_cone(instances, drivers, data_nets)
    fold = fan_out_cone(instances, sinks, output_nets)
    print(f"  {len(tree)} tree registers, {len(leaves)} cells before them, {len(fold)} after them", flush=True)

    lines = ["  group                               cells   toggles  silent       mW"]
    for title, group in (("tree registers (partial)", tree), ("other u_gap_multiplier registers", control)):
        lines.append(cone_line(design, group, title))
    lines.append(cone_line(design, leaves, "cells from SRAM data to the trees"))
    lines.append(cone_line(design, fold, "cells after the tree registers"))
    lines.append(f"  {'u_gap_multiplier registers':<34} {len(registers):>6}  {'':>8}  {'':>6}  "
                 f"{1000 * group_watts(design.power, registers):>8.3f}")
    lines.append(f"  {'partition (instance file)':<34} {len(design.power):>6}  {'':>8}  {'':>6}  "
                 f"{1000 * sum(design.power.values()):>8.3f}")
    clock_edges = [rates.pin(name, "CLK")[0] for name in tree]
    lines.append(f"  Tree register clock pins: {min(clock_edges):.2f} to {max(clock_edges):.2f} transitions a cycle.")

    toggles = sorted((rates.cell_output(name, instances[name][1]), name) for name in tree)
    least, least_name = toggles[0]
    average = mean([value for value, name in toggles])
    passed = least >= TREE_LEAST and average >= TREE_MEAN
    figure = (f"least {least:.3f} toggles a cycle ({least_name}, limit {TREE_LEAST}), "
              f"mean {average:.3f} (limit {TREE_MEAN}), {len(tree)} registers")
    return lines, passed, figure


# Top checks

def read_return_registers(design, kind, width):
    bits = {int(match.group(2)): name for match, name in sequential_matches(design.instances, READ_RETURN_REGISTER)
            if match.group(1) == kind}
    if any(bit not in bits for bit in range(width)):
        raise ActivityError(f"found {sum(1 for bit in bits if bit < width)} of {width} u_read_return.{kind} "
                            f"registers, no bit {missing_indices(bits, width)}")
    return [bits[bit] for bit in range(width)]


def check_read_return(design):
    rates = design.rates
    width = design.sizes.read_return_bits
    groups = [("rr_in_data", None)]
    for kind in ("west_data", "middle_data", "out_data"):
        groups.append((f"u_read_return.{kind}", read_return_registers(design, kind, width)))
    groups.append(("rr_out_data", None))

    lines = [f"  {'read-return stage':<28} {'bits':>5}  {'toggles':>8}  {'least':>6}  {'most':>6}  {'duty':>6}  {'mW':>8}"]
    worst = []
    for title, registers in groups:
        if registers is None:
            names = [f"{title}[{bit}]" for bit in range(width)]
            figures = [rates.port(name) for name in names]
            watts = ""
        else:
            names = registers
            figures = [(rates.cell_output(name, design.instances[name][1]), 0.0) for name in names]
            watts = f"{1000 * group_watts(design.power, names):8.3f}"
        toggles = [value for value, duty in figures]
        duties = f"{mean([duty for value, duty in figures]):6.3f}" if registers is None else ""
        lines.append(f"  {title:<28} {len(names):>5}  {mean(toggles):8.3f}  {min(toggles):6.3f}  "
                     f"{max(toggles):6.3f}  {duties:>6}  {watts:>8}")
        worst += zip(toggles, names)

    least, least_name = min(worst)
    passed = least >= READ_RETURN_LEAST
    figure = f"least {least:.4f} toggles a cycle ({least_name}, limit {READ_RETURN_LEAST}), {len(worst)} bits"
    return lines, passed, figure


def ingest_slices(design):
    width = design.sizes.stream_bits

    # Keep only the payload bits, the bit above them is the last flag
    streams = {}
    for match, name in sequential_matches(design.instances, INGEST_REGISTER):
        stream, stage, kind, bit = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
        if bit < width:
            streams.setdefault(stream, {}).setdefault((stage, kind), {})[bit] = name

    # Require both registers of every slice found
    for stream in range(design.sizes.streams):
        if stream not in streams:
            raise ActivityError(f"no ingest retiming register of stream {stream} (g_stream[{stream}].u_ingest)")
        for stage in sorted({stage for stage, kind in streams[stream]}):
            for kind in ("out_data", "skid_data"):
                bits = streams[stream].get((stage, kind), {})
                if any(bit not in bits for bit in range(width)):
                    raise ActivityError(f"found {len(bits)} of {width} bits of g_stream[{stream}].u_ingest."
                                        f"g_stage[{stage}].u_slice.{kind}, no bit {missing_indices(bits, width)}")
    return streams


def check_ingest(design):
    rates = design.rates
    width = design.sizes.stream_bits
    streams = ingest_slices(design)

    lines = [f"  {'stream':<7} {'valid':>6} {'ready':>6} {'beats':>6}  {'slices':>6} {'bits':>5}  "
             f"{'port least':>10} {'most':>6}  {'registers least':>15} {'most':>6}  {'per beat':>8} {'to':>6}  {'mW':>8}"]
    lows = []
    highs = []
    for stream in range(design.sizes.streams):
        valid = rates.port(f"in{stream}_valid")[1]
        ready = rates.port(f"in{stream}_ready")[1]

        # Bound the accepted beats a cycle from the two duties, which meet
        # while valid is held at 1
        beats_most = min(valid, ready)
        beats_least = max(0.0, valid + ready - 1)
        if beats_most <= 0:
            raise ActivityError(f"stream {stream} accepts no beat (in{stream}_valid duty {valid:.3f}, "
                                f"in{stream}_ready duty {ready:.3f})")

        ports = [f"in{stream}_data[{bit}]" for bit in range(width)]
        port_toggles = [rates.port(name)[0] for name in ports]
        registers = [name for group in streams[stream].values() for name in group.values()]
        register_toggles = [rates.cell_output(name, design.instances[name][1]) for name in registers]
        stream_lows = []
        stream_highs = []
        for toggles, name in zip(port_toggles + register_toggles, ports + registers):
            stream_lows.append((toggles / beats_most, name))
            stream_highs.append((toggles / beats_least if beats_least > 0 else float("inf"), name))
        lows += stream_lows
        highs += stream_highs
        slices = len({stage for stage, kind in streams[stream]})
        lines.append(f"  in{stream:<5} {valid:6.3f} {ready:6.3f} {beats_most:6.3f}  {slices:>6} {len(registers):>5}  "
                     f"{min(port_toggles):10.3f} {max(port_toggles):6.3f}  {min(register_toggles):15.3f} "
                     f"{max(register_toggles):6.3f}  {min(stream_lows)[0]:8.3f} {max(stream_highs)[0]:6.3f}  "
                     f"{1000 * group_watts(design.power, registers):8.3f}")

    low, low_name = min(lows)
    high, high_name = max(highs)
    passed = low >= BEAT_LOW and high <= BEAT_HIGH
    figure = (f"least {low:.4f} toggles per accepted beat ({low_name}), most {high:.4f} ({high_name}), "
              f"limits {BEAT_LOW} to {BEAT_HIGH}, {len(lows)} bits")
    return lines, passed, figure


CHECKS = {
    "enc_part": [("gap-reads", "gap SRAMs read every cycle", check_gap_reads),
                 ("tree", "tree registers switch every cycle", check_tree)],
    "enc_top": [("read-return", "read-return bits toggle every cycle", check_read_return),
                ("ingest", "ingest bits complement on every beat", check_ingest)],
}

TITLES = {
    "enc_part": "Gap SRAM and tree activity",
    "enc_top": "Read-return and ingest activity",
}


def run_level(level, activity_path, netlist_path, power_path, clock, sizes):
    lines = []
    results = []
    try:
        design = Design(activity_path, netlist_path, power_path, clock, sizes)
    except ActivityError as error:
        design = None
        reason = str(error)
        print(f"  error: {reason}", flush=True)
    if design is not None:
        lines += [f"{TITLES[level]} of {level} at the virus workload, clock {clock} at "
                  f"{design.cycle_rate / 1e9:.3f} GHz",
                  "Toggles are transitions a cycle, averaged over the power check's workload window.",
                  ""]

    # Run every check, one that cannot run fails
    for key, title, check in CHECKS[level]:
        print(f"checking {title}", flush=True)
        if design is None:
            results.append(Result(key, title, False, f"cannot run: {reason}"))
            continue
        try:
            check_lines, passed, figure = check(design)
            lines += check_lines + [""]
        except ActivityError as error:
            passed, figure = False, f"cannot run: {error}"
        results.append(Result(key, title, passed, figure))

    for result in results:
        lines.append(f"CHECK {level:<8} {result.title:<37} {'PASS' if result.passed else 'FAIL'}  {result.figure}")
    return lines, results


# Self-test

CASES = ROOT / "tests" / "cases"
SELF_TEST_SIZES = Sizes(gap_srams=2, tree_registers=4, read_return_bits=4, streams=2, stream_bits=2)
PART = ("virus_activity_part.tcl", "virus_activity_part.v", "virus_activity_part.tsv")
TOP = ("virus_activity_top.tcl", "virus_activity_top.v", "virus_activity_top.tsv")
OLD = ("virus_activity.tcl", "virus_activity.v", "virus_activity.tsv")

# Title, level, activity, netlist, power, failing check (all for an input
# error) and the words its figure must hold
SELF_TESTS = [
    ("good partition", "enc_part", *PART, None, None),
    ("idle tree register", "enc_part", "virus_activity_part_idle_tree.tcl", *PART[1:], "tree",
     "least 0.000 toggles a cycle (u_gap_multiplier.partial[2]"),
    ("gap SRAM read in the gap phase alone", "enc_part", "virus_activity_part_gap_phase_reads.tcl", *PART[1:],
     "gap-reads", "least read duty 0.2220 (u_gap1.u_sram"),
    ("gap SRAM clock gated", "enc_part", "virus_activity_part_gated_sram_clock.tcl", *PART[1:], "gap-reads",
     "least clock 1.556 transitions a cycle (u_gap0.u_sram"),
    ("no tree register", "enc_part", PART[0], "virus_activity_part_no_tree.v", PART[2], "tree",
     "no tree register (u_gap_multiplier.partial)"),
    ("good top", "enc_top", *TOP, None, None),
    ("read-return bit on every other cycle", "enc_top", "virus_activity_top_held_return.tcl", *TOP[1:],
     "read-return", "least 0.5000 toggles a cycle (u_read_return.middle_data[2]"),
    ("read-return port bit without activity", "enc_top", "virus_activity_top_short_return.tcl", *TOP[1:],
     "read-return", "cannot run: no activity for rr_out_data[3]"),
    ("ingest bit on every other beat", "enc_top", "virus_activity_top_half_ingest.tcl", *TOP[1:], "ingest",
     "toggles per accepted beat (g_stream[1].u_ingest.g_stage[1].u_slice.skid_data[1]"),
    ("ingest valid not held", "enc_top", "virus_activity_top_loose_valid.tcl", *TOP[1:], "ingest",
     "most 1.0553 (in0_data["),
    ("malformed activity line", "enc_part", "virus_activity_bad.tcl", *OLD[1:], "all", "unparsed line"),
    ("missing power column", "enc_part", *OLD[:2], "virus_activity_no_total.tsv", "all", "missing column"),
    ("missing netlist", "enc_top", TOP[0], "virus_activity_absent.v", TOP[2], "all", "missing"),
]


def self_test():
    failures = 0
    for title, level, activity, netlist, power, failing, words in SELF_TESTS:
        print(f"self-test {title}", flush=True)
        lines, results = run_level(level, CASES / activity, CASES / netlist, CASES / power,
                                   CLOCK_PORT, SELF_TEST_SIZES)
        for result in results:
            print(f"  {result.key}: {'PASS' if result.passed else 'FAIL'}  {result.figure}")

        # Expect the named check to fail for its reason and every other to pass
        def expected(result):
            if failing == "all" or failing == result.key:
                return not result.passed and words in result.figure
            return result.passed

        caught = all(expected(result) for result in results)
        if failing is None:
            print(f"  {'ok  ' if caught else 'FAIL'} {title} passes every check")
        else:
            named = "every check" if failing == "all" else f"check {failing}"
            print(f"  {'ok  ' if caught else 'FAIL'} {title} fails {named} on '{words}'")
        failures += 0 if caught else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the gap SRAM, tree, read-return and ingest activity "
                                                 "of the virus workload.")
    parser.add_argument("signoff", nargs="?", type=Path, help="a sign-off output folder of the level")
    parser.add_argument("--level", choices=LEVELS, default="enc_part")
    parser.add_argument("--activity", type=Path, help="default: SIGNOFF/activity/activity.tcl")
    parser.add_argument("--netlist", type=Path, help="default: SIGNOFF/layout/final.v")
    parser.add_argument("--power", type=Path, help="default: SIGNOFF/power/instances.tsv")
    parser.add_argument("--clock", default=CLOCK_PORT)
    parser.add_argument("--out", type=Path, help="also write the table to this file")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases")
    arguments = parser.parse_args()

    def timed_out(signum, frame):
        raise ActivityError(f"time-out after {TIME_LIMIT_S} s")

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIME_LIMIT_S)

    if arguments.self_test:
        try:
            failures = self_test()
        except ActivityError as error:
            print(f"ERROR {error}")
            failures = 1
        print("self-test PASS" if failures == 0 else f"self-test FAIL ({failures})")
        return 0 if failures == 0 else 1

    paths = {"activity": "activity/activity.tcl", "netlist": "layout/final.v", "power": "power/instances.tsv"}
    for key, relative in paths.items():
        if getattr(arguments, key) is None:
            if arguments.signoff is None:
                parser.error(f"give the sign-off folder or --{key}")
            setattr(arguments, key, arguments.signoff / relative)

    try:
        lines, results = run_level(arguments.level, arguments.activity, arguments.netlist, arguments.power,
                                   arguments.clock, DESIGN_SIZES)
    except ActivityError as error:
        print(f"ERROR {error}")
        print(f"virus activity {arguments.level} FAIL")
        return 1
    print("\n".join(lines))
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")
        print(f"wrote {arguments.out}")
    passed = all(result.passed for result in results)
    print(f"virus activity {arguments.level} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
