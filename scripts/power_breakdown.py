#!/usr/bin/env python3
"""Virus-workload power by kind"""

import argparse
import csv
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/power_breakdown.tcl"
TIME_LIMIT_S = 1800
TOLERANCE = 0.005
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Rows of the kind table, in order
KINDS = [
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gates", "clock gates (ICG)"),
    ("clock_pins", "register clock pins"),
    ("registers", "registers, data part"),
    ("logic", "combinational logic from synthesis"),
    ("restructured", "logic restructured by the layout flow"),
    ("hold", "hold and delay cells"),
    ("repeaters", "repeaters and port buffers of the flow"),
    ("physical", "tie, tap and filler cells"),
    ("srams", "SRAMs"),
    ("partitions", "partitions"),
]
CLOCK_KINDS = ("clock_tree", "clock_gates", "clock_pins")
PARTS = ["internal", "wire", "pin", "leakage", "fixed"]

SRAM_MASTER = re.compile(r"^fakeram")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")
HOLD_MASTER = re.compile(r"^HB\d")
CLOCK_GATE_MASTER = re.compile(r"^ICG")

# Names that the layout flow and the ECO's stages give new cells
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+|eco_fc_hold_\d+)$")
REPEATER_NAME = re.compile(r"^(rebuffer\d+|split\d+|eco_fc_split_\d+|wire\d+|max_length\d+|load_slew\d+"
                           r"|input\d+|output\d+|scan_out_buffer_\d+)$")
RESTRUCTURED_NAME = re.compile(r"^(remap\d+|clone_\d+__\d+_)$")
CLOCK_NAME = re.compile(r"^(clkbuf_\S+|clkload\d+|\S+_clock_driver)$")
SYNTHESIS_NAME = re.compile(r"^(_\d+_|eco_fc_\d+)$|[.$]")

# Wide nets that pass through the top from port to port
BUS_GROUPS = [
    ("read-return bus", re.compile(r"^u_read_return\."), re.compile(r"^rr_in_data\[\d+\]$"),
     re.compile(r"^rr_out_data\[\d+\]$"), None),
    ("ingest streams", re.compile(r"^g_stream\[\d+\]\.u_ingest\."), re.compile(r"^in\d+_data\[\d+\]$"),
     None, re.compile(r"^in_data\[\d+\]$")),
]

SESSION_LINES = [
    ("session", re.compile(r"^POWER session (\S+)$")),
    ("info", re.compile(r"^POWER info ")),
    ("total", re.compile(r"^POWER total (\S+) mW over (\d+) instances$")),
    ("wire", re.compile(r"^POWER wire (\S+) pF$")),
    ("clock", re.compile(r"^POWER clock pins (\S+) mW over (\d+) registers$")),
    ("error", re.compile(r"^POWER error: (.+)$")),
    ("done", re.compile(r"^POWER done$")),
]


class BreakdownError(Exception):
    pass


def require(path, what):
    if not path.exists():
        raise BreakdownError(f"missing {what} {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{where}: unparsed number {text[:40]}")


# Sign-off run

