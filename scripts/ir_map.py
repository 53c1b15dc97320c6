#!/usr/bin/env python3
"""IR drop maps of one level"""

import argparse
import csv
import glob
import math
import os
import re
import signal
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 900
SUPPLY_V = 0.7
GROUND_RAILS = {"VSS", "GND"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DEFAULT_TILE_UM = {"enc_part": 2.0, "enc_top": 10.0}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAP_|PHY_EDGE)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clknet)")


class MapError(Exception):
    pass


# Layout

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).exists():
            raise MapError(f"missing {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path, sizes):
    if not path.exists():
        raise MapError(f"missing {path}")
    design = None
    units = None
    die = None
    macros = []
    inside = False
    statement = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise MapError(f"{path}:{number}: unparsed DIEAREA")
                    die = numbers
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break

            # Gather one component, which may span lines
            if line.lstrip().startswith("-"):
                statement = line
                start = number
            else:
                statement += line
            if ";" not in line:
                continue

            # Keep fixed macros only, the cells come from the voltage files
            if " FIXED " not in statement:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\bFIXED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             statement, re.DOTALL)
            if not match:
                raise MapError(f"{path}:{start}: unparsed component")
            name, master, x, y, orient = match.groups()
            if STANDARD_CELL.search(master):
                continue
            if master not in sizes:
                raise MapError(f"{path}:{number}: no LEF gives the size of {master} ({name}); pass it with --lef")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = float(x) / units
            bottom = float(y) / units
            macros.append((name.replace("\\", ""), master, left, bottom, left + width, bottom + height))
    if design is None or units is None or die is None:
        raise MapError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not inside:
        raise MapError(f"{path}: no COMPONENTS section")
    die = [value / units for value in die]
    return design, die, macros


# Voltage files

def read_voltages(path, rail, supply):
    if not path.exists():
        raise MapError(f"missing {path}")
    ground = rail in GROUND_RAILS
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise MapError(f"{path}: empty file")
        header = [field.strip() for field in header]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise MapError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for row in reader:
            if not row:
                continue
            try:
                fields = [row[i] for i in index]
                x = float(fields[3])
                y = float(fields[4])
                volts = float(fields[5])
            except (IndexError, ValueError):
                raise MapError(f"{path}:{reader.line_num}: unparsed line {','.join(row)}")
            if fields[1] != rail:
                raise MapError(f"{path}:{reader.line_num}: terminal {fields[1]} in the {rail} file")
            drop = volts if ground else supply - volts
            points.append((fields[0].replace("\\", ""), x, y, drop))
    if not points:
        raise MapError(f"{path}: no terminals, the map would be empty")
    return points


# Tiles

class Grid:
    def __init__(self, die, tile):
        self.left, self.bottom, right, top = die
        self.tile = tile
        self.columns = max(1, math.ceil((right - self.left) / tile))
        self.rows = max(1, math.ceil((top - self.bottom) / tile))

    def cell(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.left) / self.tile)))
        row = min(self.rows - 1, max(0, int((y - self.bottom) / self.tile)))
        return column, row

    def centre(self, column, row):
        return self.left + (column + 0.5) * self.tile, self.bottom + (row + 0.5) * self.tile


def bin_points(points, grid):
    worst = {}
    for name, x, y, drop in points:
        key = grid.cell(x, y)
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, name)
    return worst


def unit_of(name):
    if PHYSICAL_ONLY.match(name):
        return None
    if CLOCK_TREE.match(name):
        return "clock tree"
    parts = name.split(".")
    if len(parts) == 1:
        return ""
    return ".".join(parts[:min(2, len(parts) - 1)])


def index_units(points, grid, macro_names):
    units = {}
    for name, x, y, drop in points:
        unit = unit_of(name)
        if unit is None or name in macro_names:
            continue
        tile = units.setdefault(grid.cell(x, y), {})
        tile[unit] = tile.get(unit, 0) + 1
    return units


