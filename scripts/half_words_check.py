#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# memory models and the clock-gate cell, read from the kit in place
KIT_MODELS = [
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
]

# the run must show partner reads after half writes in both memories
HAZARD_LINE = re.compile(r"partner read within \d+ cycles of a half write: (\d+) posterior .*, (\d+) edge")


def fail(message):
    print(f"half-word check FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Half-word write run of the testbench with the memory ports watched.")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design.json whose RTL and bench are simulated (default the project's)")
    parser.add_argument("--rtl", type=Path, help="folder that replaces rtl/ for every file of design.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "half_words")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found on PATH")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    models = [Path(pdk_root) / "ihp-sg13g2" / name for name in KIT_MODELS]

    design = json.loads(args.design.read_text())
    bench = ROOT / design["bench"]["files"][0]
    sources = []
    for name in design["files"]:
        path = args.rtl / Path(name).name if args.rtl else ROOT / name
        sources.append(path)
    for path in models + sources + [bench]:
        if not path.is_file():
            fail(f"missing file {path}")

    # compile
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    objects = args.out / "obj"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DMEMORY_WATCH", "--x-initial", "unique", "--x-assign", "unique", "--cc", "--main", "--exe",
               "--build", "-j", str(args.threads), "--Mdir", str(objects), "--prefix", "Vbench",
               "--top-module", "askeaton_tb", "-o", "bench"]
    command += [str(path) for path in models + sources + [bench]]
    compile_log = args.out / "compile.log"
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = objects / "bench"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]), file=sys.stderr)
        fail(f"verilator exited with {result.returncode}, see {compile_log}")

    # simulate
    run_log = args.out / "run.log"
    try:
        result = subprocess.run([str(binary), "+test=half_words", "+period_ns=7.3"], cwd=ROOT, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {args.timeout} s")
    output = result.stdout + result.stderr
    run_log.write_text(output)
    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:20]:
        print(line)
    if errors:
        fail(f"{len(errors)} error lines, see {run_log}")
    if result.returncode != 0:
        fail(f"the bench exited with {result.returncode}, see {run_log}")
    if "BENCH PASS" not in lines:
        fail(f"the bench did not finish with BENCH PASS, see {run_log}")
    counts = [HAZARD_LINE.search(line) for line in lines]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"no partner-read count in {run_log}")
    if int(counts[0].group(1)) == 0 or int(counts[0].group(2)) == 0:
        fail("the run met no partner read after a half write")

    for line in lines:
        if line.startswith("half words:"):
            print(line)
    print("half-word check passed")


if __name__ == "__main__":
    main()
