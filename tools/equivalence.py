#!/usr/bin/env python3
"""Netlist against RTL equivalence"""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

CLOCKS = {"enc_part": ["clk"], "enc_top": ["clk", "tck"]}
SRAMS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]
SCAN_OUTPUT = "scan_out"
SCAN_CONSTANTS = {"scan_en": 0, "test_mode": 0}
SELF_TEST_PORT = {"enc_part": "out_valid", "enc_top": "ch0_valid"}
GATE_SWAPS = {"AND2": "OR2", "OR2": "AND2", "AND3": "OR3", "OR3": "AND3", "AND4": "OR4",
              "OR4": "AND4", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2",
              "AO21": "OA21", "OA21": "AO21", "AO22": "OA22", "OA22": "AO22",
              "AOI21": "OAI21", "OAI21": "AOI21", "AOI22": "OAI22", "OAI22": "AOI22"}
PASS_THROUGH = {"BUF", "INV", "HB1", "HB2", "HB3", "HB4", "CKINVDC"}


def log(message):
    print(f"equivalence: {message}", flush=True)


def fail(message):
    sys.exit(f"equivalence: FAIL, {message}")


def liberty_files(thresholds):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in thresholds:
        files += [
            f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
            f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
        ]
    files += [f"{lib_dir}/{sram}.lib" for sram in SRAMS]
    return files


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_version(path):
    with open(path) as handle:
        return [line for line in handle if "generated-by" not in line]


# Write the RTL as a word-level reference, as synthesis does
def write_reference(level, rtl_root, output, removed_ports):
    with open(os.path.join(rtl_root, "designs", f"{level}.json")) as handle:
        files = json.load(handle)["files"]
    command = ["gatesyn", "ref", "--top", level, "-o", output, "--findings", output + ".findings"]
    for library in liberty_files(["LVT", "RVT"]):
        command += ["--lib", library]
    if level == "enc_top":
        command += ["--blackbox", "enc_part"]
    for port in removed_ports:
        command += ["--remove-port", port]
    result = subprocess.run(command + files, cwd=rtl_root, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"no reference from {rtl_root}: {(result.stdout + result.stderr).strip()[-600:]}")


# Turn an output port of the netlist into an internal wire
def drop_output_port(text, module, port):
    header = re.search(rf"^module\s+{module}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {module} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"the netlist has no port {port}")
    ports = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} output declarations of {port} in the netlist")
    return declaration.sub(rf"\1wire\2 {port};", text)


def library_cells(files):
    cells = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', handle.read(), re.M))
    return cells


