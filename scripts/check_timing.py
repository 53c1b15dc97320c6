#!/usr/bin/env python3
"""Clock skew and flat timing sessions"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "timing"
SCRIPT = "scripts/check_timing.tcl"
TIME_LIMIT_S = 1800

SKEW_SESSIONS = [("enc_part", "func", "SS"), ("enc_part", "func", "FF")]
FLAT_SESSIONS = [("flat", mode, corner) for mode in ("func", "shift", "bist") for corner in ("SS", "FF")]

SESSION_LINES = [
    ("session", re.compile(r"^CHECK session (\S+) (\S+) (\S+) stage (\S+)$")),
    ("skew", re.compile(r"^CHECK skew (\S+) (\S+): (-?[\d.]+) ps \(late (-?[\d.]+), early (-?[\d.]+)\) "
                        r"over (\d+) clock pins, limit (\d+): (ok|MISS)$")),
    ("slack", re.compile(r"^CHECK slack (\S+) (\S+) (setup|hold): (-?[\d.]+) ps between registers: (ok|MISS)$")),
    ("info", re.compile(r"^CHECK info ")),
    ("note", re.compile(r"^CHECK note: ")),
    ("error", re.compile(r"^CHECK error: (.+)$")),
    ("done", re.compile(r"^CHECK done (\d+) misses$")),
]

SELF_TEST_CASE = {
    "PART_NETLIST": "tests/cases/check_timing_bad.v",
    "TOP_NETLIST": "tests/cases/check_timing_bad.v",
    "PART_SPEF": "none",
    "TOP_SPEF": "none",
    "SDC": "tests/cases/check_timing_bad.sdc",
}
SELF_TEST_EXPECTED = [("enc_part", "skew enc_part"), ("flat", "skew hierarchy"), ("flat", "slack setup")]


class CheckError(Exception):
    pass


def run_session(pnr, scope, mode, corner, stage, inputs, time_limit, label):
    if not pnr:
        raise CheckError("no layout tool command: give --pnr (make passes the router's command)")
    environment = dict(os.environ, SCOPE=scope, MODE=mode, CORNER=corner, STAGE=stage, **inputs)
    WORK.mkdir(parents=True, exist_ok=True)
    log_path = WORK / f"{label}_{scope}_{mode}_{corner}.log"
    print(f"{scope} {mode} {corner}: {pnr} {SCRIPT} (log {log_path.relative_to(ROOT)})")
    try:
        result = subprocess.run(f"{pnr} {SCRIPT}", shell=True, cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"time-out after {time_limit} s in {scope} {mode} {corner}")
    log_path.write_text(result.stdout + result.stderr)

    found = {"session": False, "done": None, "skew": [], "slack": [], "errors": []}
    for line in (result.stdout + result.stderr).splitlines():
        if not line.startswith("CHECK "):
            continue
        for kind, pattern in SESSION_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"unparsed line in {log_path}: {line}")
        if kind in ("skew", "slack", "note", "error"):
            print(f"  {line[6:]}")
        if kind == "session":
            found["session"] = True
        elif kind == "skew":
            found["skew"].append((match.group(1), match.group(2), float(match.group(3)), match.group(8)))
        elif kind == "slack":
            found["slack"].append((match.group(1), match.group(2), match.group(3), float(match.group(4)),
                                   match.group(5)))
        elif kind == "error":
            found["errors"].append(match.group(1))
        elif kind == "done":
            found["done"] = int(match.group(1))

    if found["errors"]:
        raise CheckError(f"{scope} {mode} {corner}: {found['errors'][0]}")
    if not found["session"] or found["done"] is None:
        raise CheckError(f"{scope} {mode} {corner} did not finish (exit {result.returncode}), see {log_path}")
    misses = sum(1 for item in found["skew"] if item[-1] == "MISS") + \
        sum(1 for item in found["slack"] if item[-1] == "MISS")
    if misses != found["done"] or (result.returncode == 0) != (misses == 0):
        raise CheckError(f"{scope} {mode} {corner}: {misses} misses printed, {found['done']} counted, "
                         f"exit {result.returncode}, see {log_path}")
    return found


def self_test(pnr, time_limit):
    print("self-test tests/cases/check_timing_bad.v: a clock branch of twelve buffers and a path of 100 inverters")
    failures = 0
    results = {}
    for scope in ("enc_part", "flat"):
        try:
            results[scope] = run_session(pnr, scope, "func", "SS", "final", SELF_TEST_CASE, time_limit, "self_test")
        except CheckError as error:
            print(f"  error: {error}")
            results[scope] = None
    for scope, expected in SELF_TEST_EXPECTED:
        found = results.get(scope)
        missed = []
        if found:
            missed += [f"skew {group}" for group, _, _, verdict in found["skew"] if verdict == "MISS"]
            missed += [f"slack {check}" for _, _, check, _, verdict in found["slack"] if verdict == "MISS"]
        caught = expected in missed
        print(f"  {'ok  ' if caught else 'FAIL'} {scope} session fails on {expected}")
        failures += 0 if caught else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Report clock skew per partition and across the hierarchy, and flat slack.")
    parser.add_argument("--pnr", help="layout tool command that runs a Tcl script")
    parser.add_argument("--stage", default="final", help="layout stage (final, or placed for a trial without a tree)")
    parser.add_argument("--sessions", choices=["skew", "flat", "all"], default="all")
    parser.add_argument("--part-netlist", help="partition netlist (default build/enc_part/STAGE.v)")
    parser.add_argument("--top-netlist", help="top netlist (default build/enc_top/STAGE.v)")
    parser.add_argument("--part-spef", help="partition SPEF (default build/enc_part/STAGE.spef)")
    parser.add_argument("--top-spef", help="top SPEF (default build/enc_top/STAGE.spef)")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_S, help="seconds per session")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input case in tests/cases")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            failures = self_test(arguments.pnr, arguments.timeout)
            print("self-test PASS" if failures == 0 else f"self-test FAIL ({failures})")
            return 0 if failures == 0 else 1

        inputs = {}
        for key, value in (("PART_NETLIST", arguments.part_netlist), ("TOP_NETLIST", arguments.top_netlist),
                           ("PART_SPEF", arguments.part_spef), ("TOP_SPEF", arguments.top_spef)):
            if value:
                inputs[key] = value
        sessions = {"skew": SKEW_SESSIONS, "flat": FLAT_SESSIONS, "all": SKEW_SESSIONS + FLAT_SESSIONS}
        results = []
        for scope, mode, corner in sessions[arguments.sessions]:
            results.append(run_session(arguments.pnr, scope, mode, corner, arguments.stage, inputs,
                                       arguments.timeout, arguments.stage))
    except CheckError as error:
        print(f"ERROR {error}")
        print("timing check FAIL")
        return 1

    # Summary
    print(f"summary at stage {arguments.stage}")
    misses = 0
    for found in results:
        for group, corner, skew, verdict in found["skew"]:
            print(f"  {verdict:4} skew {group} {corner} {skew:.1f} ps")
            misses += verdict == "MISS"
        for mode, corner, check, slack, verdict in found["slack"]:
            print(f"  {verdict:4} {check} {mode} {corner} {slack:.1f} ps")
            misses += verdict == "MISS"
    if arguments.stage != "final":
        print(f"note: the skew at stage {arguments.stage} is taken without a clock tree and is not the design's")
    print("timing check PASS" if misses == 0 else f"timing check FAIL ({misses} misses)")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
