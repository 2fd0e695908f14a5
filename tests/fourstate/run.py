#!/usr/bin/env python3
"""Four-state reset simulation of evr_chip in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "fourstate" / "evr_fourstate_tb.sv"
BUILD = ROOT / "build" / "fourstate"

# Kit models, read in place
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# default: every clock from time 0; refclk_late: out_refclk starts 1 us into reset
CASES = ["default", "refclk_late"]

# Icarus notes on the kit's timing paths and on sensitivity lists, which do
# not change the result
QUIET = (
    "ifnone with an edge-sensitive path is not supported",
    "constant selects in always_* processes are not fully supported",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="compile COPY in place of the design file RTL")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        print("FAIL: PDK_ROOT is not set")
        return 1
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"

    design = json.loads((ROOT / "design.json").read_text())
    files = list(design["files"])
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            print(f"FAIL: {original} is not a design file")
            return 1
        files[files.index(original)] = str(Path(copy).resolve())
        print(f"replaced {original} by {copy}")

    # Compile
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / "evr_fourstate.vvp"
    sources = [str(BENCH)] + [str(ROOT / name) for name in files] + [str(kit / name) for name in KIT_MODELS]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "evr_fourstate_tb", "-o", str(image)] + sources
    start = time.monotonic()
    compile_run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    (BUILD / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    for line in (compile_run.stdout + compile_run.stderr).splitlines():
        if not any(note in line for note in QUIET):
            print(line)
    if compile_run.returncode != 0:
        print(f"FAIL: iverilog exited with {compile_run.returncode}")
        return 1

    # Simulate each case
    failed = []
    for case in CASES:
        simulation = subprocess.run(["vvp", "-n", str(image), f"+case={case}"], cwd=BUILD, capture_output=True, text=True,
                                    timeout=300)
        (BUILD / f"simulation_{case}.log").write_text(simulation.stdout + simulation.stderr)
        print(f"case {case}")
        print(simulation.stdout + simulation.stderr, end="")
        if simulation.returncode != 0 or not any(line.startswith("PASS") for line in simulation.stdout.splitlines()):
            failed.append(case)
    seconds = time.monotonic() - start
    cases = f"{len(CASES) - len(failed)} of {len(CASES)} cases passed" + (f", failed: {', '.join(failed)}" if failed else "")
    print(f"{'FAIL' if failed else 'PASS'}: four-state reset check, {cases}, {seconds:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
