#!/usr/bin/env python3
"""SLVT share of a level"""

import argparse
import re
import signal
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 300
LIMIT = 0.25

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = {"fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64", "enc_part"}

VERILOG_DECLARATIONS = re.compile(r"^(input|output|inout|wire|reg|assign|supply0|supply1|tri)\b")


class CheckError(Exception):
    pass


HOLD_CELL = re.compile(r"^(hold|eco_hold)")


class Counts:
    def __init__(self):
        self.by_vt = {"R": 0, "L": 0, "SL": 0}
        self.physical = 0
        self.macros = 0
        self.hold = 0

    def add(self, master, where, name=""):
        if HOLD_CELL.match(name):
            self.hold += 1
        if master in MACROS:
            self.macros += 1
            return
        match = STANDARD_CELL.match(master)
        if not match:
            raise CheckError(f"{where}: unknown master {master}")
        if PHYSICAL_ONLY.match(master):
            self.physical += 1
        else:
            self.by_vt[match.group(1)] += 1

    def total(self):
        return sum(self.by_vt.values())


def read_def(path):
    counts = Counts()
    declared = None
    statement = []
    start_line = 0
    inside = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CheckError(f"{path}:{number}: unparsed COMPONENTS header")
                    declared = int(words[1])
                    inside = True
                continue
            if words == ["END", "COMPONENTS"]:
                if statement:
                    raise CheckError(f"{path}:{start_line}: component statement not closed")
                ended = True
                break
            for word in words:
                if not statement:
                    start_line = number
                    if word != "-":
                        raise CheckError(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()}")
                if word == ";":
                    if len(statement) < 3:
                        raise CheckError(f"{path}:{start_line}: unparsed component")
                    counts.add(statement[2], f"{path}:{start_line}", statement[1])
                    statement = []
                else:
                    statement.append(word)
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not ended:
        raise CheckError(f"{path}: no END COMPONENTS")
    found = counts.total() + counts.physical + counts.macros
    if found != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, found {found}")
    return counts


def read_verilog(path):
    counts = Counts()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            modules += 1
            continue
        if VERILOG_DECLARATIONS.match(words[0]):
            continue
        match = re.match(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        counts.add(match.group(1), str(path), match.group(2).lstrip("\\"))
    if modules != 1:
        raise CheckError(f"{path}: expected one module, found {modules}")
    return counts


def check(path, max_count=None):
    print(f"SLVT share of {path}: standard cells whose master ends in _SL, fill, decap and tap cells excluded")
    if not path.exists():
        raise CheckError(f"missing {path}")
    counts = read_def(path) if path.suffix == ".def" else read_verilog(path)
    total = counts.total()
    if total == 0:
        raise CheckError(f"{path}: no standard cells")
    share = counts.by_vt["SL"] / total
    print(f"  cells {total}: RVT {counts.by_vt['R']}, LVT {counts.by_vt['L']}, SLVT {counts.by_vt['SL']}; "
          f"excluded {counts.physical} fill, decap and tap cells and {counts.macros} macros")
    passed = share <= LIMIT
    print(f"  {'ok  ' if passed else 'MISS'} SLVT share {100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
    if max_count is not None:
        within = counts.by_vt["SL"] <= max_count
        print(f"  {'ok  ' if within else 'MISS'} SLVT cells {counts.by_vt['SL']} (at most {max_count})")
        passed = passed and within
    return passed


SELF_TESTS = [
    ("check_slvt_high.def", "SLVT share", None),
    ("check_slvt_count.def", "COMPONENTS declares", None),
    ("check_slvt_unknown.v", "unknown master", None),
    ("check_slvt_many.def", "SLVT cells", 2),
]


def self_test():
    failures = 0
    for case, expected, max_count in SELF_TESTS:
        path = ROOT / "tests" / "cases" / case
        print(f"self-test {case}")
        try:
            passed = check(path, max_count)
            message = expected if not passed and expected.startswith("SLVT") else ""
        except CheckError as error:
            message = str(error)
            print(f"  error: {message}")
        caught = expected in message
        print(f"  {'ok  ' if caught else 'FAIL'} {case} fails on '{expected}'")
        failures += 0 if caught else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of each level's standard cells to 25%.")
    parser.add_argument("netlists", nargs="*", type=Path, help="placed or final DEF, or a Verilog netlist")
    parser.add_argument("--max-counts", help="comma-separated most SLVT cells of each netlist, in their order")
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

    if not arguments.netlists:
        parser.error("give at least one netlist")
    limits = [None] * len(arguments.netlists)
    if arguments.max_counts:
        limits = [int(value) for value in arguments.max_counts.split(",")]
        if len(limits) != len(arguments.netlists):
            parser.error("give one count limit for each netlist")
    misses = 0
    try:
        for path, max_count in zip(arguments.netlists, limits):
            misses += 0 if check(path, max_count) else 1
    except CheckError as error:
        print(f"ERROR {error}")
        print("SLVT check FAIL")
        return 1
    print("SLVT check PASS" if misses == 0 else f"SLVT check FAIL ({misses} over the limit)")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
