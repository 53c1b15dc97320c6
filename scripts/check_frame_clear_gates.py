#!/usr/bin/env python3
"""Frame-error clear from the TAP on the top netlist"""

import argparse
import os
import re
import resource
import signal
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

from check_reset_x import ROOT, SRAM_MODELS, WORK, CheckError, cell_models, write_file_list

TIME_LIMIT_S = 600
BENCH = "tests/frame_clear_gates_top_tb.sv"
TOP = "frame_clear_gates_top_tb"
IDCODE = "1c5a3001"
STREAMS = 8
MASK_LIMIT = 16
DEFAULT_MASKS = "01,02,04,08,10,20,40,80,a5,5a,ff"
SELF_TEST_CASE = ROOT / "tests" / "cases" / "frame_clear_gates_wrong_stream.toml"

BITS = r"([01x]{8})"
BENCH_LINES = [
    ("start", re.compile(r"^start: clk ([\d.]+) ns, masks((?: [0-9a-fx]{2})+)$")),
    ("reset", re.compile(r"^out of reset at ([\d.]+) ns$")),
    ("idcode", re.compile(r"^idcode (\S+)$")),
    ("before", re.compile(r"^before: pending (\S) streams " + BITS + r"$")),
    ("clear", re.compile(r"^clear (\d+) mask " + BITS + r": STATUS " + BITS + r" before, written with pending (\S)$")),
    ("result", re.compile(r"^result (\d+): pending 0 after (\d+) reads, streams " + BITS + r", STATUS " + BITS
                          + r", ([\d.]+) ns after the write$")),
    ("tdo", re.compile(r"^tdo unknown at ([\d.]+) ns, (\S+) bit (\d+)$")),
    ("ir", re.compile(r"^ir capture (\S+)$")),
    ("timeout", re.compile(r"^time-out (.*)$")),
    ("end", re.compile(r"^end at ([\d.]+) ns, (\d+) clk cycles, (\d+) unknown tdo bits$")),
]


def parse_masks(text):
    masks = []
    for item in text.split(","):
        if not re.fullmatch(r"[0-9a-fA-F]{1,2}", item.strip()) or int(item, 16) == 0:
            raise CheckError(f"--masks item '{item}' is not a mask of 01 to ff")
        masks.append(int(item, 16))
    if not 0 < len(masks) <= MASK_LIMIT:
        raise CheckError(f"--masks gives {len(masks)} masks, the bench takes 1 to {MASK_LIMIT}")
    return masks


def bits(value):
    return format(value, f"0{STREAMS}b")


# Simulation

def simulate(simulator, listing, log_path, time_limit, plusargs):
    """Run the bench, echo its lines as they come and return the exit code, lines and seconds."""
    if not simulator:
        raise CheckError("no simulator command: give --simulator or set CHECK_SIMULATOR (make sets both)")
    command = " ".join([simulator.format(top=TOP, files=listing, work=listing.parent)] + plusargs)
    print(f"  running {command}")
    print(f"  log {log_path.relative_to(ROOT) if log_path.is_relative_to(ROOT) else log_path}", flush=True)
    start = time.monotonic()
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, bufsize=1, start_new_session=True)
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(time_limit, stop)
    timer.start()
    lines = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if "FRAME_CLEAR_GATES " in line:
                text = line[line.index("FRAME_CLEAR_GATES ") + len("FRAME_CLEAR_GATES "):].rstrip()
                print(f"  [{time.monotonic() - start:6.0f} s] {text}", flush=True)
    code = process.wait()
    timer.cancel()
    elapsed = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"  simulator exited {code} after {elapsed:.0f} s, largest process {peak:.1f} GB")
    if expired.is_set():
        raise CheckError(f"time-out after {time_limit} s, see {log_path}")
    return code, lines, elapsed


# Bench output

def read_bench(lines, log_path):
    found = {"start": None, "reset": None, "idcode": None, "before": None, "clear": {}, "result": {}, "tdo": [],
             "ir": [], "timeout": [], "end": None}
    for line in lines:
        if "FRAME_CLEAR_GATES " not in line:
            continue
        text = line[line.index("FRAME_CLEAR_GATES ") + len("FRAME_CLEAR_GATES "):].strip()
        for kind, pattern in BENCH_LINES:
            match = pattern.match(text)
            if match:
                break
        else:
            raise CheckError(f"unparsed bench line in {log_path}: {line}")
        values = match.groups()
        if kind in ("start", "reset", "idcode", "before", "end"):
            found[kind] = values
        elif kind in ("clear", "result"):
            found[kind][int(values[0])] = values
        else:
            found[kind].append(text)
    if found["start"] is None or found["end"] is None:
        raise CheckError(f"the bench did not run to its end, see {log_path}")
    return found


# Verdict