def name_units(units, grid, column, row, wanted=10, rings=3):
    for ring in range(1, rings + 1):
        counts = {}
        for dc in range(-ring, ring + 1):
            for dr in range(-ring, ring + 1):
                for unit, count in units.get((column + dc, row + dr), {}).items():
                    counts[unit] = counts.get(unit, 0) + count
        named = sum(count for unit, count in counts.items() if unit)
        if named >= wanted or ring == rings:
            break
    flat = counts.get("", 0)
    ranked = sorted(((count, unit) for unit, count in counts.items() if unit), reverse=True)
    words = [f"{unit} {100 * count / named:.0f}%" for count, unit in ranked[:3]]
    window = (2 * ring + 1) * grid.tile
    if not words:
        return f"no named cells and {flat} flat-named in {window:g} um square"
    return f"{', '.join(words)} of {named} named and {flat} flat-named cells in {window:g} um square"


def nearest_macro(macros, x, y):
    best = None
    for name, master, left, bottom, right, top in macros:
        dx = max(left - x, 0.0, x - right)
        dy = max(bottom - y, 0.0, y - top)
        distance = math.hypot(dx, dy)
        if best is None or distance < best[0]:
            best = (distance, name, master)
    return best


def pick_hot_spots(worst, grid, count, separation):
    ranked = sorted(worst.items(), key=lambda item: item[1][0], reverse=True)
    chosen = []
    for (column, row), (drop, name) in ranked:
        x, y = grid.centre(column, row)
        if all(math.hypot(x - other[2], y - other[3]) >= separation for other in chosen):
            chosen.append((column, row, x, y, drop, name))
        if len(chosen) == count:
            break
    return chosen


# Picture

STOPS = [(0.0, (48, 18, 59)), (0.25, (50, 136, 189)), (0.5, (102, 194, 165)),
         (0.75, (254, 224, 139)), (0.9, (244, 109, 67)), (1.0, (158, 1, 66))]
