#!/usr/bin/env python3
"""Gap SRAM and tree activity at the virus workload"""

import argparse
import csv
import re
import signal
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 600
CLOCK_PORT = "clk"
GAP_SRAM = re.compile(r"^u_gap\d+\.u_sram$")
GAP_MULTIPLIER = "u_gap_multiplier."
TREE_REGISTER = re.compile(r"^u_gap_multiplier\.partial\[\d+\]")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# A read needs the enable high and the write enable low in the same cycle
READ_EVERY_CYCLE = 0.95
# New random data in every cycle toggles a register output 0.5 times a cycle
TREE_SWITCHING = 0.4


class ActivityError(Exception):
    pass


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


# Figures

class Rates:
    def __init__(self, activity, cycle_rate):
        self.activity = activity
        self.cycle_rate = cycle_rate

    def pin(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise ActivityError(f"no activity for {key}")
        rate, duty = self.activity[key]
        return rate / self.cycle_rate, duty

    def bus(self, instance, pin, width):
        return [self.pin(instance, f"{pin}[{bit}]") for bit in range(width)]

    def cell_output(self, instance, pins):
        names = [pin for pin in pins if pin in OUTPUT_PINS]
        if not names:
            raise ActivityError(f"{instance} has no output pin")
        return max(self.pin(instance, pin)[0] for pin in names)


def mean(values):
    return sum(values) / len(values) if values else 0.0


def cone_figures(rates, instances, power, cone, title):
    toggles = [rates.cell_output(name, instances[name][1]) for name in cone]
    watts = sum(power_of(power, name) for name in cone)
    return (f"  {title:<34} {len(cone):>6}  {mean(toggles):>8.3f}  "
            f"{sum(1 for value in toggles if value == 0):>6}  {1000 * watts:>8.3f}")


def power_of(power, name):
    if name not in power:
        raise ActivityError(f"no power for {name}")
    return power[name]


def report(activity_path, netlist_path, power_path, clock):
    print(f"reading {activity_path}", flush=True)
    activity = read_activity(activity_path)
    print(f"  {len(activity)} pins and ports", flush=True)
    print(f"reading {netlist_path}", flush=True)
    instances = read_netlist(netlist_path)
    print(f"  {len(instances)} instances", flush=True)
    print(f"reading {power_path}", flush=True)
    power = read_power(power_path)
    print(f"  {len(power)} instances with power", flush=True)

    # Count cycles of the clock port, two transitions each
    if clock not in activity:
        raise ActivityError(f"no activity for the clock port {clock}")
    cycle_rate = activity[clock][0] / 2
    if cycle_rate <= 0:
        raise ActivityError(f"the clock port {clock} does not toggle")
    rates = Rates(activity, cycle_rate)
    stress = activity.get("gap_stress")

    srams = sorted(name for name in instances if GAP_SRAM.match(name))
    if not srams:
        raise ActivityError(f"{netlist_path}: no gap SRAM (u_gapN.u_sram)")
    lines = [f"Gap activity at the virus workload, clock {clock} at {cycle_rate / 1e9:.3f} GHz",
             "Toggles are transitions a cycle, averaged over the power check's workload window."]
    if stress:
        lines.append(f"Port gap_stress is high for {stress[1]:.3f} of the window.")
    lines.append("")

    # Tabulate the SRAM pins
    lines.append(f"  {'SRAM':<14} {'pin':<14} {'net':<32} {'toggles':>8}  {'duty':>6}  {'least':>6}  {'most':>6}")
    verdicts = []
    sram_watts = 0.0
    for sram in srams:
        cell, pins = instances[sram]
        for pin in ("clk", "ce_in", "we_in"):
            if pin not in pins:
                raise ActivityError(f"{sram} has no {pin} pin in {netlist_path}")
            toggles, duty = rates.pin(sram, pin)
            lines.append(f"  {sram:<14} {pin:<14} {pins[pin][0]:<32} {toggles:8.3f}  {duty:6.3f}")
        for pin in ("addr_in", "rd_out"):
            if pin not in pins:
                raise ActivityError(f"{sram} has no {pin} pin in {netlist_path}")
            bits = rates.bus(sram, pin, len(pins[pin]))
            toggles = [bit[0] for bit in bits]
            label = f"{pin}[{len(bits) - 1}:0]"
            lines.append(f"  {sram:<14} {label:<14} {f'{len(bits)} nets, mean':<32} {mean(toggles):8.3f}  "
                         f"{mean([bit[1] for bit in bits]):6.3f}  {min(toggles):6.3f}  {max(toggles):6.3f}")
        watts = power_of(power, sram)
        sram_watts += watts
        enable = rates.pin(sram, "ce_in")[1]
        write = rates.pin(sram, "we_in")[1]
        read = max(0.0, enable - write)
        if read >= READ_EVERY_CYCLE:
            verdicts.append(f"{sram} is read every cycle (read duty at least {read:.3f}), {1000 * watts:.2f} mW.")
        else:
            against = f" against gap_stress {stress[1]:.3f}" if stress else ""
            verdicts.append(f"{sram} is NOT read every cycle over the window: chip enable duty {enable:.3f}{against}, "
                            f"read duty at least {read:.3f}, {1000 * watts:.2f} mW.")
    lines.append("")

    # Trace the trees through the gap multiplier registers
    registers = sorted(name for name, (cell, pins) in instances.items()
                       if name.startswith(GAP_MULTIPLIER) and is_sequential(cell, pins))
    tree = [name for name in registers if TREE_REGISTER.match(name)]
    control = [name for name in registers if name not in tree]
    if not tree:
        raise ActivityError(f"{netlist_path}: no tree registers (u_gap_multiplier.partial)")
    drivers, sinks = connectivity(instances)
    data_nets = [net for name in tree for net in instances[name][1].get("D", [])]
    output_nets = [net for name in tree for net in outputs(instances[name][1])]
    leaves = fan_in_cone(instances, drivers, data_nets)
    fold = fan_out_cone(instances, sinks, output_nets)
    print(f"  {len(tree)} tree registers, {len(leaves)} cells before them, {len(fold)} after them", flush=True)

    lines.append("  group                               cells   toggles  silent       mW")
    clock_toggles = [rates.pin(name, "CLK")[0] for name in tree]
    tree_toggles = [rates.cell_output(name, instances[name][1]) for name in tree]
    for title, group in (("tree registers (partial)", tree), ("other u_gap_multiplier registers", control)):
        toggles = [rates.cell_output(name, instances[name][1]) for name in group]
        watts = sum(power_of(power, name) for name in group)
        lines.append(f"  {title:<34} {len(group):>6}  {mean(toggles):>8.3f}  "
                     f"{sum(1 for value in toggles if value == 0):>6}  {1000 * watts:>8.3f}")
    lines.append(cone_figures(rates, instances, power, leaves, "cells from SRAM data to the trees"))
    lines.append(cone_figures(rates, instances, power, fold, "cells after the tree registers"))
    lines.append(f"  {'gap SRAMs':<34} {len(srams):>6}  {'':>8}  {'':>6}  {1000 * sram_watts:>8.3f}")
    registers_watts = sum(power_of(power, name) for name in registers)
    lines.append(f"  {'u_gap_multiplier registers':<34} {len(registers):>6}  {'':>8}  {'':>6}  "
                 f"{1000 * registers_watts:>8.3f}")
    lines.append(f"  {'partition (instance file)':<34} {len(power):>6}  {'':>8}  {'':>6}  {1000 * sum(power.values()):>8.3f}")
    lines.append("")

    # State the verdicts
    lines += verdicts
    clocked = min(clock_toggles) >= 1.95
    switching = mean(tree_toggles) >= TREE_SWITCHING
    lines.append(f"Tree registers clocked every cycle: {'yes' if clocked else 'NO'} "
                 f"(clock pin {min(clock_toggles):.2f} to {max(clock_toggles):.2f} transitions a cycle).")
    lines.append(f"Tree registers switch every cycle: {'yes' if switching else 'NO'} "
                 f"(outputs toggle {mean(tree_toggles):.3f} a cycle on average, {TREE_SWITCHING} counts as every "
                 f"cycle; {sum(1 for value in tree_toggles if value == 0)} of {len(tree)} never toggle).")
    return lines


# Self-test

CASES = ROOT / "tests" / "cases"
SELF_TESTS = [
    ("good input", "virus_activity.tcl", "virus_activity.v", "virus_activity.tsv", None),
    ("malformed activity line", "virus_activity_bad.tcl", "virus_activity.v", "virus_activity.tsv",
     "unparsed line"),
    ("missing power column", "virus_activity.tcl", "virus_activity.v", "virus_activity_no_total.tsv",
     "missing column"),
    ("missing file", "virus_activity.tcl", "virus_activity_absent.v", "virus_activity.tsv", "missing"),
]


def self_test():
    failures = 0
    for title, activity, netlist, power, expected in SELF_TESTS:
        print(f"self-test {title}", flush=True)
        try:
            lines = report(CASES / activity, CASES / netlist, CASES / power, CLOCK_PORT)
            print("\n".join(lines))
            message = None
        except ActivityError as error:
            message = str(error)
            print(f"  error: {message}")
        if expected is None:
            caught = message is None
            print(f"  {'ok  ' if caught else 'FAIL'} {title} gives the table")
        else:
            caught = message is not None and expected in message
            print(f"  {'ok  ' if caught else 'FAIL'} {title} fails on '{expected}'")
        failures += 0 if caught else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Tabulate gap SRAM and reduction tree activity at the virus workload.")
    parser.add_argument("signoff", nargs="?", type=Path, help="the partition's sign-off output folder")
    parser.add_argument("--activity", type=Path, help="default: SIGNOFF/activity/activity.tcl")
    parser.add_argument("--netlist", type=Path, help="default: SIGNOFF/layout/final.v")
    parser.add_argument("--power", type=Path, help="default: SIGNOFF/power/instances.tsv")
    parser.add_argument("--clock", default=CLOCK_PORT)
    parser.add_argument("--out", type=Path, help="also write the table to this file")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input cases in tests/cases")
    arguments = parser.parse_args()

    def timed_out(signum, frame):
        raise ActivityError(f"time-out after {TIME_LIMIT_S} s")

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIME_LIMIT_S)

    if arguments.self_test:
        failures = self_test()
        print("self-test PASS" if failures == 0 else f"self-test FAIL ({failures})")
        return 0 if failures == 0 else 1

    paths = {"activity": "activity/activity.tcl", "netlist": "layout/final.v", "power": "power/instances.tsv"}
    for key, relative in paths.items():
        if getattr(arguments, key) is None:
            if arguments.signoff is None:
                parser.error(f"give the sign-off folder or --{key}")
            setattr(arguments, key, arguments.signoff / relative)

    try:
        lines = report(arguments.activity, arguments.netlist, arguments.power, arguments.clock)
    except ActivityError as error:
        print(f"ERROR {error}")
        print("virus activity FAIL")
        return 1
    print("\n".join(lines))
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")
        print(f"wrote {arguments.out}")
    print("virus activity done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