# Change one logic gate in the cone of an output port
def change_one_gate(text, port, cells):
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    drivers = {}
    for match in instance.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        if "Y" in pins:
            drivers[pins["Y"]] = (match, pins)

    net = port
    for _ in range(64):
        if net not in drivers:
            break
        match, pins = drivers[net]
        cell = match.group(1)
        kind = re.match(r"([A-Z]+[0-9]*?)(x\w+)$", cell)
        if kind and kind.group(1) in GATE_SWAPS:
            swapped = GATE_SWAPS[kind.group(1)] + kind.group(2)
            if swapped in cells:
                log(f"self-test: {match.group(2)} changed from {cell} to {swapped} in the cone of {port}")
                return text[:match.start(1)] + swapped + text[match.end(1):]
        if not kind or (kind.group(1) not in PASS_THROUGH and "A" not in pins):
            break
        net = pins["A"]
    fail(f"self-test found no gate to change behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("netlist")
    parser.add_argument("--layout", action="store_true",
                        help="netlist of the layout flow: chains stitched, scan_en and test_mode held at 0, "
                             "scan outputs taken off both designs")
    parser.add_argument("--rtl-root", default=".",
                        help="folder with designs/ and rtl/ from which the reference is written (--layout)")
    parser.add_argument("--synth", help="synthesis folder with reference.v and stages (default build/LEVEL)")
    parser.add_argument("--work", help="work folder (default build/equivalence/LEVEL_NETLIST)")
    parser.add_argument("--self-test", action="store_true",
                        help="change one gate of the netlist copy and pass only if the check finds it")
    parser.add_argument("--wall", type=int, default=1800, help="seconds before the check gives up")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Check the inputs
    synth_dir = args.synth or os.path.join("build", args.level)
    stages = os.path.join(synth_dir, "stages")
    synth_reference = os.path.join(synth_dir, "reference.v")
    for path in [args.netlist, synth_reference, synth_reference + ".boxes", stages]:
        if not os.path.exists(path):
            fail(f"missing {path}")

    # Make a real work folder. The checker refuses links and wants its inputs one folder below it.
    stem = os.path.splitext(os.path.basename(args.netlist))[0]
    default_work = os.path.join("build", "equivalence", f"{args.level}_{stem}" + ("_bad" if args.self_test else ""))
    work = os.path.realpath(args.work or default_work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copytree(stages, os.path.join(inputs, "stages"))
    log(f"{args.level} {args.netlist} in {work}")

    # Write or copy the reference
    reference = os.path.join(inputs, "reference.v")
    stale = False
    if args.layout:
        rtl_root = os.path.realpath(args.rtl_root)
        write_reference(args.level, rtl_root, os.path.join(work, "reference_full.v"), [])
        stale = without_version(os.path.join(work, "reference_full.v")) != without_version(synth_reference)
        if stale:
            log(f"warning: the RTL in {rtl_root} is not the one that {synth_reference} was written from")
        write_reference(args.level, rtl_root, reference, [SCAN_OUTPUT])
        log(f"reference written from {rtl_root} without {SCAN_OUTPUT}")
    else:
        shutil.copy(synth_reference, reference)
        shutil.copy(synth_reference + ".boxes", reference + ".boxes")

    # Copy the netlist without the chain outputs
    with open(args.netlist) as handle:
        text = handle.read()
    if args.layout:
        text = drop_output_port(text, args.level, SCAN_OUTPUT)
    libraries = liberty_files(["LVT", "RVT", "SLVT"])

    # Change one gate for the self-test
    if args.self_test:
        text = change_one_gate(text, SELF_TEST_PORT[args.level], library_cells(libraries))
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(text)

    # Write the job
    clocks = CLOCKS[args.level]
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if args.layout:
        held = ", ".join(f"{name}: {value}" for name, value in SCAN_CONSTANTS.items())
        lines.append(f"constants: {{{held}}}")

    # Leave glitches and crossings between the two clocks to the crossings check
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Run the checker
    log(f"checking with {args.threads} threads, {args.wall} s budget")
    log_path = os.path.join(work, "eqcheck.log")
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300)
        except subprocess.TimeoutExpired:
            fail(f"no answer after {args.wall + 300} s")
    with open(log_path) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict in the log"
    elapsed = time.time() - start

    # List the differing points
    report_path = os.path.join(work, "eqcheck_report.json")
    points = []
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        points = report.get("comparison", {}).get("differences") or []
    for point in points[:16]:
        if isinstance(point, dict):
            log(f"  differs: {point.get('golden')} against {point.get('candidate')}, {point.get('frames')} frames")
        else:
            log(f"  differs: {point}")

    # Pass only on a proof
    proved = result.returncode == 0 and verdict.startswith("EQUIVALENT")
    if args.self_test:
        if result.returncode == 1 and verdict.startswith("NOT-EQUIVALENT"):
            log(f"self-test: the changed netlist fails (exit 1) as it must, in {elapsed:.0f} s")
            return
        fail(f"self-test: the changed netlist was not found different (exit {result.returncode}): {verdict[:300]}")
    if not proved:
        if stale:
            verdict += ", against RTL that has changed since synthesis"
        fail(f"exit {result.returncode} after {elapsed:.0f} s: {verdict[:300]}")
    log(f"PASS in {elapsed:.0f} s: {verdict[:160]}")


if __name__ == "__main__":
    main()
