#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks"
TIME_LIMIT_S = 900

SRAM_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_128x64.sv"]
BENCHES = {"enc_part": "tests/reset_x_part_tb.sv", "enc_top": "tests/reset_x_top_tb.sv"}
BAD_PATCH = ROOT / "tests" / "cases" / "check_reset_x_no_discard_reset.patch"

# Outputs that the patched copy must leave unknown, by level. At the top the
# partition's discard bit is seen only in the TAP's STATUS register.
BAD_EXPECTED = {"enc_part": "status_discard", "enc_top": "tdo"}

BENCH_LINES = [
    ("level", re.compile(r"^RESET_X level (\S+): ")),
    ("checked", re.compile(r"^RESET_X checked (\d+) samples over (\d+) cycles, (\d+) unknown$")),
    ("miss", re.compile(r"^RESET_X MISS (\S+) unknown in (\d+) samples, first (.+)$")),
    ("pass", re.compile(r"^RESET_X PASS$")),
    ("fail", re.compile(r"RESET_X FAIL$")),
]


class CheckError(Exception):
    pass


def kit_cell_dir():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not folder.is_dir():
        raise CheckError(f"missing {folder}")
    return folder


def cell_models():
    """One file with the kit's cell models for every Vt, written under build/checks."""
    folder = kit_cell_dir()
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        raise CheckError(f"expected five RVT model files in {folder}, found {len(sources)}")
    text = "\n".join(path.read_text() for path in sources + [folder / "empty.v"])

    # The kit models RVT cells only. The LVT and SLVT cells have the same
    # function, so their modules are copies renamed by suffix, and the
    # primitives they share are left as they are.
    modules = re.findall(r"^module\s.*?^endmodule", text, re.S | re.M)
    copies = []
    for suffix in ("L", "SL"):
        for module in modules:
            copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module))

    target = WORK / "cells" / "asap7_cells.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text + "\n`celldefine\n" + "\n".join(copies) + "\n`endcelldefine\n")
    return target


def design_files(level, root=ROOT, described=None):
    path = (described or root) / "designs" / f"{level}.json"
    if not path.exists():
        raise CheckError(f"missing {path}")
    files = json.loads(path.read_text()).get("files")
    if not files:
        raise CheckError(f"{path} lists no files")
    return [root / name for name in files]


def write_file_list(folder, files):
    missing = [str(path) for path in files if not Path(path).exists()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    return listing


def simulate(simulator, top, listing, log_path, time_limit, plusargs=()):
    """Run one bench and return its exit code and output lines."""
    if not simulator:
        raise CheckError("no simulator command: give --simulator or set CHECK_SIMULATOR (make sets both)")
    command = " ".join([simulator.format(top=top, files=listing, work=listing.parent)] + list(plusargs))
    print(f"  running {command}")
    try:
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"time-out after {time_limit} s, see {log_path}")
    log_path.write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def read_bench(lines, log_path):
    found = {"level": None, "checked": None, "misses": {}, "pass": False, "fail": False}
    for line in lines:
        if "RESET_X" not in line:
            continue
        text = line[line.index("RESET_X"):].strip()
        for kind, pattern in BENCH_LINES:
            match = pattern.search(text)
            if match:
                break
        else:
            raise CheckError(f"unparsed bench line in {log_path}: {line}")
        print(f"  {text}")
        if kind == "level":
            found["level"] = match.group(1)
        elif kind == "checked":
            found["checked"] = (int(match.group(1)), int(match.group(2)), int(match.group(3)))
        elif kind == "miss":
            found["misses"][match.group(1)] = (int(match.group(2)), match.group(3))
        elif kind == "pass":
            found["pass"] = True
        else:
            found["fail"] = True
    return found


