#!/usr/bin/env python3
"""Proofs for the mutants that no bench run can kill."""

import argparse
import json
import os
import pathlib
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Properties of the unchanged RTL, by SBY file and task
PROPERTIES = [
    ("scripts/prove_unused_reads.sby", "gap_stress_pins"),
    ("scripts/prove_unused_reads.sby", "parity_shift_order"),
    ("scripts/prove_unused_reads.sby", "collar_command_owner"),
    ("scripts/prove_unused_reads.sby", "gap_write_apart"),
    ("scripts/prove_reset_release.sby", "port_ready_release"),
    ("scripts/prove_reset_release.sby", "partition_reset_length"),
]

# A mutated module beside the original: patch, module file and harness
PAIRS = {
    "intake_reset_pair": ("tests/cases/mutant_part_91.patch", "rtl/part/enc_intake.sv",
                          "tests/formal/intake_reset_pair.sv"),
    "tag_queue_count": ("tests/cases/mutant_part_2.patch", "rtl/part/enc_tag_queue.sv",
                        "tests/formal/tag_queue_pair.sv"),
    "tag_queue_full": ("tests/cases/mutant_top_90.patch", "rtl/part/enc_tag_queue.sv",
                       "tests/formal/tag_queue_pair.sv"),
    "tag_queue_drain": ("tests/cases/mutant_top_7.patch", "rtl/part/enc_tag_queue.sv",
                        "tests/formal/tag_queue_drain.sv"),
    "output_entry_pair": ("tests/cases/mutant_part_19.patch", "rtl/part/enc_output.sv",
                          "tests/formal/output_entry_pair.sv"),
    "intake_start_pair": ("tests/cases/mutant_top_108.patch", "rtl/part/enc_intake.sv",
                          "tests/formal/intake_start_pair.sv"),
}

# Harnesses bound into a whole level. In the partition the data path, the
# parity sequencer, configuration and the collar are cut to free outputs,
# which only widens the behaviour that a proof covers. The top takes the
# partitions and the TAP as stubs.
BOUND = {
    "tag_life": ("enc_part", "tests/formal/tag_life.sv"),
    "partition_request_release": ("enc_top", "tests/formal/partition_request_release.sv"),
}
LEVELS = {
    "enc_part": {
        "stubs": "tests/formal/macro_stubs.sv",
        "engine": "smtbmc yices",
        "depth": 4,
        "script": ("cutpoint enc_mac enc_back_substitution enc_parity_register enc_parity_sequencer "
                   "enc_config enc_bist_collar enc_gap_multiplier"),
    },
    "enc_top": {
        "stubs": "tests/formal/top_stubs.sv",
        "engine": "abc pdr",
        "depth": 20,
        "script": "chformal -remove a:src=*enc_output_steering.sv*",
        "skip": ["rtl/top/enc_tap.sv"],
    },
}

# Proofs that must find a counterexample: a mutation that the bench kills,
# the tag queue with one codeword more in flight than the harness allows, and
# the partition with the tag queue's empty flag held at 1
SELF_TESTS = {
    "self_test": ("tests/cases/mutant_part_bad.patch", "rtl/part/enc_intake.sv",
                  "tests/formal/intake_reset_pair.sv"),
    "self_test_in_flight": ("tests/cases/mutant_part_2.patch", "rtl/part/enc_tag_queue.sv",
                            "tests/formal/tag_queue_pair.sv", {"IN_FLIGHT": 4}),
}
BOUND_SELF_TESTS = {
    "self_test_tag_life": ("enc_part", "tests/formal/tag_life.sv", "tests/cases/mutant_top_7.patch"),
}

# Each proof gets this long, and a time-out counts as not proved
TIME_LIMIT_S = 1200


# The decoder's check that a set in the cycle of a clear wins is a
# concurrent assertion with disable iff, which the formal front end does not
# read. The bench checks it in every run, and none of these proofs reads the
# frame-error bits, so the proofs take a copy of the decoder without it.
DECODER = "rtl/top/enc_frame_decoder.sv"
FORMAL_RTL = ROOT / "build" / "formal" / "formal_rtl"


def formal_decoder(source=ROOT):
    """Write the decoder without its concurrent assertion and return the copy's path."""
    lines = (source / DECODER).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.lstrip().startswith("assert property")]
    if len(lines) - len(kept) != 1:
        sys.exit(f"prove_mutants: expected one concurrent assertion in {DECODER}, found {len(lines) - len(kept)}")
    folder = FORMAL_RTL if source == ROOT else source / "formal_rtl"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / pathlib.Path(DECODER).name
    copy.write_text("".join(kept))
    return copy


