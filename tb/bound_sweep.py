#!/usr/bin/env python3
"""Largest TIMEOUT at which the bound case of the merge's wait loses no hit, on a given RTL."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import gen_vectors as vectors  # noqa: E402
from model import evr_model as model  # noqa: E402

# kit models, read in place, with the clock gate that the Liberty leaves out
LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
KIT_MODELS = [
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BUSY, LONE = 1, 2


def run(command, log, **options):
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800, **options)
    log.write_text(result.stdout + result.stderr)
    return result


def build(out, checkout):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = out / "cells.v"
    liberty = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {kit / LIBERTY}; write_verilog -noattr {cells}"],
                  out / "models.log")
    if liberty.returncode != 0:
        raise SystemExit(f"FAIL: yosys exited with {liberty.returncode}, see {out / 'models.log'}")
    design = json.loads((checkout / "design.json").read_text())
    sources = [ROOT / "tb" / "evr_tb.sv", cells, ROOT / "tests" / "scan" / "clock_gate_model.v"]
    sources += [kit / name for name in KIT_MODELS] + [checkout / name for name in design["files"]]
    # The pad models declare the pad pin inout, which Verilator reads as a second driver of each input
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN", "-Wno-UNOPTFLAT", "+define+FUNCTIONAL", "--top-module", "evr_tb",
               "-Mdir", str(out / "obj"), "-j", "4", "--build-jobs", "4"] + [str(source) for source in sources]
    result = run(command, out / "verilator.log", cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: verilator exited with {result.returncode}, see {out / 'verilator.log'}")
    return out / "obj" / "Vevr_tb"


def trial(program, out, timeout, delay, span, interaction):
    """(hits lost on the two links, mismatches of records and ring responses, passed) at one TIMEOUT."""
    name = f"bound_{timeout}"
    try:
        case = vectors.build(lambda run: vectors.bound_run(run, delay, timeout, span, interaction), name, 1, 8, 20000)
    except model.ScenarioError as error:
        print(f"TIMEOUT {timeout:5}: no case ({error})")
        return None
    folder = out / "tb" / "vectors"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}.hex").write_text("\n".join(case.lines()) + "\n")
    log = out / f"{name}.log"
    result = run([str(program), f"+test={name}", "+mismatches=100000", f"+period_ns={vectors.CORE_PS / 1000}"], log, cwd=out)
    text = result.stdout
    if "records received" not in text:
        raise SystemExit(f"FAIL: the run at TIMEOUT {timeout} did not finish, see {log}")
    lost = 0
    for link in (BUSY, LONE):
        found = re.search(rf"ring response \d {model.HITS_LOST + link:04x} ([0-9a-f]{{8}})", text)
        lost += int(found[1], 16) if found else 0
    mismatches = len(re.findall(r"^(?:BENCH FAIL at|mismatch at)", text, re.MULTILINE))
    return lost, mismatches, "\nBENCH PASS\n" in text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delay", type=int, default=0, help="ticks by which the lone link's trigger comes late")
    parser.add_argument("--span", type=int, default=0, help="ticks from the lone trigger to a neighbour in its window")
    parser.add_argument("--interaction", action="store_true",
                        help="the lone link sends an interaction of nine words back to back instead of one trigger")
    parser.add_argument("--start", type=int, help="first TIMEOUT tried, by default the bound's")
    parser.add_argument("--rtl", default=str(ROOT), help="checkout whose design files are simulated")
    parser.add_argument("--out", default=str(ROOT / "build" / "bound_sweep"), help="work folder")
    args = parser.parse_args()
    if not os.environ.get("PDK_ROOT"):
        print("FAIL: PDK_ROOT is not set")
        return 1
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    program = build(out, Path(args.rtl).resolve())

    # Double from the start until a hit is lost or the case runs out, then halve the interval. A TIMEOUT
    # that loses no hit but fails the bench is reported, since order and events must hold as well.
    config = model.Config()
    words = len(vectors.INTERACTION) if args.interaction else 1
    bound = vectors.bound_timeout(vectors.Run("bound", 1), BUSY, args.delay, config.pretrigger_length,
                                  config.window_length, words=words)
    outcomes = {}

    def lossless(timeout):
        if timeout not in outcomes:
            outcomes[timeout] = trial(program, out, timeout, args.delay, args.span, args.interaction)
            if outcomes[timeout] is not None:
                lost, mismatches, passed = outcomes[timeout]
                print(f"TIMEOUT {timeout:5}: {lost} hits lost, {mismatches} mismatches, bench {'PASS' if passed else 'FAIL'}")
        return outcomes[timeout] is not None and outcomes[timeout][0] == 0

    # near the bound a short TIMEOUT can fall too close to the lone link's own hits for the model
    high = args.start if args.start is not None else bound
    first = high
    while not lossless(high) and outcomes[high] is None and high < first + 64:
        high += 8
    low = None
    while lossless(high):
        low, high = high, 2 * high
    while low is not None and high - low > 1:
        middle = (low + high) // 2
        if lossless(middle):
            low = middle
        else:
            high = middle

    print(f"delay {args.delay} ticks, span {args.span} ticks, {words} words on the lone link, bound TIMEOUT {bound}")
    if low is None:
        print(f"RESULT: no TIMEOUT from {first} to {high} without a lost hit")
    elif outcomes[high] is None:
        print(f"RESULT: no hit lost up to TIMEOUT {low}, and no case at {high}")
    else:
        print(f"RESULT: largest TIMEOUT without a lost hit {low}, first loss at {high}")
    failing = sorted(timeout for timeout, outcome in outcomes.items() if outcome and not outcome[0] and not outcome[2])
    if failing:
        print(f"note: the bench failed without a lost hit at TIMEOUT {', '.join(map(str, failing))}")
    print(f"{time.monotonic() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
