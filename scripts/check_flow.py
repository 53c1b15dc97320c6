#!/usr/bin/env python3
# Routed flow check

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^slack route (\w+): setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+) ps$")
VIOLATIONS = re.compile(r"^router violations: (\d+)$")
CORNERS = {"ss": "SS", "ff": "FF"}


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(re.fullmatch(pattern.replace("*", ".*"), key) for pattern in keys)


def check_level(level, log, keys):
    print(f"check_flow: {level}: reading {log}")
    slacks = {}
    violations = None
    for line in Path(log).read_text().splitlines():
        match = SLACK.match(line.strip())
        if match:
            slacks[match.group(1)] = [float(value) for value in match.groups()[1:]]
        match = VIOLATIONS.match(line.strip())
        if match:
            violations = int(match.group(1))
    problems = []
    if violations is None:
        problems.append("no router violation count in the log")
    elif violations:
        if not listed(keys, f"{level}:routing:rules/*"):
            problems.append(f"{violations} router violations")
    if set(slacks) != set(CORNERS):
        problems.append(f"routed slack missing for corners {sorted(set(CORNERS) - set(slacks))}")
    for corner, (setup, _, hold, _) in sorted(slacks.items()):
        print(f"check_flow: {level} {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
        if setup < 0 and not listed(keys, f"{level}:slack:setup/func/{CORNERS[corner]}"):
            problems.append(f"setup {setup:+.1f} ps at {CORNERS[corner]} not listed as pending")
        if hold < 0 and not listed(keys, f"{level}:slack:hold/func/{CORNERS[corner]}"):
            problems.append(f"hold {hold:+.1f} ps at {CORNERS[corner]} not listed as pending")
    for problem in problems:
        print(f"check_flow: {level}: FAIL {problem}")
    return not problems


def self_test(keys):
    bad = Path("tests/cases/check_flow_bad_route.log")
    print("check_flow: self-test on a log with a setup miss and a router violation")
    if check_level("enc_self_test", bad, keys):
        print("check_flow: self-test FAIL: the bad log passed")
        return False
    print("check_flow: self-test passed")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("logs", nargs="*", help="LEVEL=ROUTE_LOG")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    passed = True
    if args.self_test:
        passed = self_test(keys)
    for item in args.logs:
        level, log = item.split("=", 1)
        try:
            passed = check_level(level, log, keys) and passed
        except OSError as error:
            print(f"check_flow: {level}: FAIL {error}")
            passed = False
    print("check_flow:", "PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
