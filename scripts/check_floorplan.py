#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import signal
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 600

# A gap under one row height holds no cell, so it counts as abutment.
ABUTTED = 0.27

VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
HORIZONTAL_LAYERS = {"M2", "M4", "M6", "M8"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Edge of an SRAM that holds its pins, by DEF orientation (pins west in N)
SRAM_PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

PART_SOUTH = re.compile(r"^(in_|cfg_|bist_|status_|scan_|test_mode$|gap_stress$|clk$|rst_n$)")
PART_NORTH = re.compile(r"^out_")
TOP_WEST = re.compile(r"^(in\d+_|rr_in_)")
TOP_EAST = re.compile(r"^(rr_out_|tck$|tms$|tdi$|tdo$|trst_n$|scan_en$|test_mode$|scan_in|scan_out)")
TOP_CHANNEL = re.compile(r"^ch(\d+)_")

# Scan is full scan with the TAP excluded. The reset and status
# synchronizers have asynchronous resets, so they have no scan twin. The
# TAP's clear mask has no reset and is kept out by name.
TOP_SCAN_EXCLUDED = re.compile(r"(^u_tap\.|sync\.)")
TAP_FLOP = re.compile(r"^u_tap\.")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = []

    def check(self, condition, label, detail=""):
        state = "ok  " if condition else "MISS"
        print(f"  {state} {label}" + (f": {detail}" if detail else ""))
        if not condition:
            self.misses.append(label)


# LEF sizes

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        if not path.exists():
            raise CheckError(f"missing LEF {path}")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def platform_lefs():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 LEFs cannot be found")
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += ["fakeram_256x64.lef", "fakeram7_64x256.lef", "fakeram7_128x64.lef"]
    return [lef_dir / name for name in names]


# DEF reading

def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|\S+', line):
            tokens.append((match.group(0), number))
    return tokens


class Def:
    SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
                "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES",
                "COMPONENTMASKSHIFT"}
    STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}

    def __init__(self, path):
        if not path.exists():
            raise CheckError(f"missing DEF {path}")
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.net_pins = {}
        self.pin_net = {}
        self.routed_layers = set()
        self.tokens = tokenize(path.read_text())
        self.position = 0
        self.parse()

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise CheckError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def parse(self):
        ended = False
        while self.peek() is not None:
            keyword = self.next()
            if keyword == "END":
                if self.next() != "DESIGN":
                    self.fail("END outside a section")
                ended = True
                break
            if keyword == "PROPERTYDEFINITIONS":
                self.property_definitions()
            elif keyword in self.SECTIONS:
                self.statement()
                self.section(keyword)
            elif keyword in self.STATEMENTS:
                self.top_statement(keyword, self.statement())
            else:
                self.fail(f"unparsed statement '{keyword}'")
        if not ended:
            raise CheckError(f"{self.path}: no END DESIGN")
        if self.die is None:
            raise CheckError(f"{self.path}: no DIEAREA")

    def top_statement(self, keyword, words):
        if keyword == "UNITS":
            self.units = float(words[-1])
        elif keyword == "DIEAREA":
            numbers = [float(word) for word in words if word not in "()"]
            if len(numbers) != 4:
                self.fail("DIEAREA is not a rectangle")
            self.die = [value / self.units for value in numbers]
        elif keyword == "ROW":
            if len(words) < 10 or words[5] != "DO":
                self.fail("unparsed ROW")
            x, y = float(words[2]) / self.units, float(words[3]) / self.units
            count = int(words[6])
            step = float(words[10]) / self.units if len(words) > 10 else 0.0
            self.rows.append((words[1], x, y, count, step))

    def property_definitions(self):
        while self.peek() != "END":
            self.statement()
        self.next()
        if self.next() != "PROPERTYDEFINITIONS":
            self.fail("END does not close PROPERTYDEFINITIONS")

    def section(self, name):
        while True:
            token = self.peek()
            if token == "END":
                self.next()
                if self.next() != name:
                    self.fail(f"END does not close {name}")
                return
            if token != "-":
                self.fail(f"unparsed line in {name}: '{token}'")
            self.next()
            words = self.statement()
            handler = getattr(self, "element_" + name.lower(), None)
            if handler:
                handler(words)

    def options(self, words, start):
        groups = []
        current = None
        for word in words[start:]:
            if word == "+":
                current = []
                groups.append(current)
            elif current is None:
                self.fail(f"unexpected '{word}'")
            else:
                current.append(word)
        return groups

    def element_components(self, words):
        name, master = words[0], words[1]
        placed = None
        for option in self.options(words, 2):
            kind = option[0] if option else ""
            if kind in ("PLACED", "FIXED", "FIRM", "COVER"):
                if len(option) != 6 or option[1] != "(" or option[4] != ")":
                    self.fail(f"unparsed placement of {name}")
                placed = (float(option[2]) / self.units, float(option[3]) / self.units, option[5], kind)
            elif kind in ("SOURCE", "UNPLACED", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "PROPERTY"):
                continue
            else:
                self.fail(f"unparsed option '{kind}' of {name}")
        self.components[name] = (master, placed)

    def element_pins(self, words):
        name = words[0]
        pin = {"net": None, "special": False, "layers": [], "placed": None, "use": "SIGNAL"}
        for option in self.options(words, 1):
            kind = option[0] if option else ""
            if kind == "NET":
                pin["net"] = option[1]
            elif kind == "SPECIAL":
                pin["special"] = True
            elif kind == "USE":
                pin["use"] = option[1]
            elif kind == "LAYER":
                numbers = [float(word) / self.units for word in option[2:]
                           if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if "(" not in option or len(numbers) < 4:
                    self.fail(f"unparsed pin shape of {name}")
                numbers = numbers[-4:]
                pin["layers"].append((option[1], numbers))
            elif kind in ("PLACED", "FIXED", "COVER"):
                if len(option) != 6:
                    self.fail(f"unparsed placement of pin {name}")
                pin["placed"] = (float(option[2]) / self.units, float(option[3]) / self.units, option[5])
            elif kind in ("DIRECTION", "PORT", "POLYGON", "VIA", "PROPERTY"):
                continue
            else:
                self.fail(f"unparsed option '{kind}' of pin {name}")
        self.pins[name] = pin

    def element_blockages(self, words):
        if words[0] != "PLACEMENT":
            return
        soft = "SOFT" in words or "PARTIAL" in words
        index = words.index("RECT") if "RECT" in words else -1
        numbers = [float(word) / self.units for word in words[index + 1:] if word not in "()"]
        if index < 0 or len(numbers) != 4:
            self.fail("unparsed placement blockage")
        self.blockages.append((numbers, soft))

    def element_nets(self, words):
        name = words[0]
        members = []
        index = 1
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                self.fail(f"unparsed connection of net {name}")
            members.append((words[index + 1], words[index + 2]))
            index += 4
        wiring = False
        for word in words[index:]:
            if word == "+":
                wiring = False
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring = True
            elif wiring and word in LAYER_ORDER:
                self.routed_layers.add(word)
        self.net_pins[name] = members
        for member in members:
            self.pin_net[member] = name


def box(component, sizes):
    master, placed = component
    if placed is None:
        return None
    width, height = sizes[master]
    x, y, orientation, _ = placed
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b, tolerance=0.001):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def covered(area, rectangles, tolerance=0.01):
    for rectangle in rectangles:
        if (rectangle[0] <= area[0] + tolerance and rectangle[1] <= area[1] + tolerance
                and rectangle[2] >= area[2] - tolerance and rectangle[3] >= area[3] - tolerance):
            return True
    return False


