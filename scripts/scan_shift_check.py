#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "askeaton" / "base"
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
TOP = "askeaton"
CHAINS = 8

CELL_LIBRARIES = [
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
]
SRAM_FOLDER = "libs.ref/sg13g2_sram/verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
PHYSICAL_TYPES = "CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST"

# Q of every flop is delayed in simulation. The kit's models have no delay, and a flop early in a
# zero-delay clock tree would otherwise pass its new value to a flop that is clocked a delta later.
Q_DELAY = "0.1"


class CheckError(Exception):
    pass


def database_default():
    final = RESULTS / "6_final.odb"
    if final.is_file():
        return final
    present = [path for path in (RESULTS / "4_cts.odb", RESULTS / "3_place.odb") if path.is_file()]
    if not present:
        raise CheckError(f"no 6_final.odb, 4_cts.odb or 3_place.odb in {RESULTS}")
    return max(present, key=lambda path: path.stat().st_mtime)


def write_netlist(database, out, timeout):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found on PATH")
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(
        f"read_db {{{database}}}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        f"    if {{[$master getType] in {{{PHYSICAL_TYPES}}}}} {{\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {{{netlist}}}\n"
    )
    if netlist.exists():
        netlist.unlink()
    log = out / "write_netlist.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                cwd=out, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad still running after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "[ERROR" in result.stdout + result.stderr or not netlist.is_file():
        raise CheckError(f"openroad exited with {result.returncode} and no netlist, see {log}")
    return netlist


# cell ports and kinds, from the kit's models

def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            pins = {}
            for direction, declared in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                declared = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", "", declared)
                for pin in re.findall(r"\w+", declared):
                    pins[pin] = direction
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            models[name] = {
                "pins": pins,
                "primitives": re.findall(r"^\s*(\w+)\s*\(", function, flags=re.M),
            }
    return models


def classify(models):
    kinds = {}
    for name, model in models.items():
        inputs = [pin for pin, direction in model["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in model["pins"].items() if direction == "output"]
        primitives = model["primitives"]
        if len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
            kinds[name] = ("buffer" if primitives == ["buf"] else "inverter", inputs[0], outputs[0])
        elif "GCLK" in outputs and "CLK" in inputs:
            kinds[name] = ("clock_gate", "CLK", "GCLK")
        elif any(primitive.startswith("ihp_dff") for primitive in primitives):
            kinds[name] = ("scan_flop" if {"SCD", "SCE"} <= set(inputs) else "flop", None, None)
        elif any(primitive.startswith("ihp_latch") for primitive in primitives):
            kinds[name] = ("latch", None, None)
    return kinds


# structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"netlist: {path} ends in the middle of a statement")
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise CheckError(f"netlist: '{token}' expected, '{found}' found near token {position}")

    def signal():
        name = take()
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            if take() != "]":
                raise CheckError(f"netlist: part select of {name} not supported")
            return f"{name}[{index}]"
        return name

    def expression():
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            take()
            bits = []
            while True:
                bits.append(signal())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"netlist: ',' expected in a concatenation, '{separator}' found")
        return [signal()]

    ports = {}
    instances = {}
    assigns = []
    modules = 0
    while position < len(tokens):
        word = take()
        if word == "module":
            modules += 1
            if take() != TOP:
                raise CheckError(f"netlist: module other than {TOP}")
            while take() != ";":
                pass
        elif word == "endmodule":
            pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                width = (high, low)
            names = [take()]
            while take() == ",":
                names.append(take())
            if word != "wire":
                for name in names:
                    if width is None:
                        ports[name] = word
                    else:
                        step = 1 if width[0] >= width[1] else -1
                        for index in range(width[1], width[0] + step, step):
                            ports[f"{name}[{index}]"] = word
        elif word == "assign":
            target = signal()
            expect("=")
            source = signal()
            expect(";")
            assigns.append((target, source))
        else:
            master = word
            name = take()
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                pins[pin] = expression()
                expect(")")
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            if name in instances:
                raise CheckError(f"netlist: instance {name} appears twice")
            instances[name] = (master, pins)
    if modules != 1:
        raise CheckError(f"netlist: {modules} modules, one flat {TOP} expected")
    return ports, instances, assigns


class Design:
    def __init__(self, ports, instances, assigns, models, kinds):
        self.ports = ports
        self.instances = instances
        self.kinds = kinds
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_loads = defaultdict(list)

        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port].append(("port", port))
            else:
                self.port_loads[port].append(port)
        missing = sorted({master for master, _ in instances.values() if master not in models})
        if missing:
            raise CheckError(f"no model for {', '.join(missing)}")
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                direction = models[master]["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{name} ({master}) has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))

        # an assign is a buffer without a cell
        for index, (target, source) in enumerate(assigns):
            name = f"assign {index}"
            self.instances[name] = ("assign", {"A": [source], "X": [target]})
            self.kinds["assign"] = ("buffer", "A", "X")
            self.loads[source].append((name, "A"))
            self.drivers[target].append((name, "X"))

    def kind(self, instance):
        return self.kinds.get(self.instances[instance][0], (None, None, None))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if nets else None

    def source(self, net):
        # driving port through buffers, inverters and clock gates
        inverted = False
        for _ in range(len(self.instances) + 1):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"{len(drivers)} drivers on {net}"
            instance, pin = drivers[0]
            if instance == "port":
                return ("~" if inverted else "") + pin, None
            kind, through, output = self.kind(instance)
            if kind not in ("buffer", "inverter", "clock_gate") or pin != output:
                return None, f"{net} driven by {instance} ({self.instances[instance][0]}) pin {pin}"
            inverted ^= kind == "inverter"
            net = self.net(instance, through)
        return None, f"loop through {net}"

    def successors(self, net, inverted):
        # scan inputs and scan_out ports reached through buffers and inverters
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                kind, through, output = self.kind(instance)
                if kind in ("buffer", "inverter") and pin == through:
                    stack.append((self.net(instance, output), inverted ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append((instance, inverted))
            for port in self.port_loads.get(net, []):
                if port.startswith("scan_out["):
                    found.append((port, inverted))
        return found


def trace_chains(design):
    problems = []
    chains = []
    placed = {}
    clock_cache = {}

    def clock_of(instance):
        net = design.net(instance, "CLK")
        if net not in clock_cache:
            clock_cache[net] = design.source(net)
        return clock_cache[net]

    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        members = []
        if design.ports.get(scan_in) != "input" or design.ports.get(scan_out) != "output":
            problems.append(f"chain {chain}: port {scan_in} or {scan_out} missing")
            chains.append((members, []))
            continue
        frontier = [(scan_in, False)]
        while True:
            found = []
            for net, inverted in frontier:
                found += design.successors(net, inverted)
            last = members[-1] if members else scan_in
            if not found:
                problems.append(f"chain {chain}: broken after {last}, which reaches no scan input or scan_out")
                break
            if len(found) > 1:
                names = ", ".join(name for name, _ in found[:4])
                problems.append(f"chain {chain}: forks after {last} into {names}")
                break
            name, inverted = found[0]
            if name in design.ports:
                if name != scan_out:
                    problems.append(f"chain {chain}: ends on {name} instead of {scan_out}")
                elif inverted:
                    problems.append(f"chain {chain}: inverts between {last} and {scan_out}")
                break
            if name in placed:
                problems.append(f"chain {chain}: {name} is already at position {placed[name][1]} of chain "
                                f"{placed[name][0]}")
                break
            placed[name] = (chain, len(members))
            members.append(name)
            frontier = [(design.net(name, "Q"), inverted), (design.net(name, "Q_N"), not inverted)]
            frontier = [(net, polarity) for net, polarity in frontier if net is not None]

        # one clock and scan_en on every flop
        clocks = defaultdict(int)
        for member in members:
            clock, reason = clock_of(member)
            if clock is None:
                problems.append(f"chain {chain}: clock of {member} not traced to a port ({reason})")
            else:
                clocks[clock] += 1
            enable, reason = design.source(design.net(member, "SCE"))
            if enable != "scan_en":
                problems.append(f"chain {chain}: SCE of {member} is not scan_en ({reason or enable})")
        if len(clocks) > 1:
            mixed = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
            problems.append(f"chain {chain}: mixes clocks ({mixed})")
        chains.append((members, sorted(clocks)))

    # every flop on a chain
    outside = [name for name in design.instances
               if design.kind(name)[0] in ("scan_flop", "flop") and name not in placed]
    if outside:
        problems.append(f"{len(outside)} flops on no chain, for example {', '.join(outside[:3])}")
    return chains, problems


# simulation

def simulation_netlist(netlist, design, models, out):
    delayed = sorted({master for master, _ in design.instances.values()
                      if design.kinds.get(master, (None,))[0] in ("scan_flop", "flop", "latch")})
    wrappers = ["`timescale 1ns/1ps\n"]
    for master in delayed:
        pins = models[master]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        connections = [f".{pin}({pin})" for pin in inputs] + [f".{pin}({pin}_cell)" for pin in outputs]
        wrappers.append(f"module delayed_{master} ({', '.join(outputs + inputs)});\n")
        wrappers.append(f"  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n")
        wrappers.append(f"  wire {', '.join(pin + '_cell' for pin in outputs)};\n")
        wrappers.append(f"  {master} model ({', '.join(connections)});\n")
        for pin in outputs:
            wrappers.append(f"  assign #{Q_DELAY} {pin} = {pin}_cell;\n")
        wrappers.append("endmodule\n\n")
    cells = out / "delayed_cells.v"
    cells.write_text("".join(wrappers))

    text = netlist.read_text(errors="replace")
    if delayed:
        pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, delayed)) + r")(\s)", flags=re.M)
        text, renamed = pattern.subn(r"\1delayed_\2\3", text)
    else:
        renamed = 0
    simulated = out / "netlist_delayed.v"
    simulated.write_text("`timescale 1ns/1ps\n" + text)
    return simulated, cells, renamed


def simulate(design, lengths, netlist, models, kit, out, args):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found on PATH")
    if not BENCH.is_file():
        raise CheckError(f"missing bench {BENCH}")

    simulated, cells, renamed = simulation_netlist(netlist, design, models, out)
    sequential = sum(1 for name in design.instances if design.kind(name)[0] in ("scan_flop", "flop", "latch"))
    if renamed != sequential:
        raise CheckError(f"{renamed} of {sequential} flops and latches given a delayed Q in {simulated}")

    # memories from the kit, by master name
    memories = []
    for master in sorted({master for master, _ in design.instances.values() if master.startswith("RM_IHPSG13_")}):
        memories.append(kit / SRAM_FOLDER / f"{master}.v")
        core = [name for prefix, name in SRAM_CORES.items() if master.startswith(prefix)]
        if not core:
            raise CheckError(f"no behavioural core known for {master}")
        memories.append(kit / SRAM_FOLDER / core[0])
    memories = list(dict.fromkeys(memories))
    for path in memories:
        if not path.is_file():
            raise CheckError(f"missing kit model {path}")

    # compile
    image = out / "scan_shift.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(image), str(BENCH), str(simulated),
               str(cells)]
    command += [str(path) for path in memories]
    for name in CELL_LIBRARIES:
        command += ["-l", str(kit / name)]
    compile_log = out / "compile.log"
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog still running after {args.timeout} s")
    output = result.stdout + result.stderr
    compile_log.write_text(" ".join(command) + "\n" + output)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]), file=sys.stderr)
        raise CheckError(f"iverilog exited with {result.returncode}, see {compile_log}")

    # Icarus Verilog before version 13 leaves the delayed inputs of the kit cells undriven.
    if "will not be driven" in output:
        raise CheckError(f"{shutil.which('iverilog')} does not drive the delayed inputs of the kit cells "
                         f"(Icarus Verilog 13 or later is needed), see {compile_log}")

    # run
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+margin={args.margin}", f"+seed={args.seed}"]
    run_log = out / "run.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, cwd=out, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation still running after {args.timeout} s")
    output = result.stdout + result.stderr
    run_log.write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith("SCAN ERROR") or line.startswith("chain ") or line.endswith(" errors"):
            print(line)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {run_log}")
    tool_errors = [line for line in lines if line.startswith("ERROR") or "internal error" in line.lower()]
    if tool_errors:
        raise CheckError(f"vvp reported {tool_errors[0]!r}, see {run_log}")
    if "SCAN PASS" not in lines:
        raise CheckError(f"the bench did not finish with SCAN PASS, see {run_log}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of the askeaton netlist.")
    parser.add_argument("database", nargs="?", type=Path,
                        help="OpenROAD database, by default the latest of the flow's results")
    parser.add_argument("--netlist", type=Path, help="take this netlist instead of writing one from a database")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        kit = Path(pdk_root) / "ihp-sg13g2"
        libraries = [kit / name for name in CELL_LIBRARIES]
        for path in libraries:
            if not path.is_file():
                raise CheckError(f"missing kit model {path}")
        args.out = args.out.absolute()
        args.out.mkdir(parents=True, exist_ok=True)

        # netlist
        if args.netlist:
            if args.database:
                raise CheckError("give a database or --netlist, not both")
            netlist = args.netlist.absolute()
            if not netlist.is_file():
                raise CheckError(f"missing netlist {netlist}")
            print(f"netlist {netlist}")
        else:
            database = (args.database or database_default()).absolute()
            if not database.is_file():
                raise CheckError(f"missing database {database}")
            print(f"database {database}")
            netlist = write_netlist(database, args.out, args.timeout)

        # chains
        ports, instances, assigns = read_netlist(netlist)
        macros = sorted({master for master, _ in instances.values() if master.startswith("RM_IHPSG13_")})
        macro_files = [kit / SRAM_FOLDER / f"{master}.v" for master in macros]
        for path in macro_files:
            if not path.is_file():
                raise CheckError(f"missing kit model {path}")
        models = read_models(libraries + macro_files)
        kinds = classify(models)
        design = Design(ports, instances, assigns, models, kinds)
        chains, problems = trace_chains(design)
        print("chain  length  clock")
        for chain, (members, clocks) in enumerate(chains):
            print(f"{chain:5d}  {len(members):6d}  {' '.join(clocks) or '-'}")
        print(f"{sum(len(members) for members, _ in chains)} flops in {CHAINS} chains")
        if problems:
            for problem in problems[:20]:
                print(problem, file=sys.stderr)
            if len(problems) > 20:
                print(f"and {len(problems) - 20} more", file=sys.stderr)
            raise CheckError(f"{len(problems)} problems in the chains")

        # shift
        simulate(design, [len(members) for members, _ in chains], netlist, models, kit, args.out, args)
    except CheckError as error:
        print(f"scan shift check FAILED after {time.monotonic() - start:.0f} s: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"scan shift check passed in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