def judge(found, masks):
    """Misses against the expected results: every stream set, then exactly the masked streams cleared."""
    misses = []
    announced = [int(item, 16) for item in found["start"][1].split()]
    if announced != masks:
        misses.append(f"the bench announced masks {' '.join(f'{m:02x}' for m in announced)}, expected "
                      f"{' '.join(f'{m:02x}' for m in masks)}")
    if found["idcode"] is None or found["idcode"][0].lower() != IDCODE:
        misses.append(f"IDCODE read {found['idcode'][0] if found['idcode'] else 'nothing'}, expected {IDCODE}")
    if found["before"] is None or found["before"] != ("0", "0" * STREAMS):
        misses.append(f"FRAME_CLEAR after reset: {found['before']}, expected pending 0 and no stream in error")
    misses += [f"TAP: {text}" for text in found["ir"] + found["timeout"]]
    if found["tdo"] or found["end"][2] != "0":
        first = f", the first {found['tdo'][0].removeprefix('tdo unknown ')}" if found["tdo"] else ""
        misses.append(f"{found['end'][2]} unknown tdo bits{first}")

    for index, mask in enumerate(masks, start=1):
        if index not in found["clear"]:
            misses.append(f"clear {index} ({bits(mask)}) was never written")
            continue
        _, written, before, pending = found["clear"][index]
        if written != bits(mask):
            misses.append(f"clear {index}: the bench wrote mask {written}, expected {bits(mask)}")
        if before != "1" * STREAMS:
            misses.append(f"clear {index}: STATUS frame errors {before} after the bad frames, expected all set")
        if pending != "0":
            misses.append(f"clear {index}: pending {pending} at the write")
        if index not in found["result"]:
            misses.append(f"clear {index} ({bits(mask)}) gave no result")
            continue
        _, reads, streams, status, _ = found["result"][index]
        expected = bits(~mask & ((1 << STREAMS) - 1))
        if streams != expected:
            misses.append(f"clear {index} of {bits(mask)}: FRAME_CLEAR streams {streams}, expected {expected}")
        if status != expected:
            misses.append(f"clear {index} of {bits(mask)}: STATUS frame errors {status}, expected {expected}")
    return misses


def run_check(top_netlist, part_netlist, simulator, time_limit, masks, plusargs, label):
    folder = WORK / "frame_clear_gates" / label
    listing = write_file_list(folder, [cell_models()] + [ROOT / name for name in SRAM_MODELS]
                              + [part_netlist, top_netlist, ROOT / BENCH])
    log_path = folder / "simulation.log"
    packed = "".join(f"{mask:02x}" for mask in reversed(masks))
    code, lines, elapsed = simulate(simulator, listing, log_path, time_limit,
                                    [f"+masks={packed}", f"+mask_count={len(masks)}"] + plusargs)
    try:
        found = read_bench(lines, log_path)
    except CheckError as error:
        for line in lines[-5:]:
            print(f"  | {line}")
        raise CheckError(f"the simulator exited {code}: {error}" if code else str(error))
    misses = judge(found, masks)
    if code != 0:
        misses.append(f"the simulator exited {code}, see {log_path}")

    # Summary of what the TAP read
    for index, values in sorted(found["result"].items()):
        _, reads, streams, status, span = values
        print(f"  clear {index} of {found['clear'][index][1]}: streams {streams}, STATUS {status}, pending 0 at "
              f"read {reads}, {float(span):.0f} ns after the write")
    end_ns, cycles, unknown = found["end"]
    print(f"  {cycles} clk cycles, {float(end_ns) / 1000:.1f} us simulated in {elapsed:.0f} s, "
          f"{unknown} unknown tdo bits")
    return misses


def self_test(top_netlist, part_netlist, simulator, time_limit, masks):
    case = tomllib.loads(SELF_TEST_CASE.read_text())
    print(f"self-test {SELF_TEST_CASE.relative_to(ROOT)}: {case['description']}")
    try:
        misses = run_check(top_netlist, part_netlist, simulator, time_limit, masks, case["plusargs"], "self_test")
    except CheckError as error:
        print(f"  error: {error}")
        misses = []
    for miss in misses:
        print(f"  miss: {miss}")
    caught = any(re.match(case["expected_miss"], miss) for miss in misses)
    print(f"  {'ok  ' if caught else 'FAIL'} the case fails with a miss that matches '{case['expected_miss']}'")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Clear frame-error bits from the TAP on the top netlist.")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build" / "enc_top" / "final.v")
    parser.add_argument("--part-netlist", type=Path, default=ROOT / "build" / "enc_part" / "final.v")
    parser.add_argument("--masks", default=DEFAULT_MASKS, help="clear masks in hex, comma-separated")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="simulator command with {top}, {files} and {work} fields")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_S, help="seconds per simulation")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input case in tests/cases")
    arguments = parser.parse_args()

    try:
        for path in (arguments.top_netlist, arguments.part_netlist):
            if not path.exists():
                raise CheckError(f"missing netlist {path}")
        masks = parse_masks(arguments.masks)
        if arguments.self_test:
            failures = self_test(arguments.top_netlist, arguments.part_netlist, arguments.simulator,
                                 arguments.timeout, masks)
            print("self-test PASS" if failures == 0 else "self-test FAIL")
            return failures

        print(f"FRAME_CLEAR from the TAP on {arguments.top_netlist} with {arguments.part_netlist} in every "
              f"partition: a bad frame on every stream, then a clear of masks {arguments.masks}")
        misses = run_check(arguments.top_netlist, arguments.part_netlist, arguments.simulator, arguments.timeout,
                           masks, [], "check")
    except CheckError as error:
        print(f"ERROR {error}")
        print("frame clear gate check FAIL")
        return 1
    if misses:
        for miss in misses:
            print(f"  MISS {miss}")
        print("frame clear gate check FAIL")
        return 1
    print("frame clear gate check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