def pin_side(design, pin):
    x, y, _ = pin["placed"]
    lx, ly, ux, uy = design.die
    distances = {"west": abs(x - lx), "east": abs(ux - x), "south": abs(y - ly), "north": abs(uy - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1.0 else "inside"


def core_box(design, site_width):
    if not design.rows:
        raise CheckError(f"{design.path}: no rows")
    lx = min(row[1] for row in design.rows)
    ly = min(row[2] for row in design.rows)
    ux = max(row[1] + row[3] * (row[4] or site_width) for row in design.rows)
    uy = max(row[2] for row in design.rows) + 0.27
    return [lx, ly, ux, uy]


# Flow settings

def read_settings():
    path = ROOT / "flow" / "common" / "settings.tcl"
    if not path.exists():
        raise CheckError(f"missing {path}")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*set\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for key in ("routing_top_layer(enc_part)", "routing_top_layer(enc_top)", "macro_halo", "narrow_channel"):
        if key not in values:
            raise CheckError(f"{path} sets no {key}")
    return values


def check_routing(level, settings, design, report):
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    if not limits.exists():
        raise CheckError(f"missing {limits}")
    with open(limits, "rb") as handle:
        wanted = tomllib.load(handle).get("routing", {}).get("top_layer")
    if wanted is None:
        raise CheckError(f"{limits} has no routing top_layer")
    flow_top = settings[f"routing_top_layer({level})"]
    report.check(flow_top == wanted, f"routing top layer of {level} in the flow settings is {wanted}", flow_top)

    scripts = sorted((ROOT / "flow" / level).glob("*.tcl"))
    applied = []
    for script in scripts:
        for number, line in enumerate(script.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            if "apply_routing_layers" in code and not code.strip().startswith("proc"):
                applied.append(script.name)
            match = re.search(r"set_routing_layers\b.*-signal\s+\S+-(\S+)", code)
            if match:
                applied.append(script.name)
                report.check(match.group(1) == wanted, f"{script.name}:{number} routes signals up to {wanted}", match.group(1))
    report.check(bool(applied), f"the {level} flow sets its routing layers", ", ".join(sorted(set(applied))) or "no script")

    top_index = LAYER_ORDER.index(wanted)
    high_pins = [name for name, pin in design.pins.items() if not pin["special"]
                 for layer, _ in pin["layers"] if LAYER_ORDER.index(layer) > top_index]
    report.check(not high_pins, f"no signal pin above {wanted}", ", ".join(high_pins[:5]))
    high_wires = [layer for layer in design.routed_layers if LAYER_ORDER.index(layer) > top_index]
    report.check(not high_wires, f"no signal wire above {wanted}", ", ".join(sorted(high_wires)))


# Scan

def is_plain_flop(master):
    return re.match(r"^(DFF|ASYNC_DFF)", master) is not None


def follow_chain(design, start_net, out_port, masters):
    chain = []
    seen_nets = set()
    net = start_net
    while True:
        frontier = [net]
        found = []
        reached_out = False
        while frontier:
            current = frontier.pop()
            if current in seen_nets:
                raise CheckError(f"scan chain loops at net {current}")
            seen_nets.add(current)
            for instance, pin in design.net_pins.get(current, []):
                if instance == "PIN":
                    if pin == out_port:
                        reached_out = True
                    continue
                master = masters.get(instance, "")
                if master.startswith("SDF") and pin == "SI":
                    found.append(instance)
                elif re.match(r"^(BUF|HB|INV)", master) and pin == "A":
                    output = design.pin_net.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        if len(found) > 1:
            raise CheckError(f"net {net} feeds {len(found)} scan inputs")
        if not found:
            return chain, reached_out
        flop = found[0]
        chain.append(flop)
        net = design.pin_net.get((flop, "QN"))
        if net is None:
            raise CheckError(f"scan flop {flop} has no QN net")


def check_scan(design, chains, report, excluded=None):
    masters = {name: component[0] for name, component in design.components.items()}
    plain = [name for name, master in masters.items() if is_plain_flop(master)]
    scan = [name for name, master in masters.items() if master.startswith("SDF")]
    if excluded:
        kept = [name for name in plain
                if excluded.search(name) and (masters[name].startswith("DFFASR") or TAP_FLOP.match(name))]
        print(f"  info {len(kept)} TAP flops and synchronizers with an asynchronous set or reset stay out of scan")
        plain = [name for name in plain if name not in set(kept)]
    report.check(not plain, "every flop is a scan flop", f"{len(scan)} scan, {len(plain)} plain"
                 + (f", first {plain[0]} ({masters[plain[0]]})" if plain else ""))

    on_chain = {}
    for index in chains:
        in_port = f"scan_in[{index}]"
        out_port = f"scan_out[{index}]"
        if in_port not in design.pins or out_port not in design.pins:
            report.check(False, f"chain {index} has ports", f"{in_port} or {out_port} missing")
            continue
        start = design.pins[in_port]["net"]
        chain, reached = follow_chain(design, start, out_port, masters)
        for flop in chain:
            on_chain[flop] = on_chain.get(flop, 0) + 1
        report.check(bool(chain) and reached, f"chain {index} runs from {in_port} to {out_port}", f"{len(chain)} flops")
    if chains:
        missing = [flop for flop in scan if flop not in on_chain]
        twice = [flop for flop, count in on_chain.items() if count > 1]
        report.check(not missing and not twice, "every scan flop lies on exactly one chain",
                     f"{len(missing)} off every chain, {len(twice)} on two")


# Partition

def check_partition(placed_path, floorplan_path, settings, report):
    sizes, classes = read_lef_sizes(platform_lefs())
    halo = float(settings["macro_halo"])
    narrow = float(settings["narrow_channel"])

    print(f"enc_part floorplan {floorplan_path}")
    floorplan = Def(floorplan_path)
    print(f"enc_part placement {placed_path}")
    design = Def(placed_path)
    for name, (master, _) in list(floorplan.components.items()) + list(design.components.items()):
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")

    # Utilization before repair, on the floorplan
    core = core_box(floorplan, 0.054)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(source):
        cells = 0.0
        macros = 0.0
        for master, _ in source.components.values():
            area = sizes[master][0] * sizes[master][1]
            if classes.get(master, "").startswith("BLOCK"):
                macros += area
            elif "WELLTAP" not in classes.get(master, ""):
                cells += area
        return (cells + macros) / core_area

    before = utilization(floorplan)
    report.check(0.55 <= before <= 0.70, "utilization before repair is 55% to 70% (cells and macros over core)",
                 f"{100 * before:.1f}% of {core_area:.0f} um2")
    print(f"  info utilization after placement {100 * utilization(design):.1f}%")

    # Macros
    macros = {name: (component, box(component, sizes)) for name, component in design.components.items()
              if classes.get(component[0], "").startswith("BLOCK")}
    report.check(len(macros) == 7, "seven SRAMs placed", f"{len(macros)}")
    core = core_box(design, 0.054)
    for name, (component, outline) in sorted(macros.items()):
        orientation = component[1][2]
        report.check(orientation in SRAM_PIN_EDGE, f"{name} keeps its pins on a vertical edge", orientation)

    def named(pattern):
        return sorted(((name, entry) for name, entry in macros.items() if re.search(pattern, name)),
                      key=lambda item: item[1][1][0])

    gaps = named(r"u_gap\d")
    report.check(len(gaps) == 4, "four gap SRAMs", f"{len(gaps)}")
    for first, second in (gaps[0:2], gaps[2:4]):
        west_edge = SRAM_PIN_EDGE.get(first[1][0][1][2])
        east_edge = SRAM_PIN_EDGE.get(second[1][0][1][2])
        facing = west_edge == "east" and east_edge == "west"
        report.check(facing, f"gap pair {first[0]} and {second[0]} face each other",
                     f"pins {west_edge} and {east_edge}")
    outer = gaps + named(r"u_payload_")
    for name, (_, outline) in outer:
        report.check(abs(outline[3] - core[3]) <= 0.5, f"{name} lies on the outer (north) edge",
                     f"top {outline[3]:.2f}, core {core[3]:.2f}")
    for name, (_, outline) in named(r"u_column_table"):
        report.check(abs(outline[1] - core[1]) <= 0.5, f"{name} lies on the inner (south) edge",
                     f"bottom {outline[1]:.2f}, core {core[1]:.2f}")

    # Keep-outs: no row within the halo, and narrow channels blocked
    hard_blocks = [area for area, soft in design.blockages if not soft]
    row_hits = 0
    for name, (_, outline) in macros.items():
        keep_out = [outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo]
        for row in design.rows:
            row_box = [row[1], row[2], row[1] + row[3] * (row[4] or 0.054), row[2] + 0.27]
            if overlap(row_box, keep_out):
                row_hits += 1
    report.check(row_hits == 0, f"no row within {halo} um of an SRAM", f"{row_hits} rows")

    edges = [[core[0] - 1.0, core[1], core[0], core[3]], [core[2], core[1], core[2] + 1.0, core[3]],
             [core[0], core[1] - 1.0, core[2], core[1]], [core[0], core[3], core[2], core[3] + 1.0]]
    outlines = [outline for _, outline in macros.values()] + edges
    channels = 0
    unblocked = []
    for a in outlines:
        for b in outlines:
            gap_x = b[0] - a[2]
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if ABUTTED <= gap_x < narrow and high > low:
                channels += 1
                if not covered([a[2], low, b[0], high], hard_blocks):
                    unblocked.append(f"x {a[2]:.2f}-{b[0]:.2f}")
            gap_y = b[1] - a[3]
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if ABUTTED <= gap_y < narrow and high > low:
                channels += 1
                if not covered([low, a[3], high, b[1]], hard_blocks):
                    unblocked.append(f"y {a[3]:.2f}-{b[1]:.2f}")
    report.check(not unblocked, f"every channel under {narrow} um is blocked",
                 f"{channels} channels" + (", open: " + "; ".join(unblocked[:4]) if unblocked else ""))

    intruders = 0
    for name, component in design.components.items():
        if name in macros or component[1] is None:
            continue
        outline = box(component, sizes)
        if any(overlap(outline, area) for area in hard_blocks):
            intruders += 1
    report.check(intruders == 0, "no cell in a placement blockage", f"{intruders} cells")

    # Pins
    wrong = []
    wrong_layer = []
    unplaced = []
    for name, pin in sorted(design.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            unplaced.append(name)
            continue
        base = name.split("[")[0]
        if PART_NORTH.match(base):
            wanted = "north"
        elif PART_SOUTH.match(base):
            wanted = "south"
        else:
            wanted = "none"
        side = pin_side(design, pin)
        if side != wanted:
            wrong.append(f"{name} {side}, rule {wanted}")
        if any(layer not in VERTICAL_LAYERS for layer, _ in pin["layers"]):
            wrong_layer.append(name)
    report.check(not unplaced, "every pin is placed", ", ".join(unplaced[:5]))
    report.check(not wrong, "pins by prefix: inputs, config, BIST, status, test, clk and rst_n south, out_ north",
                 "; ".join(wrong[:5]))
    report.check(not wrong_layer, "pins on vertical layers", ", ".join(wrong_layer[:5]))

    payload = [outline for name, (_, outline) in macros.items() if "u_payload_" in name]
    if len(payload) == 2:
        lx = min(outline[0] for outline in payload)
        ux = max(outline[2] for outline in payload)
        outside = [name for name, pin in design.pins.items()
                   if PART_NORTH.match(name) and pin["placed"] and not lx <= pin["placed"][0] <= ux]
        report.check(not outside, "out_ pins lie beside the payload SRAMs", ", ".join(outside[:5]))
    else:
        report.check(False, "two payload SRAMs", f"{len(payload)}")

    check_routing("enc_part", settings, design, report)
    check_scan(design, range(8), report)


# Top

def check_top(placed_path, part_lef, settings, report):
    sizes, classes = read_lef_sizes(platform_lefs() + [part_lef])
    print(f"enc_top placement {placed_path}")
    design = Def(placed_path)
    for name, (master, _) in design.components.items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")

    # Partitions: two rows, south mirrored, narrow channels
    parts = {}
    for name, component in design.components.items():
        if component[0] == "enc_part":
            match = re.search(r"u_part(\d)\b", name)
            if match:
                parts[int(match.group(1))] = (component, box(component, sizes))
    report.check(sorted(parts) == list(range(8)), "partitions u_part0 to u_part7 placed", f"{sorted(parts)}")
    if sorted(parts) != list(range(8)):
        return
    for index, (component, _) in sorted(parts.items()):
        orientation = component[1][2]
        wanted = "N" if index < 4 else "FS"
        report.check(orientation == wanted, f"u_part{index} is {'as drawn' if index < 4 else 'mirrored about x'}",
                     orientation)
    for row, members in (("north", range(0, 4)), ("south", range(4, 8))):
        outlines = [parts[index][1] for index in members]
        ordered = all(outlines[i][2] <= outlines[i + 1][0] + 0.001 for i in range(3))
        report.check(ordered, f"{row} row runs west to east in order", "")
        for i in range(3):
            gap = outlines[i + 1][0] - outlines[i][2]
            report.check(gap <= 12.0, f"channel u_part{members[i]} to u_part{members[i + 1]} at most 12 um",
                         f"{gap:.2f} um")
    north_low = min(parts[index][1][1] for index in range(4))
    south_high = max(parts[index][1][3] for index in range(4, 8))
    report.check(north_low > south_high, "partitions 0 to 3 sit north of 4 to 7",
                 f"spine {north_low - south_high:.2f} um")

    # Pins
    wrong = []
    wrong_layer = []
    channel_x = {}
    for name, pin in sorted(design.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            wrong.append(f"{name} unplaced")
            continue
        base = name.split("[")[0]
        channel = TOP_CHANNEL.match(base)
        if channel:
            number = int(channel.group(1))
            wanted = "north" if number < 8 else "south"
            channel_x.setdefault(number, []).append(pin["placed"][0])
        elif base in ("clk", "rst_n"):
            wanted = "north"
        elif TOP_WEST.match(base):
            wanted = "west"
        elif TOP_EAST.match(base):
            wanted = "east"
        else:
            wanted = "none"
        side = pin_side(design, pin)
        if side != wanted:
            wrong.append(f"{name} {side}, rule {wanted}")
        layers = VERTICAL_LAYERS if side in ("north", "south") else HORIZONTAL_LAYERS
        if any(layer not in layers for layer, _ in pin["layers"]):
            wrong_layer.append(name)
    report.check(not wrong, "pins by prefix: in and rr_in west, ch0-7 north, ch8-15 south, rr_out, TAP and scan east",
                 "; ".join(wrong[:5]))
    report.check(not wrong_layer, "north and south pins vertical, east and west pins horizontal", ", ".join(wrong_layer[:5]))
    for first, last, edge in ((0, 8, "north"), (8, 16, "south")):
        present = all(number in channel_x for number in range(first, last))
        ordered = present and all(max(channel_x[n]) < min(channel_x[n + 1]) for n in range(first, last - 1))
        report.check(ordered, f"ch{first} to ch{last - 1} on the {edge} edge in order, west to east", "")
    middle = (parts[1][1][2], parts[2][1][0])
    for name in ("clk", "rst_n"):
        pin = design.pins.get(name)
        inside = pin is not None and pin["placed"] is not None and middle[0] <= pin["placed"][0] <= middle[1]
        report.check(inside, f"{name} enters between u_part1 and u_part2",
                     f"x {pin['placed'][0]:.2f}" if pin and pin["placed"] else "not placed")

    check_routing("enc_top", settings, design, report)
    check_scan(design, range(8, 16), report, TOP_SCAN_EXCLUDED)


# Bad-input cases

SELF_TESTS = [
    ("check_floorplan_bad_syntax.def", "enc_part", ["unparsed statement"]),
    ("check_floorplan_bad_part.def", "enc_part",
     ["every flop is a scan flop", "face each other", "pins by prefix", "is blocked", "no row within"]),
    ("check_floorplan_bad_top.def", "enc_top",
     ["every flop is a scan flop", "mirrored about x", "at most 12 um", "in order", "clk enters", "pins by prefix"]),
]


def self_test():
    cases = ROOT / "tests" / "cases"
    failures = 0
    for case, level, expected in SELF_TESTS:
        path = cases / case
        print(f"self-test {case} as {level}")
        report = Report()
        message = ""
        try:
            if level == "enc_part":
                check_partition(path, path, read_settings(), report)
            else:
                check_top(path, cases / "check_floorplan_part.lef", read_settings(), report)
        except CheckError as error:
            message = str(error)
            print(f"  error: {message}")
        for label in expected:
            found = any(label in miss for miss in report.misses) or label in message
            print(f"  {'ok  ' if found else 'FAIL'} {case} fails on '{label}'")
            failures += 0 if found else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the placed designs to the floorplan and scan rules.")
    parser.add_argument("--level", choices=["enc_part", "enc_top", "all"], default="all")
    parser.add_argument("--def", dest="placed", type=Path, help="placed DEF of the level (default build/LEVEL/placed.def)")
    parser.add_argument("--floorplan-def", type=Path, help="partition DEF before repair (default floorplan.def beside --def)")
    parser.add_argument("--part-lef", type=Path, default=ROOT / "build" / "enc_part" / "enc_part.lef")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input cases in tests/cases")
    arguments = parser.parse_args()

    def timed_out(signum, frame):
        raise CheckError(f"time-out after {TIME_LIMIT_S} s")

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIME_LIMIT_S)

    if arguments.self_test:
        failures = self_test()
        print("self-test PASS" if failures == 0 else f"self-test FAIL ({failures})")
        return 0 if failures == 0 else 1

    report = Report()
    try:
        settings = read_settings()
        if arguments.level == "all" and arguments.placed:
            raise CheckError("--def needs --level enc_part or enc_top")
        if arguments.level in ("enc_part", "all"):
            placed = arguments.placed or ROOT / "build" / "enc_part" / "placed.def"
            floorplan = arguments.floorplan_def or placed.parent / "floorplan.def"
            check_partition(placed, floorplan, settings, report)
        if arguments.level in ("enc_top", "all"):
            placed = arguments.placed or ROOT / "build" / "enc_top" / "placed.def"
            check_top(placed, arguments.part_lef, settings, report)
    except CheckError as error:
        print(f"ERROR {error}")
        print("floorplan check FAIL")
        return 1
    if report.misses:
        print(f"floorplan check FAIL ({len(report.misses)} misses)")
        return 1
    print("floorplan check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