def run(command, log, cwd):
    """Run a tool with its output in log, and stop it with its children at the time limit."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            handle.write(f"prove_mutants: stopped after {TIME_LIMIT_S} s\n")
            return 124


def prove_property(sby, task, out):
    prefix = ROOT / out / pathlib.Path(sby).stem
    prefix.parent.mkdir(parents=True, exist_ok=True)
    formal_decoder()
    log = pathlib.Path(f"{prefix}_{task}.log")
    code = run(["sby", "-f", "--prefix", str(prefix), str(ROOT / sby), task], log, ROOT)
    return code == 0, log


def prove_pair(name, patch, module_file, harness, out, parameters=None):
    """Prove the harness's properties over the original module and a patched copy."""
    work = (ROOT / out / name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "mutant").mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", work / "mutant" / "rtl")
    if subprocess.run(["patch", "-s", "-p1", "-d", str(work / "mutant"), "-i", str(ROOT / patch)]).returncode:
        sys.exit(f"prove_mutants: {patch} does not apply")
    module = pathlib.Path(module_file).stem
    (work / "proof.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
        f"read_slang --top {module} mutant.sv\n"
        f"rename {module} {module}_mutant\n"
        f"read_slang --top {module} {pathlib.Path(module_file).name}\n"
        f"read_verilog -sv -formal {pathlib.Path(harness).name}\n"
        + "".join(f"chparam -set {key} {value} {pathlib.Path(harness).stem}\n"
                  for key, value in (parameters or {}).items())
        + f"prep -top {pathlib.Path(harness).stem}\n"
        "flatten\nsetundef -zero -init\n\n[files]\n"
        f"mutant.sv {work / 'mutant' / module_file}\n"
        f"{ROOT / module_file}\n{ROOT / harness}\n")
    code = run(["sby", "-f", "proof.sby"], work / "proof.log", work)
    return code == 0, work / "proof.log"


def prove_bound(name, level, harness, out, patch=None):
    """Prove a harness bound into a level, on the RTL or on a patched copy."""
    work = (ROOT / out / name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    source = ROOT
    if patch:
        shutil.copytree(ROOT / "rtl", work / "rtl")
        if subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(ROOT / patch)]).returncode:
            sys.exit(f"prove_mutants: {patch} does not apply")
        source = work

    # Take the level's own files, leaving the partition to its stub at the top
    setup = LEVELS[level]
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    own = design["files"]
    if level == "enc_top":
        part = json.loads((ROOT / "designs" / "enc_part.json").read_text())["files"]
        own = [name for name in own if name not in part and name not in setup["skip"]]
    files = [ROOT / setup["stubs"], ROOT / harness]
    files += [formal_decoder(source) if name == DECODER else source / name for name in own]

    (work / "proof.sby").write_text(
        f"[options]\nmode prove\ndepth {setup['depth']}\n\n[engines]\n{setup['engine']}\n\n[script]\n"
        f"read_slang --top {level} {' '.join(path.name for path in files)}\n"
        f"prep -top {level}\n{setup['script']}\nflatten\nopt_clean\n\n[files]\n"
        + "".join(f"{path}\n" for path in files))
    code = run(["sby", "-f", "proof.sby"], work / "proof.log", work)
    return code == 0, work / "proof.log"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="*", help="tasks or pairs to run, all by default")
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--self-test", action="store_true",
                        help="pass only if every pair proof that must fail finds its counterexample")
    args = parser.parse_args()

    # Show that each pair proof fails where it must
    if args.self_test:
        rejected_all = True
        tests = [(name, patch, lambda n=name, p=patch, m=module_file, h=harness, x=parameters:
                  prove_pair(n, p, m, h, args.out, *x))
                 for name, (patch, module_file, harness, *parameters) in SELF_TESTS.items()]
        tests += [(name, patch, lambda n=name, l=level, h=harness, p=patch: prove_bound(n, l, h, args.out, p))
                  for name, (level, harness, patch) in BOUND_SELF_TESTS.items()]
        for name, patch, job in tests:
            print(f"prove_mutants: {name} on {patch}", flush=True)
            proved, log = job()
            rejected = not proved and "failed assertion" in log.read_text()
            print(f"prove_mutants: {name} {'PASS, a counterexample' if rejected else 'FAIL, no counterexample'}"
                  f" ({log})", flush=True)
            rejected_all = rejected_all and rejected
        sys.exit(0 if rejected_all else 1)

    failed = []
    jobs = [(task, lambda s=sby, t=task: prove_property(s, t, args.out)) for sby, task in PROPERTIES]
    jobs += [(name, lambda n=name, b=bound: prove_bound(n, *b, args.out)) for name, bound in BOUND.items()]
    jobs += [(name, lambda n=name, p=pair: prove_pair(n, *p, args.out)) for name, pair in PAIRS.items()]
    for name, job in jobs:
        if args.proofs and name not in args.proofs:
            continue
        print(f"prove_mutants: {name}: proving", flush=True)
        proved, log = job()
        print(f"prove_mutants: {name}: {'PASS' if proved else 'FAIL'} ({log})", flush=True)
        if not proved:
            failed.append(name)
    print(f"prove_mutants: {'every proof passed' if not failed else 'not proved: ' + ' '.join(failed)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