def read_report(folder):
    path = require(folder / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: unparsed report ({error})")
    figures = report.get("figures")
    power = report.get("checks", {}).get("power")
    if not isinstance(figures, dict) or not isinstance(power, dict):
        raise BreakdownError(f"{path}: no figures or no power check")
    missing = [key for key in ("power_mw", "macro_power_mw", "workload_ns") if key not in figures]
    if missing:
        raise BreakdownError(f"{path}: missing figure {', '.join(missing)}")
    total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        raise BreakdownError(f"{path}: the power check has no total item with run, mode and corner")
    window = None
    charge = None
    for note in power.get("notes", []):
        found = re.search(r"activity is counted from (\S+) to (\S+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
        found = re.search(r"each (\S+) counts with the (\S+) mW of its own run", note)
        if found:
            charge = (found.group(1), float(found.group(2)))
    if window is None:
        raise BreakdownError(f"{path}: the power check names no activity window")
    return {
        "name": report.get("name", "?"),
        "top": report.get("top", "?"),
        "power_mw": figures["power_mw"],
        "macro_mw": figures["macro_power_mw"],
        "run": match.group(1),
        "mode": match.group(2),
        "corner": match.group(3),
        "window": window,
        "charge": charge,
    }


def read_power_script(folder):
    path = require(folder / "power" / "power.tcl", "sign-off power script")
    text = path.read_text()
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.MULTILINE)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    spef = re.search(r'^set ::so::spef "([^"]*)"$', text, re.MULTILINE)
    if not here or not libs or not spef:
        raise BreakdownError(f"{path}: no ::so::here, ::so::libs or ::so::spef line")

    # Find the run's own files under the folder given, wherever the run was made
    run_folder = str(Path(here.group(1)).parent)
    libraries = []
    for library in re.findall(r'"([^"]+)"', libs.group(1)):
        library = os.path.expandvars(library)
        if library.startswith(run_folder + "/"):
            library = str(folder / library[len(run_folder) + 1:])
        libraries.append(require(Path(library), "Liberty"))
    if not libraries:
        raise BreakdownError(f"{path}: no Liberty files")
    spef_path = spef.group(1)
    if not spef_path.startswith(run_folder + "/"):
        raise BreakdownError(f"{path}: parasitics {spef_path} are not the run's own")
    return libraries, require(folder / spef_path[len(run_folder) + 1:], "sign-off parasitics")


def read_instances(path):
    require(path, "instance power")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path}: empty file")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for row in reader:
            if not row:
                continue
            if len(row) != len(header):
                raise BreakdownError(f"{path}:{reader.line_num}: unparsed line {chr(9).join(row)[:120]}")
            name, cell, *values = [row[position] for position in index]
            values = [number(value, f"{path}:{reader.line_num}") for value in values]
            rows.append((name.replace("\\", ""), cell, *values))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_activity(path):
    require(path, "activity table")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise BreakdownError(f"{path}:{line_number}: unparsed line {line[:120]}")
            where = f"{path}:{line_number}"
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (number(match.group(2), where),
                                                                 number(match.group(3), where))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_clock_ports(path):
    require(path, "mode constraints")
    ports = re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]$", path.read_text(), re.MULTILINE)
    if not ports:
        raise BreakdownError(f"{path}: no create_clock on a port")
    return ports


def read_voltage(liberty):
    opener = gzip.open if liberty.suffix == ".gz" else open
    with opener(liberty, "rt") as handle:
        for line_number, line in enumerate(handle):
            match = re.match(r"\s*voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", line)
            if match:
                return float(match.group(1))
            if line_number > 400:
                break
    raise BreakdownError(f"{liberty}: no voltage_map of VDD in its header")


# Routed layout