def run_level(level, source_files, label, simulator, time_limit):
    """Simulate one level's bench; return the unknown outputs, or raise on a broken run."""
    print(f"{level} {label}: no control output may be unknown after the minimum resets")
    folder = WORK / "reset_x" / re.sub(r"\W+", "_", f"{level} {label}")
    listing = write_file_list(folder, [cell_models()] + [ROOT / name for name in SRAM_MODELS]
                              + source_files + [ROOT / BENCHES[level]])
    log_path = folder / "simulation.log"
    code, lines = simulate(simulator, f"reset_x_{level.split('_')[1]}_tb", listing, log_path, time_limit)
    found = read_bench(lines, log_path)

    if found["level"] != level:
        raise CheckError(f"the bench did not start for {level}, see {log_path}")
    if found["checked"] is None or found["checked"][0] == 0:
        raise CheckError(f"the bench checked nothing, see {log_path}")
    if found["pass"] == found["fail"]:
        raise CheckError(f"the bench gave no single verdict, see {log_path}")
    if found["pass"] and (code != 0 or found["misses"]):
        raise CheckError(f"the bench passed but the simulator exited {code}, see {log_path}")
    if found["fail"] and not found["misses"]:
        raise CheckError(f"the bench failed without naming an output, see {log_path}")
    return found["misses"]


def level_sources(level, netlist, part_netlist, rtl_root=ROOT):
    if netlist is None:
        label = "RTL" if rtl_root.resolve() == ROOT else f"RTL of {rtl_root}"
        return design_files(level, rtl_root.resolve()), label
    files = [netlist]
    if level == "enc_top":
        files.insert(0, part_netlist)
    return files, f"netlist {netlist.name}"


def self_test(simulator, time_limit):
    """Remove one reset from a copy of the RTL and expect both levels to fail."""
    copy = WORK / "reset_x" / "self_test_rtl"
    if copy.exists():
        shutil.rmtree(copy)
    for path in design_files("enc_top"):
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    print(f"self-test: applying {BAD_PATCH.relative_to(ROOT)} to a copy of the RTL in {copy.relative_to(ROOT)}")
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(BAD_PATCH)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"the bad-input patch no longer applies: {result.stdout.strip()} {result.stderr.strip()}")

    failures = 0
    for level in ("enc_part", "enc_top"):
        misses = run_level(level, design_files(level, copy, ROOT), "RTL without the discard reset", simulator,
                           time_limit)
        caught = BAD_EXPECTED[level] in misses
        print(f"  {'ok  ' if caught else 'FAIL'} {level} fails on {BAD_EXPECTED[level]}")
        failures += 0 if caught else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", choices=["enc_part", "enc_top", "all"], default="all")
    parser.add_argument("--netlist", type=Path, help="gate netlist of the level in place of the RTL")
    parser.add_argument("--rtl-root", type=Path, default=ROOT,
                        help="folder with designs/ and the RTL that they list (a patched copy)")
    parser.add_argument("--part-netlist", type=Path, default=ROOT / "build" / "enc_part" / "1_synth.v",
                        help="partition netlist that the top netlist instantiates")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="simulator command with {top}, {files} and {work} fields")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_S, help="seconds per simulation")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input case in tests/cases")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            failures = self_test(arguments.simulator, arguments.timeout)
            print("self-test PASS" if failures == 0 else f"self-test FAIL ({failures})")
            return 0 if failures == 0 else 1

        if arguments.netlist and arguments.level == "all":
            raise CheckError("--netlist needs --level enc_part or enc_top")
        levels = ["enc_part", "enc_top"] if arguments.level == "all" else [arguments.level]
        unknown = {}
        for level in levels:
            files, label = level_sources(level, arguments.netlist, arguments.part_netlist, arguments.rtl_root)
            misses = run_level(level, files, label, arguments.simulator, arguments.timeout)
            if misses:
                unknown[level] = misses
    except CheckError as error:
        print(f"ERROR {error}")
        print("reset check FAIL")
        return 1

    if unknown:
        for level, misses in unknown.items():
            print(f"{level}: unknown after reset: {', '.join(sorted(misses))}")
        print("reset check FAIL")
        return 1
    print("reset check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
