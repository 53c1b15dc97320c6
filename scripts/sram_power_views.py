#!/usr/bin/env python3
"""SRAM timing views without power"""

import argparse
import os
import re
import sys
from pathlib import Path

MASTERS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64")


def strip_power(text, name):
    # Drop every internal_power group, matching braces
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"{name}: unbalanced internal_power group at offset {match.start()}")
        kept.append(text[position:match.start()])
        position = index
        removed += 1
    kept.append(text[position:])
    stripped = "".join(kept)

    # Zero the leakage
    stripped, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0.0", stripped)
    if removed == 0 or leakages != 1:
        raise ValueError(f"{name}: expected internal_power groups and one cell_leakage_power, found {removed} and {leakages}")
    if "internal_power" in stripped:
        raise ValueError(f"{name}: internal_power left after stripping")
    return stripped, removed


def main():
    parser = argparse.ArgumentParser(description="Write the SRAMs' Liberty views without their own power")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/sram_views")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in MASTERS:
        source = Path(args.library_dir) / f"{name}.lib"
        print(f"sram views: reading {source}")
        try:
            text = source.read_text()
            stripped, removed = strip_power(text, name)
        except (OSError, ValueError) as error:
            sys.exit(f"sram views: ERROR {error}")
        header = f"/* {name} timing from {source}, with its power groups removed by scripts/sram_power_views.py */\n"
        (out / f"{name}.lib").write_text(header + stripped)
        print(f"sram views: wrote {out / name}.lib, {removed} internal_power groups and the leakage removed")


if __name__ == "__main__":
    main()