NO_DATA = (110, 110, 110)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.put(x, y0, rgb)
            self.put(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.put(x0, y, rgb)
            self.put(x1, y, rgb)

    def text(self, x, y, string, rgb):
        for glyph in string:
            for dy, bits in enumerate(GLYPHS[glyph]):
                for dx, bit in enumerate(bits):
                    if bit == "1":
                        self.put(x + dx, y + dy, rgb)
            x += 6

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def draw_map(path, grid, worst, macros, hot_spots, scale_mv):
    scale = max(1, min(12, 1000 // grid.columns))
    margin = 8
    bar_width = 16
    label_width = 60
    map_width = grid.columns * scale
    map_height = grid.rows * scale
    canvas = Canvas(margin + map_width + margin + bar_width + 4 + label_width, max(map_height, 60) + 2 * margin)
    top = margin

    # Paint tiles, north up
    for row in range(grid.rows):
        y0 = top + (grid.rows - 1 - row) * scale
        for column in range(grid.columns):
            value = worst.get((column, row))
            rgb = NO_DATA if value is None else colour(1000 * value[0] / scale_mv)
            x0 = margin + column * scale
            canvas.fill(x0, y0, x0 + scale, y0 + scale, rgb)

    def to_pixel(x, y):
        px = margin + round((x - grid.left) / grid.tile * scale)
        py = top + map_height - 1 - round((y - grid.bottom) / grid.tile * scale)
        return px, py

    # Outline macros
    for name, master, left, bottom, right, upper in macros:
        x0, y1 = to_pixel(left, bottom)
        x1, y0 = to_pixel(right, upper)
        canvas.box(x0, y0, x1, y1, (255, 255, 255))

    # Mark hot spots
    for rank, (column, row, x, y, drop, name) in enumerate(hot_spots, 1):
        x0 = margin + column * scale
        y0 = top + (grid.rows - 1 - row) * scale
        canvas.box(x0 - 2, y0 - 2, x0 + scale + 1, y0 + scale + 1, INK)
        canvas.box(x0 - 1, y0 - 1, x0 + scale, y0 + scale, (255, 255, 255))
        label_x = x0 + scale + 3 if x0 + scale + 10 < margin + map_width else x0 - 9
        canvas.fill(label_x - 1, y0 - 1, label_x + 6, y0 + 8, (255, 255, 255))
        canvas.text(label_x, y0, str(rank), INK)

    # Draw the scale bar, worst drop at the top
    bar_x = margin + map_width + margin
    for y in range(map_height):
        rgb = colour(1.0 - y / max(1, map_height - 1))
        canvas.fill(bar_x, top + y, bar_x + bar_width, top + y + 1, rgb)
    canvas.box(bar_x - 1, top - 1, bar_x + bar_width, top + map_height, INK)
    for fraction in (1.0, 0.5, 0.0):
        y = top + round((1.0 - fraction) * (map_height - 1))
        canvas.fill(bar_x + bar_width, y, bar_x + bar_width + 3, y + 1, INK)
        canvas.text(bar_x + bar_width + 5, min(max(top, y - 3), top + map_height - 7),
                    f"{fraction * scale_mv:.2f} mV", INK)

    canvas.write_png(path)


# Report

def hot_spot_table(title, hot_spots, units, grid, macros, supply, lines):
    lines.append(title)
    lines.append("  rank  tile centre (um)     drop mV      %   worst terminal; units around; nearest macro")
    for rank, (column, row, x, y, drop, name) in enumerate(hot_spots, 1):
        near = nearest_macro(macros, x, y)
        where = "no macro" if near is None else (
            f"inside {near[1]}" if near[0] == 0 else f"{near[0]:.1f} um from {near[1]}")
        lines.append(f"  {rank:>4}  ({x:8.2f}, {y:7.2f})  {1000 * drop:8.3f}  {100 * drop / supply:5.3f}   "
                     f"{name}; {name_units(units, grid, column, row)}; {where}")
    lines.append("")


def map_rail(rail, path, grid, macros, supply, hot_count, separation, out, level, lines):
    print(f"reading {path}", flush=True)
    points = read_voltages(path, rail, supply)
    print(f"  {len(points)} terminals", flush=True)
    macro_names = {macro[0] for macro in macros}
    worst = bin_points(points, grid)
    units = index_units(points, grid, macro_names)
    worst_point = max(points, key=lambda point: point[3])
    hot_spots = pick_hot_spots(worst, grid, hot_count, separation)

    # Rank the cells apart too, since a macro draws its whole current at one terminal
    cell_worst = bin_points([point for point in points if point[0] not in macro_names], grid)
    cell_hot_spots = pick_hot_spots(cell_worst, grid, hot_count, separation)
    scale_mv = max(1000 * worst_point[3], 0.01)
    picture = out / f"{level}_{rail}_ir.png"
    print(f"  drawing {picture} ({grid.columns} x {grid.rows} tiles)", flush=True)
    draw_map(picture, grid, worst, macros, hot_spots, scale_mv)

    lines.append(f"{rail}: worst drop {1000 * worst_point[3]:.2f} mV ({100 * worst_point[3] / supply:.2f}% of {supply} V) "
                 f"at {worst_point[0]} ({worst_point[1]:.2f}, {worst_point[2]:.2f}) um")
    lines.append(f"{rail}: mean drop {1000 * sum(point[3] for point in points) / len(points):.2f} mV "
                 f"over {len(points)} terminals, map {picture.name}")
    lines.append("")
    hot_spot_table(f"{rail} hot spots, numbered on the map", hot_spots, units, grid, macros, supply, lines)
    hot_spot_table(f"{rail} hot spots among standard cells", cell_hot_spots, units, grid, macros, supply, lines)


def run(arguments):
    sizes = read_lef_sizes(arguments.lef)
    print(f"reading {arguments.def_path}", flush=True)
    level, die, macros = read_def(arguments.def_path, sizes)
    tile = arguments.tile or DEFAULT_TILE_UM.get(level, 5.0)
    grid = Grid(die, tile)
    separation = arguments.separation or 5 * tile
    print(f"  {level}: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(macros)} macros, "
          f"{tile:g} um tiles", flush=True)
    arguments.out.mkdir(parents=True, exist_ok=True)

    lines = [f"IR drop of {level}, {tile:g} um tiles, supply {arguments.supply} V", ""]
    errors = []
    for rail, path in arguments.voltage:
        try:
            map_rail(rail, path, grid, macros, arguments.supply, arguments.hot_spots, separation,
                     arguments.out, level, lines)
        except MapError as error:
            print(f"ERROR {error}", flush=True)
            errors.append(str(error))
            lines += [f"{rail}: ERROR {error}", ""]

    report = arguments.out / f"{level}_ir.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {report}")
    if errors:
        raise MapError(f"{len(errors)} of {len(arguments.voltage)} rails not mapped: {'; '.join(errors)}")


# Self-test

CASES = ROOT / "tests" / "cases"
SELF_TESTS = [
    ("good input", ["ir_map_vdd.csv", "ir_map_vss.csv"], None),
    ("malformed line", ["ir_map_vdd.csv", "ir_map_vss_bad.csv"], "unparsed line"),
    ("missing column", ["ir_map_vdd_no_voltage.csv", "ir_map_vss.csv"], "missing column"),
    ("missing file", ["ir_map_vdd.csv", "ir_map_vss_absent.csv"], "missing"),
]


def self_test(out):
    failures = 0
    for title, (vdd, vss), expected in SELF_TESTS:
        print(f"self-test {title}", flush=True)
        arguments = argparse.Namespace(
            def_path=CASES / "ir_map_small.def", lef=[CASES / "ir_map_small.lef"],
            voltage=[("VDD", CASES / vdd), ("VSS", CASES / vss)], tile=1.0, separation=None,
            supply=SUPPLY_V, hot_spots=2, out=out / "self_test")
        try:
            run(arguments)
            message = None
        except MapError as error:
            message = str(error)
        if expected is None:
            caught = message is None
            print(f"  {'ok  ' if caught else 'FAIL'} {title} maps both rails")
        else:
            caught = message is not None and expected in message
            print(f"  {'ok  ' if caught else 'FAIL'} {title} fails on '{expected}'")
        failures += 0 if caught else 1
    return failures


def parse_voltage(text):
    rail, _, path = text.partition("=")
    if not rail or not path:
        raise argparse.ArgumentTypeError(f"expected RAIL=FILE, got {text}")
    return rail, Path(path)


def main():
    parser = argparse.ArgumentParser(description="Draw per-rail IR drop maps of one level and name its hot spots.")
    parser.add_argument("signoff", nargs="?", type=Path, help="the level's sign-off output folder")
    parser.add_argument("--def", dest="def_path", type=Path, help="default: SIGNOFF/layout/final.def")
    parser.add_argument("--voltage", action="append", type=parse_voltage, default=[],
                        help="RAIL=FILE; default: SIGNOFF/ir/VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="a LEF with macro sizes (repeatable)")
    parser.add_argument("--tile", type=float, help="tile side in um; default 2 for enc_part, 10 for enc_top")
    parser.add_argument("--separation", type=float, help="least distance between hot spots in um; default 5 tiles")
    parser.add_argument("--hot-spots", type=int, default=5)
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--out", type=Path, default=Path("build/checks/ir"))
    parser.add_argument("--self-test", action="store_true", help="run the bad-input cases in tests/cases")
    arguments = parser.parse_args()

    def timed_out(signum, frame):
        raise MapError(f"time-out after {TIME_LIMIT_S} s")

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIME_LIMIT_S)

    if arguments.self_test:
        failures = self_test(arguments.out)
        print("self-test PASS" if failures == 0 else f"self-test FAIL ({failures})")
        return 0 if failures == 0 else 1

    if arguments.signoff is None and (arguments.def_path is None or not arguments.voltage):
        parser.error("give the sign-off folder, or --def and --voltage")
    if arguments.def_path is None:
        arguments.def_path = arguments.signoff / "layout" / "final.def"
    if not arguments.voltage:
        arguments.voltage = [(rail, arguments.signoff / "ir" / f"{rail}.voltage.csv") for rail in ("VDD", "VSS")]

    # Read the kit's SRAM sizes first, so a LEF that is given wins
    flow_home = os.environ.get("FLOW_HOME")
    if flow_home:
        kit = sorted(Path(path) for path in glob.glob(f"{flow_home}/platforms/asap7/lef/fakeram*.lef"))
        arguments.lef = kit + arguments.lef

    try:
        run(arguments)
    except MapError as error:
        print(f"ERROR {error}")
        print("IR maps FAIL")
        return 1
    print("IR maps done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
