#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL reference of its synthesis."""

import argparse
import os
import shutil
import subprocess
import sys

CLOCKS = {"enc_part": ["clk"], "enc_top": ["clk", "tck"]}
SRAMS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]


def liberty_files(level, synth_dir):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("netlist")
    parser.add_argument("--synth", help="synthesis folder with reference.v and stages (default build/LEVEL)")
    parser.add_argument("--work", help="work folder (default build/LEVEL/equivalence)")
    parser.add_argument("--wall", type=int, default=1800, help="seconds before the check gives up")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    synth_dir = args.synth or os.path.join("build", args.level)
    inputs = {
        "netlist.v": args.netlist,
        "reference.v": os.path.join(synth_dir, "reference.v"),
        "reference.v.boxes": os.path.join(synth_dir, "reference.v.boxes"),
    }
    stages = os.path.join(synth_dir, "stages")
    for path in list(inputs.values()) + [stages]:
        if not os.path.exists(path):
            sys.exit(f"equivalence: missing {path}")

    # Copy the inputs one folder below a real work folder, which the checker needs
    work = os.path.realpath(args.work or os.path.join("build", args.level, "equivalence"))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    for name, path in inputs.items():
        shutil.copy(path, os.path.join(work, "in", name))
    shutil.copytree(stages, os.path.join(work, "in", "stages"))

    # Write the job
    clocks = CLOCKS[args.level]
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(liberty_files(args.level, synth_dir))}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    # Glitches and crossings between the two clocks are left to the crossings check.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Run the checker; only exit 0 is a proof
    print(f"equivalence: {args.level} {args.netlist} against {inputs['reference.v']}", flush=True)
    with open(os.path.join(work, "eqcheck.log"), "w") as log:
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300)
        except subprocess.TimeoutExpired:
            sys.exit(f"equivalence: FAIL, no answer after {args.wall + 300} s")
    with open(os.path.join(work, "eqcheck.log")) as log:
        verdicts = [line.strip() for line in log if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict in the log"
    if result.returncode != 0 or not verdict.startswith("EQUIVALENT"):
        sys.exit(f"equivalence: FAIL (exit {result.returncode}): {verdict[:300]}")
    print(f"equivalence: PASS: {verdict[:160]}")


if __name__ == "__main__":
    main()
