#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate_tb.sv"
BENCH_TOP = "fourstate_tb"

# memory models and the clock-gate cell, read from the kit in place
KIT_MODELS = [
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
KIT_LIBRARIES = [
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
]


def fail(message):
    print(f"fourstate check FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the askeaton RTL with Icarus Verilog.")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design.json whose RTL is simulated (default the project's)")
    parser.add_argument("--rtl", type=Path, help="folder that replaces rtl/ for every file of design.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "fourstate")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for the simulation")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    # sources
    design = json.loads(args.design.read_text())
    sources = []
    for name in design["files"]:
        path = args.rtl / Path(name).name if args.rtl else ROOT / name
        if not path.is_file():
            fail(f"missing RTL file {path}")
        sources.append(path)
    if not BENCH.is_file():
        fail(f"missing bench {BENCH}")

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2"
    models = [kit / name for name in KIT_MODELS]
    libraries = [kit / name for name in KIT_LIBRARIES]
    for path in models + libraries:
        if not path.is_file():
            fail(f"missing kit model {path}")

    # compile
    args.out.mkdir(parents=True, exist_ok=True)
    image = args.out / "fourstate.vvp"
    compile_log = args.out / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(image)]
    command += [str(path) for path in models]
    for path in libraries:
        command += ["-l", str(path)]
    command += [str(path) for path in sources] + [str(BENCH)]
    if image.exists():
        image.unlink()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]), file=sys.stderr)
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")

    # Icarus Verilog before version 13 leaves the delayed inputs of the kit cells undriven, so the
    # clock gates would never pass a clock.
    if "will not be driven" in result.stdout + result.stderr:
        fail(f"{shutil.which('iverilog')} does not drive the delayed inputs of the kit cells "
             f"(Icarus Verilog 13 or later is needed), see {compile_log}")

    # simulate
    run_log = args.out / "run.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {args.timeout} s")
    output = result.stdout + result.stderr
    run_log.write_text(output)
    lines = output.splitlines()
    # the bench's own errors, and the simulator's, which a failed assertion in the RTL prints
    errors = [line for line in lines if line.startswith(("FOURSTATE ERROR", "ERROR:", "FATAL:"))]
    for line in errors:
        print(line, file=sys.stderr)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {run_log}")
    if errors:
        fail(f"{len(errors)} error lines, see {run_log}")
    if "FOURSTATE PASS" not in lines:
        fail(f"the bench did not finish with FOURSTATE PASS, see {run_log}")

    summary = [line for line in lines if line.startswith("checked ")]
    print(summary[0] if summary else "")
    print("fourstate check passed")


if __name__ == "__main__":
    main()
