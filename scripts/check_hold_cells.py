#!/usr/bin/env python3
"""Hold cells of the routed top"""

import argparse
import signal
import sys
from pathlib import Path

from check_slvt import CheckError, read_def

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 300
SELF_TEST_CASE = ROOT / "tests" / "cases" / "check_hold_cells_many.def"


# Count the cells that hold repair and the hold ECO named
def check(path, fewer_than):
    print(f"hold cells of {path}: cells named hold* by hold repair and eco_hold* by the hold ECO")
    if not path.exists():
        raise CheckError(f"missing {path}")
    counts = read_def(path)
    passed = counts.hold < fewer_than
    print(f"  {'ok  ' if passed else 'MISS'} hold cells {counts.hold} (fewer than {fewer_than})")
    return passed


def self_test():
    print(f"self-test {SELF_TEST_CASE.name}, four hold cells against fewer than 4")
    try:
        passed = check(SELF_TEST_CASE, 4)
    except CheckError as error:
        print(f"  error: {error}")
        return 1
    print(f"  {'FAIL' if passed else 'ok  '} four hold cells are not fewer than 4")
    if passed:
        return 1
    print(f"self-test {SELF_TEST_CASE.name}, four hold cells against fewer than 5")
    passed = check(SELF_TEST_CASE, 5)
    print(f"  {'ok  ' if passed else 'FAIL'} four hold cells are fewer than 5")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Count the top's hold cells against a limit.")
    parser.add_argument("def_file", nargs="?", type=Path, help="the top's final DEF")
    parser.add_argument("--fewer-than", type=int, help="the count must stay below this")
    parser.add_argument("--self-test", action="store_true", help="run the case in tests/cases")
    arguments = parser.parse_args()

    def timed_out(signum, frame):
        raise CheckError(f"time-out after {TIME_LIMIT_S} s")

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIME_LIMIT_S)

    if arguments.self_test:
        failures = self_test()
        print("self-test PASS" if failures == 0 else "self-test FAIL")
        return 0 if failures == 0 else 1

    if arguments.def_file is None or arguments.fewer_than is None:
        parser.error("give the DEF and --fewer-than")
    try:
        passed = check(arguments.def_file, arguments.fewer_than)
    except CheckError as error:
        print(f"ERROR {error}")
        print("hold cell check FAIL")
        return 1
    print("hold cell check PASS" if passed else "hold cell check FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