def read_def_components(path):
    require(path, "DEF")
    components = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if not match:
                    raise BreakdownError(f"{path}: unparsed line {line.strip()[:120]}")
                declared = int(match.group(1))
                break
        if declared is None:
            raise BreakdownError(f"{path}: no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) < 3:
                    raise BreakdownError(f"{path}: unparsed line {stripped[:120]}")
                components[fields[1].replace("\\", "")] = fields[2]
        else:
            raise BreakdownError(f"{path}: COMPONENTS section does not end")
    if len(components) != declared:
        raise BreakdownError(f"{path}: {len(components)} components against the {declared} declared")
    return components


def read_spef_wire(path):
    require(path, "SPEF")
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise BreakdownError(f"{path}: unparsed line {line.strip()[:120]}")
                total += number(fields[2], str(path))
                nets += 1
            elif line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise BreakdownError(f"{path}: capacitance unit {line.strip()} is not 1 PF")
    if nets == 0:
        raise BreakdownError(f"{path}: no *D_NET section")
    return total, nets


# Session

def run_session(pnr, design, netlist, libraries, spef, folder, out, time_limit):
    if not pnr:
        raise BreakdownError("no layout tool command: give --pnr (make passes the router's command)")
    session = out / f"{design}_session"
    session.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, DESIGN=design, NETLIST=str(require(netlist, "netlist")), SPEF=str(spef),
                       PORTS_SDC=str(folder / "power" / "ports.sdc"),
                       ACTIVITY=str(folder / "activity" / "activity.tcl"),
                       LIBERTY=" ".join(str(library) for library in libraries), OUT=str(session))
    log_path = out / f"{design}_session.log"
    print(f"session {design}: {pnr} {SCRIPT} (log {log_path})", flush=True)
    try:
        result = subprocess.run(f"{pnr} {SCRIPT}", shell=True, cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise BreakdownError(f"session {design}: time-out after {time_limit} s")
    output = result.stdout + result.stderr
    log_path.write_text(output)

    found = {}
    for line in output.splitlines():
        if not line.startswith("POWER "):
            continue
        for kind, pattern in SESSION_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise BreakdownError(f"unparsed line in {log_path}: {line}")
        print(f"  {line[6:]}", flush=True)
        if kind == "error":
            raise BreakdownError(f"session {design}: {match.group(1)}")
        found[kind] = match.groups()
    if "session" not in found or "done" not in found or result.returncode != 0:
        raise BreakdownError(f"session {design} did not finish (exit {result.returncode}), see {log_path}")
    return session


def read_table(path, columns):
    require(path, "session table")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise BreakdownError(f"{path}: header {header} is not {columns}")
        rows = []
        for row in reader:
            if len(row) != len(columns):
                raise BreakdownError(f"{path}:{reader.line_num}: unparsed line {chr(9).join(row)[:120]}")
            rows.append(row)
    return rows


def read_session(session):
    power = {}
    for row in read_instances(session / "instances.tsv"):
        power[row[0]] = row
    pins = read_table(session / "pins.tsv", ["instance", "pin", "direction", "net"])
    nets = {}
    for name, pin_cap, wire_cap in read_table(session / "nets.tsv", ["net", "pin_f", "wire_f"]):
        nets[name] = (number(pin_cap, name), number(wire_cap, name))
    clock_pins = {}
    for name, cell, internal in read_table(session / "register_clock.tsv", ["instance", "cell", "internal_w"]):
        clock_pins[name] = number(internal, name)
    return power, pins, nets, clock_pins


# Connectivity

class Netlist:
    def __init__(self, pins):
        self.outputs = {}
        self.inputs = {}
        self.drivers = {}
        self.sinks = {}
        self.ports = {}
        for instance, pin, direction, net in pins:
            if not instance:
                self.ports[pin] = (direction, net)
                if net and direction == "input":
                    self.drivers[net] = ("", pin)
                elif net:
                    self.sinks.setdefault(net, []).append(("", pin))
                continue
            if not net:
                continue
            if direction == "output":
                self.outputs.setdefault(instance, {})[pin] = net
                self.drivers[net] = (instance, pin)
            else:
                self.inputs.setdefault(instance, {})[pin] = net
                self.sinks.setdefault(net, []).append((instance, pin))

    def clocked(self, instance):
        return "CLK" in self.inputs.get(instance, {})


def clock_network(netlist, cells, clock_ports):
    pending = []
    for port in clock_ports:
        if port not in netlist.ports:
            raise BreakdownError(f"no clock port {port} in the netlist")
        pending.append(netlist.ports[port][1])
    network = set()
    data_uses = []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.sinks.get(net, []):
            if not instance:
                continue
            cell = cells[instance]
            if not STANDARD_CELL.search(cell):
                continue
            if CLOCK_GATE_MASTER.match(cell):
                if pin == "CLK":
                    network.add(instance)
                    pending += netlist.outputs.get(instance, {}).values()
                else:
                    data_uses.append(f"{instance}.{pin}")
            elif netlist.clocked(instance):
                if pin != "CLK":
                    data_uses.append(f"{instance}.{pin}")
            else:
                network.add(instance)
                pending += netlist.outputs.get(instance, {}).values()
    return network, seen, data_uses


def classify(name, cell, netlist, clock_cells):
    if SRAM_MASTER.match(cell):
        return "srams"
    if not STANDARD_CELL.search(cell):
        return "partitions"
    if CLOCK_GATE_MASTER.match(cell):
        if name not in clock_cells:
            raise BreakdownError(f"clock gate {name} is not on a clock")
        return "clock_gates"
    if name in clock_cells:
        return "clock_tree"
    if netlist.clocked(name):
        return "registers"
    if HOLD_MASTER.match(cell) or HOLD_NAME.match(name):
        return "hold"
    if PHYSICAL_MASTER.match(cell):
        return "physical"
    if CLOCK_NAME.match(name):
        raise BreakdownError(f"clock cell {name} ({cell}) is not on a clock")
    if REPEATER_NAME.match(name):
        return "repeaters"
    if RESTRUCTURED_NAME.match(name):
        return "restructured"
    if SYNTHESIS_NAME.search(name):
        return "logic"
    raise BreakdownError(f"instance {name} ({cell}) has a name that no kind takes")


def fan_in(netlist, cells, nets, stop):
    cone = set()
    pending = list(nets)
    while pending:
        instance, pin = netlist.drivers.get(pending.pop(), ("", ""))
        if not instance or instance in cone or instance in stop:
            continue
        if not STANDARD_CELL.search(cells[instance]) or netlist.clocked(instance):
            continue
        cone.add(instance)
        pending += netlist.inputs.get(instance, {}).values()
    return cone


# Figures

def split_switching(name, switching, netlist, nets, activity):
    wire = 0.0
    every = 0.0
    for pin, net in netlist.outputs.get(name, {}).items():
        if f"{name}.{pin}" not in activity:
            raise BreakdownError(f"no activity for {name}.{pin}")
        rate = activity[f"{name}.{pin}"][0]
        pin_cap, wire_cap = nets.get(net, (0.0, 0.0))
        wire += rate * wire_cap
        every += rate * (wire_cap + pin_cap)
    if every <= 0.0:
        if switching > 0.0:
            raise BreakdownError(f"{name} has switching power but no switching load")
        return 0.0, 0.0, 0.0
    return switching * wire / every, switching * (1.0 - wire / every), every


def net_power(net, netlist, nets, activity, voltage):
    instance, pin = netlist.drivers.get(net, ("", ""))
    key = f"{instance}.{pin}" if instance else pin
    rate = activity.get(key, (0.0, 0.0))[0]
    pin_cap, wire_cap = nets.get(net, (0.0, 0.0))
    return rate, 0.5 * voltage ** 2 * rate * wire_cap, 0.5 * voltage ** 2 * rate * (wire_cap + pin_cap)


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def kind_table(rows, total):
    lines = [f"  {'kind':<40} {'internal':>9} {'sw wire':>9} {'sw pin':>9} {'leakage':>9} {'fixed':>9}"
             f" {'total mW':>9} {'share':>7}"]
    clock = [0.0] * len(PARTS)
    for kind, title in KINDS:
        parts = rows.get(kind)
        if parts is None:
            continue
        lines.append(f"  {title:<40} " + " ".join(f"{1000 * value:9.3f}" for value in parts)
                     + f" {1000 * sum(parts):9.3f} {percent(sum(parts), total):6.2f}%")
        if kind in CLOCK_KINDS:
            clock = [left + right for left, right in zip(clock, parts)]
        if kind == "clock_pins":
            lines.append(f"  {'  clock network in all':<40} " + " ".join(f"{1000 * value:9.3f}" for value in clock)
                         + f" {1000 * sum(clock):9.3f} {percent(sum(clock), total):6.2f}%")
    sums = [sum(parts[index] for parts in rows.values()) for index in range(len(PARTS))]
    lines.append(f"  {'sum of the kinds':<40} " + " ".join(f"{1000 * value:9.3f}" for value in sums)
                 + f" {1000 * sum(sums):9.3f} {percent(sum(sums), total):6.2f}%")
    return lines, sum(sums)


def read_kinds(path):
    require(path, "partition breakdown")
    rows = {}
    known = {kind for kind, title in KINDS}
    for row in read_table(path, ["kind"] + [f"{part}_w" for part in PARTS]):
        if row[0] not in known:
            raise BreakdownError(f"{path}: unknown kind {row[0]}")
        rows[row[0]] = [number(value, str(path)) for value in row[1:]]
    if not rows:
        raise BreakdownError(f"{path}: no kinds")
    return rows


def breakdown(folder, def_path, netlist_path, spef_path, out, pnr, partition_path, time_limit):
    print(f"reading the sign-off run {folder}", flush=True)
    report = read_report(folder)
    design = report["top"]
    libraries, signoff_spef = read_power_script(folder)
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    require(folder / "power" / "ports.sdc", "port loads")
    clock_ports = read_clock_ports(folder / "power" / "mode.sdc")
    voltage = read_voltage(libraries[0])
    print(f"  {design}: {report['power_mw']:.3f} mW on {report['run']}, mode {report['mode']}, corner "
          f"{report['corner']}, window {report['window'][0]:g} to {report['window'][1]:g} ns, "
          f"{len(rows)} instances, {len(activity)} activity rows", flush=True)

    # Check that the run priced this layout
    print(f"reading {def_path}", flush=True)
    components = read_def_components(def_path)
    for name, cell, *values in rows:
        if components.get(name) != cell:
            raise BreakdownError(f"{name} ({cell}) of the sign-off's instances is "
                                 f"{components.get(name, 'missing')} in {def_path}")
    if len(components) != len(rows):
        raise BreakdownError(f"{def_path} has {len(components)} components against the sign-off's {len(rows)}")
    print(f"  {len(components)} components, every one priced by the sign-off with the same master", flush=True)

    # Repeat the power in an own session
    out.mkdir(parents=True, exist_ok=True)
    session_folder = run_session(pnr, design, netlist_path, libraries, signoff_spef, folder, out, time_limit)
    session_power, pins, nets, clock_pins = read_session(session_folder)
    netlist = Netlist(pins)
    cells = {name: cell for name, cell, *values in rows}

    # Reconcile the instance table with the report and the session
    lines = [f"Virus-workload power of {design} by kind",
             f"Sign-off run {folder}: {report['run']}, mode {report['mode']}, corner {report['corner']}, "
             f"activity from {report['window'][0]:g} to {report['window'][1]:g} ns",
             ""]
    instance_total = sum(values[3] for name, cell, *values in rows)
    fixed = report["power_mw"] / 1000 - instance_total
    srams = [name for name, cell, *values in rows if SRAM_MASTER.match(cell)]
    partitions = [name for name, cell, *values in rows if not SRAM_MASTER.match(cell)
                  and not STANDARD_CELL.search(cell)]
    lines.append(f"Report total {report['power_mw']:.3f} mW, instance table {1000 * instance_total:.3f} mW, "
                 f"fixed charges {1000 * fixed:.3f} mW ({len(srams)} SRAMs, {len(partitions)} partitions)")
    if partitions and report["charge"]:
        charge = report["charge"][1] / 1000
        if abs(len(partitions) * charge - fixed) > TOLERANCE * report["power_mw"] / 1000:
            raise BreakdownError(f"fixed charges {1000 * fixed:.3f} mW are not {len(partitions)} partitions at "
                                 f"{report['charge'][1]} mW")
    priced = {name for name, cell, *values in rows if STANDARD_CELL.search(cell) or SRAM_MASTER.match(cell)}
    compared = [(values[3], session_power[name][5]) for name, cell, *values in rows
                if name in priced and name in session_power]
    missing = [name for name, cell, *values in rows if name not in session_power
               and values[3] != 0.0]
    if missing:
        raise BreakdownError(f"{len(missing)} instances with power are not in the session, first {missing[0]}")
    signoff_sum = sum(pair[0] for pair in compared)
    session_sum = sum(pair[1] for pair in compared)
    lines.append(f"Session repeat of the standard cells and SRAMs: {1000 * session_sum:.3f} mW against the "
                 f"sign-off's {1000 * signoff_sum:.3f} mW ({percent(session_sum - signoff_sum, signoff_sum):+.3f}%)")
    if abs(session_sum - signoff_sum) > TOLERANCE * signoff_sum:
        raise BreakdownError(f"the session's {1000 * session_sum:.4f} mW do not reconcile with the sign-off's "
                             f"{1000 * signoff_sum:.4f} mW")
    unpriced = sum(session_power[name][3] for name in partitions if name in session_power)
    if partitions:
        lines.append(f"Switching of the nets that the partitions drive at this level: {1000 * unpriced:.3f} mW in "
                     f"the session, none in the sign-off's instance table")

    # Sort every instance into its kind
    network, clock_nets, data_uses = clock_network(netlist, cells, clock_ports)
    if data_uses:
        lines.append(f"Clock nets reach {len(data_uses)} data pins, first {data_uses[0]}")
    kinds = {}
    counts = {}
    leakage = {}
    switching_check = [0.0, 0.0]
    sram_fixed = fixed if not partitions else 0.0
    for name, cell, internal, switching, leak, total in rows:
        kind = classify(name, cell, netlist, network)
        counts[kind] = counts.get(kind, 0) + 1
        wire, pin, load = split_switching(name, switching, netlist, nets, activity)
        if switching > 0.0:
            switching_check[0] += switching
            switching_check[1] += 0.5 * voltage ** 2 * load
        parts = kinds.setdefault(kind, [0.0] * len(PARTS))
        if kind == "registers":
            if name not in clock_pins:
                raise BreakdownError(f"register {name} has no clock-pin figure from the session")
            clock = min(clock_pins[name], internal)
            pins_part = kinds.setdefault("clock_pins", [0.0] * len(PARTS))
            pins_part[0] += clock
            internal -= clock
        for index, value in enumerate((internal, wire, pin, leak)):
            parts[index] += value
        vt = STANDARD_CELL.search(cell)
        leakage[vt.group(1) if vt else "macro"] = leakage.get(vt.group(1) if vt else "macro", 0.0) + leak
    if "srams" in kinds:
        kinds["srams"][4] += sram_fixed
    if "partitions" in kinds:
        kinds["partitions"][4] += fixed
    lines.append(f"Switching recomputed from the nets' capacitance at {voltage} V: "
                 f"{1000 * switching_check[1]:.3f} mW against the sign-off's {1000 * switching_check[0]:.3f} mW")
    if abs(switching_check[1] - switching_check[0]) > TOLERANCE * switching_check[0]:
        raise BreakdownError("the nets' capacitance does not give the sign-off's switching power within "
                             f"{100 * TOLERANCE:g}%")

    # Tabulate the level
    clock_types = {}
    for name in network:
        master = re.sub(r"x\w+_ASAP7_75t_\w+$", "", cells[name])
        clock_types[master] = clock_types.get(master, 0) + 1
    lines.append(f"Clock network from the ports {', '.join(clock_ports)}: {len(network)} cells "
                 f"({', '.join(f'{count} {master}' for master, count in sorted(clock_types.items()))}), "
                 f"{counts.get('registers', 0)} registers")
    lines.append("")
    lines.append(f"{design}, power in mW (sw wire and sw pin: switching power on wire and pin capacitance)")
    table, kinds_total = kind_table(kinds, report["power_mw"] / 1000)
    lines += table
    difference = kinds_total - report["power_mw"] / 1000
    lines.append(f"  kinds against the report: {1000 * kinds_total:.3f} against {report['power_mw']:.3f} mW "
                 f"({percent(difference, report['power_mw'] / 1000):+.3f}%)")
    if abs(difference) > TOLERANCE * report["power_mw"] / 1000:
        raise BreakdownError(f"the kinds add up to {1000 * kinds_total:.4f} mW, not the report's "
                             f"{report['power_mw']:.4f} mW")
    lines.append("")
    lines.append("Instances by kind: " + ", ".join(f"{counts.get(kind, 0)} {kind}" for kind, title in KINDS
                                                   if counts.get(kind)))
    all_leakage = sum(leakage.values())
    lines.append("Leakage by threshold voltage: " + ", ".join(
        f"{name}VT {1000 * value:.4f} mW ({percent(value, all_leakage):.1f}%)"
        for name, value in sorted(leakage.items()) if name != "macro"))

    # Compare the flow's own extraction with the sign-off's
    flow_wire, flow_nets = read_spef_wire(spef_path)
    signoff_wire, signoff_nets = read_spef_wire(signoff_spef)
    lines.append(f"Wire capacitance: sign-off extraction {signoff_wire:.3f} pF over {signoff_nets} nets, "
                 f"layout flow's {spef_path.name} {flow_wire:.3f} pF over {flow_nets} nets "
                 f"({percent(flow_wire - signoff_wire, signoff_wire):+.1f}%)")

    # Measure the wide pass-through buses
    groups = []
    for title, registers_name, start_name, end_name, end_pin in BUS_GROUPS:
        registers = {name for name in cells if registers_name.match(name) and netlist.clocked(name)}
        starts = [net for port, (direction, net) in netlist.ports.items() if start_name.match(port) and net]
        if not registers or not starts:
            continue
        ends = [net for port, (direction, net) in netlist.ports.items() if end_name and end_name.match(port)]
        if end_pin:
            ends += [net for name in partitions for pin, net in netlist.inputs.get(name, {}).items()
                     if end_pin.match(pin)]
        data = [netlist.inputs[name]["D"] for name in registers if "D" in netlist.inputs[name]]
        group_cells = registers | fan_in(netlist, cells, data + ends, network)
        group_nets = {net for name in group_cells for net in netlist.outputs.get(name, {}).values()}
        group_nets = (group_nets | set(starts)) - clock_nets
        counted = [0.0, 0.0]
        outside = [0.0, 0.0]
        wire_cap = 0.0
        rates = []
        for net in group_nets:
            rate, wire, every = net_power(net, netlist, nets, activity, voltage)
            side = outside if netlist.drivers.get(net, ("", ""))[0] == "" else counted
            side[0] += wire
            side[1] += every
            wire_cap += nets.get(net, (0.0, 0.0))[1]
            rates.append(rate)
        cycle_rate = activity[clock_ports[0]][0] / 2 if clock_ports[0] in activity else 0.0
        toggles = sum(rates) / len(rates) / cycle_rate if cycle_rate and rates else 0.0
        groups.append((title, len(starts), len(group_cells), len(group_nets), wire_cap * 1e12, toggles,
                       counted, outside))
        lines.append(f"{title}: {len(starts)} bits, {len(group_cells)} cells ({len(registers)} registers), "
                     f"{len(group_nets)} nets, {wire_cap * 1e12:.2f} pF of wire, {toggles:.2f} toggles a cycle "
                     f"on average; switching {1000 * counted[1]:.3f} mW from cells ({1000 * counted[0]:.3f} mW on "
                     f"wire), and {1000 * outside[1]:.3f} mW on the port nets ({1000 * outside[0]:.3f} mW on "
                     f"wire) that the level's own total leaves to the driver outside")

    # Multiply the partition's kinds out to the block
    if partitions and partition_path:
        part_rows = read_kinds(partition_path)
        part_total = sum(sum(parts) for parts in part_rows.values())
        charge = fixed / len(partitions)
        lines.append("")
        lines.append(f"Partition breakdown {partition_path}: {1000 * part_total:.3f} mW against the "
                     f"{1000 * charge:.3f} mW charged for each partition")
        if abs(part_total - charge) > TOLERANCE * charge:
            raise BreakdownError(f"the partition's kinds add up to {1000 * part_total:.3f} mW, not the "
                                 f"{1000 * charge:.3f} mW charged for each")
        block = {kind: list(parts) for kind, parts in kinds.items() if kind != "partitions"}
        for kind, parts in part_rows.items():
            scaled = [len(partitions) * value * charge / part_total for value in parts]
            block[kind] = [left + right for left, right in zip(block.get(kind, [0.0] * len(PARTS)), scaled)]
        lines.append(f"{design} with its {len(partitions)} partitions by kind, power in mW")
        table, block_total = kind_table(block, report["power_mw"] / 1000)
        lines += table
        if abs(block_total - report["power_mw"] / 1000) > TOLERANCE * report["power_mw"] / 1000:
            raise BreakdownError(f"the block's kinds add up to {1000 * block_total:.3f} mW, not the report's "
                                 f"{report['power_mw']:.4f} mW")

    # Write the table and the kinds
    (out / f"{design}.txt").write_text("\n".join(lines) + "\n")
    with open(out / f"{design}_kinds.tsv", "w") as handle:
        handle.write("kind\t" + "\t".join(f"{part}_w" for part in PARTS) + "\n")
        for kind, title in KINDS:
            if kind in kinds:
                handle.write(kind + "\t" + "\t".join(repr(value) for value in kinds[kind]) + "\n")
    print("\n".join(lines), flush=True)
    print(f"wrote {out / f'{design}.txt'} and {out / f'{design}_kinds.tsv'}", flush=True)
    return lines


# Self-test

CASES = ROOT / "tests" / "cases"
CASE_RUN = CASES / "power_breakdown_run"

# Each case copies the good run and puts one file of tests/cases in place of
# one of its own, or takes the file away (None).
SELF_TESTS = [
    ("good run", None, None, "power_breakdown.def", None),
    ("missing power column", "power_breakdown_no_total.tsv", "power/instances.tsv", "power_breakdown.def",
     "missing column"),
    ("malformed activity line", "power_breakdown_bad_activity.tcl", "activity/activity.tcl",
     "power_breakdown.def", "unparsed line"),
    ("instance figures that the session does not repeat", "power_breakdown_off.tsv", "power/instances.tsv",
     "power_breakdown.def", "do not reconcile"),
    ("report total above the instances", "power_breakdown_short.json", "report.json", "power_breakdown.def",
     "the kinds add up to"),
    ("DEF without components", None, None, "power_breakdown_no_components.def", "no COMPONENTS section"),
    ("missing activity table", None, "activity/activity.tcl", "power_breakdown.def", "missing activity table"),
]


def self_test(pnr, out, time_limit):
    failures = 0
    for index, (title, replacement, target, def_name, expected) in enumerate(SELF_TESTS):
        print(f"self-test {title}", flush=True)
        run = out / "self_test" / f"case_{index}"
        shutil.rmtree(run, ignore_errors=True)
        shutil.copytree(CASE_RUN, run)
        if target and replacement:
            shutil.copy(CASES / replacement, run / target)
        elif target:
            (run / target).unlink()
        try:
            breakdown(run, CASES / def_name, CASES / "power_breakdown.v", CASES / "power_breakdown.spef",
                      run / "out", pnr, None, time_limit)
            message = None
        except BreakdownError as error:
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
    parser = argparse.ArgumentParser(description="Break a level's virus-workload power down by kind.")
    parser.add_argument("signoff", nargs="?", type=Path, help="the level's sign-off output folder")
    parser.add_argument("--def", dest="def_path", type=Path, help="the level's routed DEF")
    parser.add_argument("--netlist", type=Path, help="the level's routed netlist")
    parser.add_argument("--spef", type=Path, help="the layout flow's parasitics of the level")
    parser.add_argument("--partition", type=Path, help="the partition's kinds table, for the top")
    parser.add_argument("--pnr", help="layout tool command that runs a Tcl script")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "power_breakdown")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_S)
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases")
    arguments = parser.parse_args()

    if arguments.self_test:
        failures = self_test(arguments.pnr, arguments.out, arguments.timeout)
        print(f"self-test: {failures} failures")
        return 1 if failures else 0
    if not arguments.signoff or not arguments.def_path or not arguments.netlist or not arguments.spef:
        parser.error("give the sign-off folder, --def, --netlist and --spef")
    try:
        breakdown(arguments.signoff, arguments.def_path, arguments.netlist, arguments.spef, arguments.out,
                  arguments.pnr, arguments.partition, arguments.timeout)
    except BreakdownError as error:
        print(f"power-breakdown error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
