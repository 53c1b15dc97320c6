#!/usr/bin/env python3
"""Mutant kills on mutated copies of the RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_reset_x import CheckError, cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "mutants"
TIME_LIMIT_S = 300

SRAM_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_128x64.sv"]

# Each mutant with its patch and the bench that kills it. A release bench
# case runs every run that the design names.
CASES = {
    "14": {"patch": "tests/cases/mutant_part_14.patch", "level": "enc_top", "bench": "release"},
    "26": {"patch": "tests/cases/mutant_top_26.patch", "level": "enc_part", "bench": "tests/gate_shift_part_tb.sv",
           "top": "gate_shift_part_tb", "pass": "GATE_SHIFT PASS", "fail": "GATE_SHIFT FAIL"},
    "1.1-24": {"patch": "tests/cases/mutant_eco_24.patch", "level": "enc_top",
               "bench": "tests/frame_clear_handshake_tb.sv", "top": "frame_clear_handshake_tb",
               "pass": "FRAME_CLEAR_HANDSHAKE PASS", "fail": "FRAME_CLEAR_HANDSHAKE FAIL"},
    "march-end": {"patch": "tests/cases/mutant_top_march_end.patch", "level": "enc_top",
                  "bench": "tests/bist_march_top_tb.sv", "top": "bist_march_top_tb",
                  "pass": "BIST_MARCH PASS", "fail": "BIST_MARCH FAIL"},
}

ERROR_LINE = re.compile(r"^(ERROR|%Error)\b|Assertion failed")


def design(level, root=ROOT):
    path = root / "designs" / f"{level}.json"
    if not path.exists():
        raise CheckError(f"missing {path}")
    return json.loads(path.read_text())


def prepare_copy(folder, mutant_patch):
    """Copy the RTL, bench, design files and cases, and apply the mutation."""
    if folder.exists():
        shutil.rmtree(folder)
    for part in ("rtl", "tb", "designs", "tests"):
        shutil.copytree(ROOT / part, folder / part)

    patches = []
    if mutant_patch:
        patches.append(ROOT / mutant_patch)

    for path in patches:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(path)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{path.relative_to(ROOT)} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        print(f"  applied {path.relative_to(ROOT)}")


def file_list(folder, case):
    """Write the simulator's file list for a case in a prepared copy."""
    level = design(case["level"], folder)
    files = [cell_models()] + [folder / name for name in SRAM_MODELS] + [folder / name for name in level["files"]]
    lines = []
    if case["bench"] == "release":
        lines += [f"+incdir+{folder / name}" for name in level["bench"].get("inc", [])]
        files += [folder / name for name in level["bench"]["files"]]
    else:
        files.append(folder / case["bench"])
    missing = [str(path) for path in files if not Path(path).exists()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    listing = folder / "files.f"
    listing.write_text("".join(f"{line}\n" for line in lines + [str(path) for path in files]))
    return listing


def simulate(simulator, top, listing, folder, log_path, plusargs):
    """Run one bench run in the copy; return the exit code, output lines and message lines."""
    command = " ".join([simulator.format(top=top, files=listing, work=folder)] + plusargs)
    try:
        result = subprocess.run(command, shell=True, cwd=folder, capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"time-out after {TIME_LIMIT_S} s, see {log_path}")
    log_path.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines(), result.stderr.splitlines()


def verdict(case, code, lines, messages):
    """Passed, failed, or no verdict at all."""
    if case["bench"] == "release":
        text = [line.strip() for line in lines if line.strip()]
        errors = [line.strip() for line in text + messages if ERROR_LINE.search(line) or line == "BENCH FAIL"]
        if errors:
            return "fail", errors[0]
        if text and text[-1] == "BENCH PASS" and code == 0:
            return "pass", "BENCH PASS"
        if text and text[-1] == "BENCH PASS":
            return "fail", f"simulator exit {code}"
        return None, text[-1] if text else "no output"
    found = [line.strip() for line in lines if case["pass"] in line or case["fail"] in line]
    errors = [line.strip() for line in lines + messages if "ERROR" in line]
    if len(found) != 1:
        return None, f"{len(found)} verdict lines"
    if case["fail"] in found[0]:
        return "fail", errors[0] if errors else found[0]
    if code != 0 or errors:
        return "fail", errors[0] if errors else f"simulator exit {code}"
    return "pass", found[0]


def bench_runs(case, folder, selected_runs):
    """The bench's top and its runs, as the patched copy's design file names them."""
    if case["bench"] != "release":
        return case["top"], [("own bench", [])]
    level = design(case["level"], folder)
    runs = level["bench"]["plusargs"]
    if selected_runs:
        runs = [run for run in runs if run in selected_runs]
    period = level["clocks"][0]["period_ns"]
    return level["bench"]["top"], [(run, run.split() + [f"+period_ns={period}"]) for run in runs]


def run_case(number, case, simulator, selected_runs):
    """Run the case's bench on the copy without and with the mutation; return the failures."""
    failures = 0
    for variant, mutant_patch in (("original", None), ("mutant", case["patch"])):
        folder = WORK / f"mutant_{number}" / variant
        print(f"mutant {number}, {variant}: {case['bench']} bench")
        prepare_copy(folder, mutant_patch)
        top, runs = bench_runs(case, folder, selected_runs)
        if not runs:
            raise CheckError(f"mutant {number}: no bench run selected")
        listing = file_list(folder, case)
        killed = []
        for name, plusargs in runs:
            log_path = folder / (re.sub(r"\W+", "_", name).strip("_") + ".log")
            code, lines, messages = simulate(simulator, top, listing, folder, log_path, plusargs)
            result, reason = verdict(case, code, lines, messages)
            if result is None:
                raise CheckError(f"mutant {number}, {variant}, {name}: no verdict ({reason}), see {log_path}")
            print(f"  {top} {name}: {result.upper()} ({reason})", flush=True)
            if result == "fail":
                killed.append(name)
        if variant == "original" and killed:
            print(f"  FAIL the original fails {len(killed)} of {len(runs)} runs")
            failures += 1
        elif variant == "mutant" and not killed:
            print(f"  FAIL no run kills mutant {number}")
            failures += 1
        elif variant == "mutant":
            print(f"  ok   mutant {number} killed by {len(killed)} of {len(runs)} run(s)")
        else:
            print(f"  ok   the original passes {len(runs)} run(s)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Show each mutant killed on a mutated copy of the RTL.")
    parser.add_argument("mutants", nargs="*", help="mutant numbers, all by default")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="simulator command with {top}, {files} and {work} fields")
    parser.add_argument("--run", action="append", default=[],
                        help="one release bench run by its plusargs, for example '+test=bist'")
    arguments = parser.parse_args()

    failures = 0
    try:
        if not arguments.simulator:
            raise CheckError("no simulator command: give --simulator or set CHECK_SIMULATOR (make sets both)")
        unknown = [number for number in arguments.mutants if number not in CASES]
        if unknown:
            raise CheckError(f"no case for mutant {', '.join(unknown)}")
        for number, case in CASES.items():
            if arguments.mutants and number not in arguments.mutants:
                continue
            failures += run_case(number, case, arguments.simulator, arguments.run)
    except CheckError as error:
        print(f"ERROR {error}")
        print("mutant kills FAIL")
        return 1

    print("mutant kills PASS" if failures == 0 else f"mutant kills FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
