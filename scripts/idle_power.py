#!/usr/bin/env python3
import argparse
import hashlib
import json
import mmap
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import scan_shift_check as netlist_tools
from scan_shift_check import CheckError

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "askeaton" / "base"
BENCH_TOP = "askeaton_tb"
PROBE = ROOT / "tests" / "idle_power_probe.sv"
CELL_MODELS = ROOT / "tests" / "idle_power_cells.sv"
SDC = ROOT / "constraints" / "func.sdc"

LIMIT = 0.15
# the design file's core_clk period, which main() reads (7.3 ns but for the 150 MHz grade)
CORE_PERIOD_NS = 7.3
MIN_ANNOTATED = 0.95
THREADS = 4

STDCELL_LIBERTY = "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
SRAM_MODELS = [
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "--cc", "--main", "--exe",
    "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000", "--build", "-j", str(THREADS),
]
SEED = 1

POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


def run(command, log, timeout, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} still running after {timeout} s, see {log}")
    log.write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result.stdout + result.stderr


def run_together(jobs, timeout):
    # jobs of (name, command, log), run side by side
    started = []
    for name, command, log in jobs:
        handle = log.open("w")
        handle.write(" ".join(map(str, command)) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        started.append((name, log, handle, process))
    deadline = time.monotonic() + timeout
    problems = []
    for name, log, handle, process in started:
        try:
            process.wait(timeout=max(1, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            problems.append(f"{name} still running after {timeout} s, see {log}")
            for _, _, _, other in started:
                if other.poll() is None:
                    other.kill()
                    other.wait()
        handle.close()
        if process.returncode and not problems:
            problems.append(f"{name} exited with {process.returncode}, see {log}")
    if problems:
        raise CheckError("; ".join(problems))
    return [log.read_text(errors="replace") for _, log, _, _ in started]


# simulators

def digest(paths, command):
    hasher = hashlib.sha256(" ".join(map(str, command)).encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def build(name, sources, out, timeout, trace=False):
    folder = out / name
    binary = folder / name
    command = ["verilator"] + VERILATOR_FLAGS + ["--trace"] * trace
    command += ["--Mdir", str(folder), "--prefix", "V" + name, "--top-module", BENCH_TOP, "-o", name]
    command += [str(path) for path in sources]
    stamp = folder / "inputs.sha256"
    key = digest(sources, command)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"{name} simulator unchanged, reused")
        return binary
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    start = time.monotonic()
    run(command, out / f"build_{name}.log", timeout)
    if not binary.is_file():
        raise CheckError(f"verilator left no {binary}, see {out / f'build_{name}.log'}")
    stamp.write_text(key)
    print(f"{name} simulator built in {time.monotonic() - start:.0f} s")
    return binary


def bench_command(binary, test, dump=None):
    command = [str(binary), f"+verilator+seed+{SEED}", f"+test={test}", f"+period_ns={CORE_PERIOD_NS}"]
    if dump:
        path, window = dump
        command += [f"+dump_file={path}", f"+dump_from_ns={window[0]}", f"+dump_to_ns={window[1]}"]
    return command


def bench_result(output, log):
    lines = output.splitlines()
    if not any(line == "BENCH PASS" for line in lines):
        failure = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL", "DUMP ERROR", "%Error"))]
        raise CheckError(f"the bench did not pass ({failure[0] if failure else 'no BENCH PASS'}), see {log}")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if match:
            if match.group(1) in figures:
                raise CheckError(f"FIGURE {match.group(1)} printed twice, see {log}")
            figures[match.group(1)] = int(match.group(2))
    beats = [int(match.group(1)) for match in
             (re.fullmatch(r"MARK status_beat_ns (\d+)", line) for line in lines) if match]
    dumped = {match.group(1): int(match.group(2)) for match in
              (re.fullmatch(r"DUMP (from_ns|to_ns) (\d+)", line) for line in lines) if match}
    return figures, beats, dumped


def figure(figures, name, log):
    if name not in figures:
        raise CheckError(f"no FIGURE {name} line, see {log}")
    return figures[name]


def busiest_interval(beats, figures, log):
    # the first of the longest gaps between accepted status beats, which the bench reports as burst_cycles
    if len(beats) < 2:
        raise CheckError(f"{len(beats)} status beats in the workload run, two are needed, see {log}")
    gaps = [later - earlier for earlier, later in zip(beats, beats[1:])]
    index = gaps.index(max(gaps))
    cycles = round(gaps[index] / CORE_PERIOD_NS)
    stated = figure(figures, "burst_cycles", log)
    if cycles != stated:
        raise CheckError(f"longest gap between status beats is {cycles} core cycles, the bench says {stated}")
    return beats[index], beats[index + 1]


# activity

def cut_vcd(path, window):
    # Verilator ignores $dumpoff, so the dump runs on to the end of the simulation. It is cut at the window's
    # end here, because read_vcd takes the last time in the file as the end of the activity.
    if not path.is_file():
        raise CheckError(f"the simulation wrote no {path}")
    with path.open("r+b") as handle:
        data = mmap.mmap(handle.fileno(), 0)
        match = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", data)
        if not match:
            raise CheckError(f"{path}: no timescale in fs, ps or ns")
        unit = int(match.group(1)) * {b"fs": 1e-6, b"ps": 1e-3, b"ns": 1.0}[match.group(2)]
        start, end = (round(value / unit) for value in window)
        header = data.find(b"$enddefinitions")
        if header < 0:
            raise CheckError(f"{path}: no $enddefinitions")
        times = re.compile(rb"^#(\d+)[ \t]*$", flags=re.M)
        first = times.search(data, header)
        if not first or int(first.group(1)) != start:
            found = first.group(1).decode() if first else "none"
            raise CheckError(f"{path}: first time {found}, the window starts at {start}")
        cut = None
        for match in times.finditer(data, first.end()):
            if int(match.group(1)) >= end:
                cut = match.start()
                break
        data.close()
        if cut is None:
            raise CheckError(f"{path}: no time at or after the window end {end}")
        handle.truncate(cut)
        handle.seek(cut)
        handle.write(f"#{end}\n".encode())
    return path.stat().st_size


def prepare_vcd(path):
    # read_vcd fails (stoll) on a value of 64 bits or more whose top bit is set, such as the sample words at the
    # pins of S, and on a real value that does not begin with a binary digit, such as the probe's window bounds. Wide
    # buses are therefore split into 32-bit parts under new identifier codes, and real and event variables, which are
    # no nets of the block, are removed.
    dropped = set()
    parts = {}
    codes = set()
    header = []
    with path.open("rb") as source:
        for line in source:
            header.append(line)
            words = line.split()
            if words[:1] == [b"$var"] and len(words) >= 4:
                codes.add(words[3])
            if words[:1] == [b"$enddefinitions"]:
                break
        temporary = path.with_suffix(".tmp")
        with temporary.open("wb") as target:
            for line in header:
                words = line.split()
                if words[:1] == [b"$var"] and len(words) >= 4 and words[1] in (b"event", b"real"):
                    dropped.add(words[3])
                    continue
                match = re.fullmatch(rb"(\s*)\$var (\w+) (\d+) (\S+) (\S+) \[(\d+):(\d+)\] \$end\s*", line)
                if match and int(match.group(3)) >= 64:
                    indent, kind, width, code, name = match.group(1, 2, 3, 4, 5)
                    width, high, low = int(width), int(match.group(6)), int(match.group(7))
                    if high - low + 1 != width:
                        raise CheckError(f"{path}: bus {name.decode()} declared with width {width}")
                    if code not in parts:
                        count = (width + 31) // 32
                        names = []
                        for index in range(count):
                            new = code + b"_" + str(index).encode()
                            if new in codes:
                                raise CheckError(f"{path}: identifier code {new.decode()} is taken")
                            names.append(new)
                        parts[code] = (width, names)
                    for index, new in enumerate(parts[code][1]):
                        top = high - 32 * index
                        bottom = max(top - 31, low)
                        target.write(indent + b"$var " + kind + b" " + str(top - bottom + 1).encode() + b" " + new +
                                     b" " + name + b" [" + str(top).encode() + b":" + str(bottom).encode() + b"] $end\n")
                    continue
                target.write(line)
            for line in source:
                text = line.rstrip(b"\r\n")
                if text[:1] in (b"0", b"1", b"x", b"z", b"X", b"Z") and text[1:] in dropped:
                    continue
                if text[:1] in (b"r", b"R") and text.partition(b" ")[2] in dropped:
                    continue
                if text[:1] in (b"b", b"B"):
                    value, _, code = text[1:].partition(b" ")
                    if code in parts:
                        width, names = parts[code]
                        fill = value[:1] if value[:1] in (b"x", b"z", b"X", b"Z") else b"0"
                        value = fill * (width - len(value)) + value
                        for index, new in enumerate(names):
                            chunk = value[32 * index:32 * (index + 1)]
                            target.write(b"b" + chunk + b" " + new + b"\n")
                        continue
                target.write(line)
    temporary.replace(path)
    return len(dropped), len(parts)


def dut_scope(path):
    stack = []
    with path.open("rb") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == [b"$scope"] and len(words) >= 3:
                stack.append(words[2].decode())
                if stack[-2:] == [BENCH_TOP, "dut"]:
                    return "/".join(stack)
            elif words[:1] == [b"$upscope"]:
                stack.pop()
            elif words[:1] == [b"$enddefinitions"]:
                break
    raise CheckError(f"{path}: no scope {BENCH_TOP}.dut")


# power

def power_script(kit, macro_masters, database, spef, vcd, scope):
    lines = [f"read_liberty {{{kit / STDCELL_LIBERTY}}}"]
    lines += [f"read_liberty {{{kit / SRAM_LIBERTY.format(master)}}}" for master in macro_masters]
    lines += [
        f"read_db {{{database}}}",
        "set ::clock_tree_built 1",
        f"read_sdc {{{SDC}}}",
        "set_propagated_clock [all_clocks]",
    ]
    if spef:
        lines += [f"read_spef {{{spef}}}", "report_parasitic_annotation"]
    else:
        lines += [f"source {{{Path(os.environ['FLOW_HOME']) / 'platforms' / 'ihp-sg13g2' / 'setRC.tcl'}}}",
                  "estimate_parasitics -placement"]
    lines += [
        f"read_vcd -scope {{{scope}}} {{{vcd}}}",
        "",
        "# activity origins",
        "set origins [dict create]",
        "foreach pin [get_pins -hierarchical *] {",
        "  dict incr origins [lindex [get_property $pin activity] 2]",
        "}",
        "puts \"ORIGINS all $origins\"",
        "set origins [dict create]",
        "foreach pin [all_registers -clock_pins] {",
        "  dict incr origins [lindex [get_property $pin activity] 2]",
        "}",
        "puts \"ORIGINS flop_clock $origins\"",
        "",
        "set macros [get_cells -filter \"ref_name =~ RM_IHPSG13_*\"]",
        "puts \"MACROS [llength $macros]\"",
        "puts \"BEGIN design\"",
        "report_power -digits 6",
        "puts \"END design\"",
        "puts \"BEGIN macros\"",
        "report_power -instances $macros -digits 6",
        "puts \"END macros\"",
    ]
    return "\n".join(lines) + "\n"


def parse_power(output, log, macro_count, spef):
    if "[ERROR" in output or re.search(r"^Error", output, flags=re.M):
        raise CheckError(f"openroad reported an error, see {log}")
    counts = re.findall(r"^Annotated (\d+) pin activities\.$", output, flags=re.M)
    if len(counts) != 1:
        raise CheckError(f"no count of annotated pins from read_vcd, see {log}")
    origins = {}
    for group in ("all", "flop_clock"):
        match = re.search(rf"^ORIGINS {group} ((?:\w+ \d+ ?)*)$", output, flags=re.M)
        if not match:
            raise CheckError(f"no activity origins of {group} pins, see {log}")
        words = match.group(1).split()
        origins[group] = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    unannotated = re.findall(r"^Found (\d+) unannotated drivers\.$", output, flags=re.M)
    if spef and len(unannotated) != 1:
        raise CheckError(f"no parasitic annotation report, see {log}")
    pins = sum(origins["all"].values())
    clock_pins = sum(origins["flop_clock"].values())
    clock_annotated = origins["flop_clock"].get("vcd", 0) + origins["flop_clock"].get("clock", 0)
    match = re.search(r"^MACROS (\d+)$", output, flags=re.M)
    if not match or int(match.group(1)) != macro_count:
        raise CheckError(f"openroad finds {match.group(1) if match else 'no'} memories, the netlist "
                         f"{macro_count}, see {log}")

    sections = {}
    for name in ("design", "macros"):
        match = re.search(rf"^BEGIN {name}\n(.*?)^END {name}$", output, flags=re.M | re.S)
        if not match:
            raise CheckError(f"no {name} power report, see {log}")
        sections[name] = [line for line in match.group(1).splitlines() if line.strip()]

    # design report, by group
    groups = {}
    for line in sections["design"]:
        words = line.split()
        if re.fullmatch(r"-+", line.strip()) or words[:2] in (["Group", "Internal"], ["Power", "Power"]):
            continue
        if re.fullmatch(r"\s*(" + NUMBER + r"%\s*){3}", line):
            continue
        match = re.fullmatch(r"(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+" + NUMBER + "%", line.strip())
        if match and match.group(1) in POWER_GROUPS:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:5]]
            continue
        raise CheckError(f"unparsed line in the power report: {line.strip()!r}, see {log}")
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise CheckError(f"power report without {', '.join(missing)}, see {log}")

    # memories, one line each
    memories = [0.0] * 4
    count = 0
    for line in sections["macros"]:
        words = line.split()
        if re.fullmatch(r"-+", line.strip()) or words in (["Internal", "Switching", "Leakage", "Total"],
                                                           ["Power", "Power", "Power", "Power", "(Watts)"]):
            continue
        match = re.fullmatch(r"\s+".join([NUMBER] * 4) + r"\s+(\S+)", line.strip())
        if not match:
            raise CheckError(f"unparsed line in the memory power report: {line.strip()!r}, see {log}")
        memories = [total + float(value) for total, value in zip(memories, match.groups()[:4])]
        count += 1
    if count != macro_count:
        raise CheckError(f"{count} memories in the power report, {macro_count} expected, see {log}")
    if abs(memories[3] - groups["Macro"][3]) > 1e-3 * max(groups["Macro"][3], 1e-9):
        raise CheckError(f"memories add up to {memories[3]:.6e} W, the Macro group says {groups['Macro'][3]:.6e} W")

    cells = [(total - memory) * 1e3 for total, memory in zip(groups["Total"], memories)]
    return {"cells": cells, "memories": [value * 1e3 for value in memories], "annotated": int(counts[0]),
            "pins": pins, "origins": origins["all"], "unannotated": int(unannotated[0]) if spef else None,
            "clock_annotated": clock_annotated, "clock_pins": clock_pins}


def main():
    parser = argparse.ArgumentParser(description="Idle against workload standard-cell power of the askeaton "
                                                 "netlist, from bench activity.")
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb", help="OpenROAD database")
    parser.add_argument("--netlist", type=Path,
                        help="simulate this netlist instead of the one written from the database")
    parser.add_argument("--idle-from-workload", action="store_true",
                        help="take the idle activity from the workload window (a bad input that must fail)")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design.json whose RTL and bench are simulated (default the project's)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "idle_power")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        for tool in ("openroad", "verilator", "yosys", "make"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found on PATH")
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
        project = json.loads(args.design.read_text())
        global CORE_PERIOD_NS
        CORE_PERIOD_NS = float(project["clocks"][0]["period_ns"])
        os.environ["CORE_PERIOD_NS"] = f"{CORE_PERIOD_NS}"
        print(f"core period {CORE_PERIOD_NS} ns")
        bench = ROOT / project["bench"]["files"][0]
        for path in [bench, PROBE, CELL_MODELS, SDC, kit / STDCELL_LIBERTY] + [kit / name for name in SRAM_MODELS]:
            if not path.is_file():
                raise CheckError(f"missing {path}")
        out = args.out.absolute()
        out.mkdir(parents=True, exist_ok=True)

        # database and parasitics
        database = args.odb.absolute()
        if not database.is_file():
            raise CheckError(f"missing database {database}")
        spef = database.with_suffix(".spef")
        print(f"database    {database}")
        if spef.is_file():
            print(f"parasitics  {spef}")
        else:
            spef = None
            print("parasitics  estimated from placement (setRC.tcl of the platform), no SPEF next to the database")

        # netlist
        if args.netlist:
            netlist = args.netlist.absolute()
            if not netlist.is_file():
                raise CheckError(f"missing netlist {netlist}")
            print(f"netlist     {netlist} (simulated in place of the database's)")
        else:
            netlist = netlist_tools.write_netlist(database, out, args.timeout)
        ports, instances, assigns = netlist_tools.read_netlist(netlist)
        macro_masters = sorted({master for master, _ in instances.values() if master.startswith("RM_IHPSG13_")})
        macro_count = sum(1 for master, _ in instances.values() if master.startswith("RM_IHPSG13_"))
        if macro_count == 0:
            raise CheckError(f"no memory in {netlist}")
        for master in macro_masters:
            if not (kit / SRAM_LIBERTY.format(master)).is_file():
                raise CheckError(f"missing {kit / SRAM_LIBERTY.format(master)}")
        libraries = [kit / name for name in netlist_tools.CELL_LIBRARIES]
        models = netlist_tools.read_models(
            libraries + [kit / netlist_tools.SRAM_FOLDER / f"{master}.v" for master in macro_masters])
        kinds = netlist_tools.classify(models)
        design = netlist_tools.Design(ports, instances, assigns, models, kinds)
        simulated, delayed, renamed = netlist_tools.simulation_netlist(netlist, design, models, out)
        sequential = sum(1 for name in design.instances if design.kind(name)[0] in ("scan_flop", "flop", "latch"))
        if renamed != sequential:
            raise CheckError(f"{renamed} of {sequential} flops and latches given a delayed Q in {simulated}")
        print(f"netlist     {len(instances) - len(assigns)} cells, {sequential} flops, {macro_count} memories")

        # cell models from the typical Liberty
        # Verilator ignores specify blocks, so the delayed_* inputs of the kit's cell models would stay undriven.
        cells = out / "liberty_cells.v"
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {kit / STDCELL_LIBERTY}; "
                                  f"write_verilog -noattr {cells}"], out / "liberty_cells.log", args.timeout)
        modelled = set(re.findall(r"^module\s+(\w+)", cells.read_text() + CELL_MODELS.read_text(), flags=re.M))
        unmodelled = sorted({master for master, _ in instances.values()
                             if master not in modelled and master not in macro_masters and master != "assign"})
        if unmodelled:
            raise CheckError(f"no simulation model for {', '.join(unmodelled)}")

        # simulators, Verilator because Icarus Verilog does not compile the bench
        rtl = [ROOT / name for name in project["files"]]
        for path in rtl:
            if not path.is_file():
                raise CheckError(f"missing RTL file {path}")
        memories = [kit / name for name in SRAM_MODELS]
        rtl_binary = build("rtl", [bench] + rtl + memories + [CELL_MODELS, PROBE], out, args.timeout)
        gate_binary = build("gate", [bench, simulated, delayed, cells, CELL_MODELS] + memories + [PROBE], out,
                            args.timeout, trace=True)

        # windows from the RTL runs
        # The gate-level run must know its window before it starts, so the bench is run on the RTL first. The
        # gate-level runs must then print the same FIGURE and status beat lines.
        outputs = run_together([("rtl workload", bench_command(rtl_binary, "workload"), out / "rtl_workload.log"),
                                ("rtl sleep", bench_command(rtl_binary, "sleep"), out / "rtl_sleep.log")],
                               args.timeout)
        rtl_workload = bench_result(outputs[0], out / "rtl_workload.log")
        rtl_sleep = bench_result(outputs[1], out / "rtl_sleep.log")
        idle_window = (figure(rtl_sleep[0], "idle_start_ns", out / "rtl_sleep.log"),
                       figure(rtl_sleep[0], "idle_end_ns", out / "rtl_sleep.log"))
        busy_window = busiest_interval(rtl_workload[1], rtl_workload[0], out / "rtl_workload.log")

        # gate-level runs with the windows dumped
        idle_vcd = out / "idle.vcd"
        busy_vcd = out / "workload.vcd"
        for path in (idle_vcd, busy_vcd):
            if path.exists():
                path.unlink()
        simulation_start = time.monotonic()
        outputs = run_together(
            [("gate-level workload", bench_command(gate_binary, "workload", (busy_vcd, busy_window)),
              out / "gate_workload.log"),
             ("gate-level sleep", bench_command(gate_binary, "sleep", (idle_vcd, idle_window)),
              out / "gate_sleep.log")], args.timeout)
        for output, reference, name, window in ((outputs[0], rtl_workload, "workload", busy_window),
                                                (outputs[1], rtl_sleep, "sleep", idle_window)):
            log = out / f"gate_{name}.log"
            figures, beats, dumped = bench_result(output, log)
            if figures != reference[0]:
                raise CheckError(f"the gate-level {name} run prints FIGURE {figures}, the RTL run {reference[0]}, "
                                 f"see {log}")
            if beats != reference[1]:
                first = next((index for index, pair in enumerate(zip(beats, reference[1])) if pair[0] != pair[1]),
                             min(len(beats), len(reference[1])))
                gate_time, rtl_time = (times[first] if first < len(times) else "none"
                                       for times in (beats, reference[1]))
                raise CheckError(f"status beat {first} of the gate-level {name} run at {gate_time} ns, of the RTL "
                                 f"run at {rtl_time} ns, see {log}")
            if dumped != {"from_ns": window[0], "to_ns": window[1]}:
                raise CheckError(f"the gate-level {name} run did not dump {window[0]} to {window[1]} ns, see {log}")
        print(f"gate-level workload and sleep runs pass, {time.monotonic() - simulation_start:.0f} s")
        idle_run = "sleep"
        sizes = {busy_vcd: cut_vcd(busy_vcd, busy_window), idle_vcd: cut_vcd(idle_vcd, idle_window)}
        for path in (busy_vcd, idle_vcd):
            prepare_vcd(path)
        if args.idle_from_workload:
            idle_vcd = busy_vcd
            idle_window = busy_window
            idle_run = "workload"
            print("bad input: the idle activity is taken from the workload window")

        # power
        jobs = []
        for name, vcd in (("idle", idle_vcd), ("workload", busy_vcd)):
            script = out / f"power_{name}.tcl"
            script.write_text(power_script(kit, macro_masters, database, spef, vcd, dut_scope(vcd)))
            jobs.append((f"openroad ({name})", ["openroad", "-no_init", "-no_splash", "-threads",
                                               str(THREADS // 2), "-exit", str(script)], out / f"power_{name}.log"))
        outputs = run_together(jobs, args.timeout)
        idle = parse_power(outputs[0], out / "power_idle.log", macro_count, spef)
        busy = parse_power(outputs[1], out / "power_workload.log", macro_count, spef)
    except CheckError as error:
        print(f"idle_power: FAIL after {time.monotonic() - start:.0f} s: {error}")
        sys.exit(1)

    # report
    print()
    print("window     run       from (ns)  to (ns)  length (ns)  core cycles  dump (MB)")
    for name, run_name, window, size in (("idle", idle_run, idle_window, sizes[idle_vcd]),
                                         ("workload", "workload", busy_window, sizes[busy_vcd])):
        print(f"{name:10s} {run_name:9s} {window[0]:9d}  {window[1]:7d}  {window[1] - window[0]:11d}  "
              f"{(window[1] - window[0]) / CORE_PERIOD_NS:11.1f}  {size / 1e6:9.1f}")

    if spef:
        print()
        print(f"parasitics: {busy['unannotated']} drivers not annotated by the SPEF")

    # annotation
    print()
    print("activity   pins    from the dump      flop clock pins    origin of every pin's activity in the analysis")
    problems = []
    for name, result in (("idle", idle), ("workload", busy)):
        share = result["annotated"] / result["pins"] if result["pins"] else 0.0
        clock_share = result["clock_annotated"] / result["clock_pins"] if result["clock_pins"] else 0.0
        origins = ", ".join(f"{origin} {count}" for origin, count in
                            sorted(result["origins"].items(), key=lambda item: -item[1]))
        print(f"{name:10s} {result['pins']:6d}  {result['annotated']:6d} {100 * share:5.1f}%  "
              f"{result['clock_annotated']:5d} of {result['clock_pins']:5d}  {origins}")
        if share < MIN_ANNOTATED or clock_share < MIN_ANNOTATED:
            problems.append(f"{name} activity annotated on {100 * share:.1f}% of pins and {100 * clock_share:.1f}% "
                            f"of flop clock pins, {100 * MIN_ANNOTATED:.0f}% needed")

    # power
    print()
    print(f"standard-cell power (mW), without the {macro_count} memories")
    print("           internal  switching    leakage      total   memories")
    for name, result in (("idle", idle), ("workload", busy)):
        values = "".join(f"{value:11.4f}" for value in result["cells"] + result["memories"][3:])
        print(f"{name:9s}{values}")
    ratio = idle["cells"][3] / busy["cells"][3] if busy["cells"][3] > 0 else float("inf")
    print()
    print(f"ratio      {ratio:.4f} idle to workload (limit {LIMIT})")
    if not ratio <= LIMIT:
        problems.append(f"idle power is {ratio:.4f} of the workload's, the limit is {LIMIT}")

    elapsed = time.monotonic() - start
    if problems:
        print(f"idle_power: FAIL after {elapsed:.0f} s: {'; '.join(problems)}")
        sys.exit(1)
    print(f"idle_power: pass in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
