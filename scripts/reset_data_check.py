#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL_LIBERTY = "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
CLOCK_GATE = "sg13g2_slgcp_1"
FUNCTIONAL_TIES = ["scan_mode", "scan_en"]
SYNCHRONIZERS = ["reset_sync", "reset_level_sync", "event_sync"]
HELD_RESETS = ["reset_hold", "reset_level_sync"]

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
         "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_([NP01]+)_$")
FLOP_PINS = {
    ("DFF", 1): "C", ("DFF", 3): "CRV", ("DFFE", 2): "CE", ("DFFE", 4): "CRVE",
    ("SDFF", 3): "CrV", ("SDFFE", 4): "CrVE", ("SDFFCE", 4): "CrVE",
    ("DFFSR", 3): "CSR", ("DFFSRE", 4): "CSRE", ("ALDFF", 2): "CL", ("ALDFFE", 3): "CLE",
}


class CheckError(Exception):
    pass


# yosys

def synthesize(design, kit, out, timeout):
    top = design["top"]
    libraries = [kit / STDCELL_LIBERTY] + [kit / SRAM_LIBERTY.format(macro) for macro in design.get("macros", [])]
    sources = [ROOT / name for name in design["files"]]
    for path in libraries + sources:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    includes = " ".join(f"-I {ROOT / folder}" for folder in design.get("inc", []))
    netlist = out / "netlist.json"
    lines = [f"read_liberty -lib {path}" for path in libraries]
    lines += [
        f"read_slang --keep-hierarchy {includes} --top {top} " + " ".join(str(path) for path in sources),
        f"hierarchy -top {top}",
        "proc",
        "flatten -scopename",
        "opt_clean",
    ]
    # the ports are merged with the wires of the instances first, or the ties cut those wires off
    lines += [f"connect -set {port} 1'b0" for port in FUNCTIONAL_TIES]
    lines += ["opt_expr", "opt_clean", "opt_dff", "opt_clean", "techmap", "opt_expr", "opt_clean",
              f"write_json {netlist}"]
    script = out / "reset_data.ys"
    script.write_text("\n".join(lines) + "\n")
    if netlist.exists():
        netlist.unlink()
    log = out / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys still running after {timeout} s, see {log}")
    if result.returncode != 0 or not netlist.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line or "error" in line]
        raise CheckError(f"yosys exited with {result.returncode}: {' '.join(errors[:3])} (see {log})")
    return netlist


# netlist

class Flop:
    def __init__(self, name, kind, letters, pins, scope):
        roles = FLOP_PINS.get((kind, len(letters)))
        if roles is None:
            raise CheckError(f"flop type {kind} {letters} of {name} not understood")
        self.cell = name
        self.scope = scope
        self.clock = pins["C"][0]
        self.d = pins["D"][0]
        self.q = pins["Q"][0]
        self.enable = pins["E"][0] if "E" in roles else None
        self.asynchronous = [pins[role][0] for role in "RSL" if role in roles]
        self.synchronous = pins["R"][0] if "r" in roles else None
        self.load_data = pins["AD"][0] if "AD" in pins else None


class Netlist:
    def __init__(self, path, top, macros, clock_ports):
        try:
            module = json.loads(path.read_text())["modules"][top]
        except (ValueError, KeyError) as error:
            raise CheckError(f"netlist {path} not read: {error}")
        self.ports = module["ports"]
        self.clock_ports = clock_ports
        cells = module["cells"]
        bits = [bit for cell in cells.values() for connection in cell["connections"].values() for bit in connection]
        bits += [bit for port in self.ports.values() for bit in port["bits"]]
        self.size = max([bit for bit in bits if isinstance(bit, int)], default=0) + 1
        self.constant = {}
        for text in ("0", "1", "x", "z"):
            self.constant[text] = self.size
            self.size += 1
        self.drivers = defaultdict(list)

        self.gates = []
        self.flops = []
        self.memory_writes = []
        self.memory_reads = []
        self.macro_ports = []
        self.clock_gates = []
        self.instances = {}
        for name, cell in cells.items():
            kind = cell["type"]
            pins = {pin: [bit if isinstance(bit, int) else self.constant[bit] for bit in connection]
                    for pin, connection in cell["connections"].items()}
            scope = cell["attributes"].get("scopename", "").replace(" ", ".")
            if "hdlname" in cell["attributes"]:
                scope = ".".join(cell["attributes"]["hdlname"].split(" ")[:-1])
            match = FLOP.match(kind)
            if kind in GATES:
                self.gates.append(([pins[pin][0] for pin in "ABCDS" if pin in pins], pins["Y"][0]))
                self.drivers[pins["Y"][0]].append(("gate", len(self.gates) - 1))
            elif match:
                flop = Flop(name, match[1], match[2], pins, scope)
                self.flops.append(flop)
                self.drivers[flop.q].append(("flop", len(self.flops) - 1))
            elif kind == "$memwr_v2":
                if cell["parameters"]["CLK_ENABLE"].strip("0") == "":
                    raise CheckError(f"memory write port {name} has no clock")
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                port = int(cell["parameters"].get("PORTID", "0"), 2)
                self.memory_writes.append({
                    "name": f"{memory} write port {port}", "scope": scope, "clock": pins["CLK"][0],
                    "pins": [("enable", pins["EN"]), ("address", pins["ADDR"]), ("data", pins["DATA"])],
                })
            elif kind == "$memrd_v2":
                clocked = cell["parameters"]["CLK_ENABLE"].strip("0") != ""
                self.memory_reads.append({"data": pins["DATA"], "inputs": [] if clocked else pins["ADDR"] + pins["EN"]})
                for bit in pins["DATA"]:
                    self.drivers[bit].append(("memory", name))
            elif kind == CLOCK_GATE:
                self.clock_gates.append({"name": name.removesuffix(".u_icg"), "clock": pins["CLK"][0],
                                         "enables": [pins["GATE"][0], pins["SCE"][0]]})
                self.drivers[pins["GCLK"][0]].append(("clock_gate", len(self.clock_gates) - 1))
            elif kind in macros:
                self.read_macro(name, cell, pins, scope)
            elif kind == "$scopeinfo":
                self.instances[name] = cell["attributes"].get("module", "").split("$")[0]
            elif kind != "$meminit":
                raise CheckError(f"cell {name} of type {kind} not understood")

        for name, port in self.ports.items():
            if port["direction"] != "output":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.drivers[bit].append(("port", name))
        doubled = [bit for bit, drivers in self.drivers.items() if len(drivers) > 1]
        if doubled:
            raise CheckError(f"{len(doubled)} nets with more than one driver, one is {self.drivers[doubled[0]]}")
        self.driver = {bit: drivers[0] for bit, drivers in self.drivers.items()}
        floating = sorted({bit for inputs, _ in self.gates for bit in inputs
                           if bit < self.constant["0"] and bit not in self.driver})
        if floating:
            raise CheckError(f"{len(floating)} undriven nets feed logic, one is "
                             f"{self.first_name(module['netnames'], floating[0])}")
        self.gates_by_output = {output: inputs for inputs, output in self.gates}
        self.read_names(module["netnames"])

    @staticmethod
    def first_name(netnames, bit):
        return next((name for name, entry in netnames.items() if bit in entry["bits"]), f"net {bit}")

    def read_macro(self, name, cell, pins, scope):
        directions = cell["port_directions"]
        for clock in sorted(pin for pin in pins if pin.endswith("_CLK") and "BIST" not in pin):
            prefix = clock[:-len("CLK")]
            if any(bit < self.constant["0"] for bit in pins.get(prefix + "BIST_CLK", [])):
                raise CheckError(f"{name} runs its BIST clock in functional mode")
            if all(bit == self.constant["0"] for bit in pins.get(prefix + "WEN", [])):
                continue
            inputs = [(pin[len(prefix):], bits) for pin, bits in sorted(pins.items())
                      if pin.startswith(prefix) and directions[pin] == "input" and pin not in (clock,
                                                                                         prefix + "BIST_CLK")]
            self.macro_ports.append({"name": f"{name} port {prefix[:-1]}", "scope": scope, "clock": pins[clock][0],
                                     "pins": inputs})
        for pin, bits in pins.items():
            if directions[pin] == "output":
                for bit in bits:
                    if bit < self.constant["0"]:
                        self.drivers[bit].append(("macro", name))

    def read_names(self, netnames):
        self.names = defaultdict(list)
        for name, entry in netnames.items():
            if entry.get("hide_name"):
                continue
            hdlname = entry.get("attributes", {}).get("hdlname", name).split(" ")
            scope = name[:-len(hdlname[-1]) - 1] if name.endswith("." + hdlname[-1]) else ""
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            registered = all(isinstance(bit, int) and self.driver.get(bit, ("",))[0] == "flop" for bit in bits)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1:
                    label = name
                else:
                    label = f"{name}[{offset + (len(bits) - 1 - index if entry.get('upto') else index)}]"
                self.names[bit].append((label, scope, registered))

    def name(self, bit, scope=None):
        # A flop is named as in its own module, after a wire that only flops drive. A wire that
        # merely gathers flop outputs (irq_set) and a top-level port come later.
        names = self.names.get(bit, [])
        if scope is not None:
            inside = [(label, registered) for label, where, registered in names
                      if where == scope or where.startswith(scope + ".")]
            if inside:
                return min(inside, key=lambda entry: (not entry[1], base_name(entry[0]) in self.ports,
                                                      len(entry[0])))[0]
        if names:
            return min((label for label, _, _ in names),
                       key=lambda label: (label.count("."), base_name(label) in self.ports, len(label)))
        return None

    # clocks

    def trace_clock(self, bit):
        found = set()
        gates = []
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "port":
                if driver[1] in self.clock_ports:
                    found.add(driver[1])
            elif driver[0] == "clock_gate":
                gates.append(driver[1])
                stack.append(self.clock_gates[driver[1]]["clock"])
            elif driver[0] == "gate":
                stack += self.gates_by_output[bit]
        return found, gates

    def place_clocks(self):
        traced = {}
        unplaced = []

        def place(bit, label):
            if bit not in traced:
                traced[bit] = self.trace_clock(bit)
            found, gates = traced[bit]
            if len(found) != 1:
                unplaced.append(f"{label} ({'no clock port' if not found else ' and '.join(sorted(found))})")
                return None, gates
            return next(iter(found)), gates

        for flop in self.flops:
            flop.domain, flop.gates = place(flop.clock, self.flop_name(flop))
        for port in self.memory_writes + self.macro_ports:
            port["domain"], port["gates"] = place(port["clock"], port["name"])
        for gate in self.clock_gates:
            gate["domain"] = place(gate["clock"], gate["name"])[0]
        if unplaced:
            raise CheckError(f"{len(unplaced)} clocked elements not placed in a clock domain: "
                             + "; ".join(unplaced[:8]))

    def flop_name(self, flop):
        return self.name(flop.q, flop.scope) or f"{flop.scope}.{flop.cell}".lstrip(".")

    # held resets

    def reaches_flop_in(self, bit, path):
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "flop":
                scope = self.flops[driver[1]].scope
                if scope == path or scope.startswith(path + "."):
                    return True
            elif driver[0] == "gate":
                stack += self.gates_by_output[bit]
        return False

    def held_outputs(self, paths):
        # a wire of the instance is an output when the instance's own flops drive it
        outputs = {}
        for bit, names in self.names.items():
            for _, scope, _ in names:
                if scope in paths and bit not in outputs and self.reaches_flop_in(bit, scope):
                    outputs[bit] = scope
        return outputs


# reset analysis

def forward_edges(netlist):
    edges = defaultdict(list)
    for inputs, output in netlist.gates:
        for bit in set(inputs):
            edges[bit].append((output, None))
    for flop in netlist.flops:
        for bit in flop.asynchronous:
            edges[bit].append((flop.q, flop))
    for read in netlist.memory_reads:
        for bit in set(read["inputs"]):
            for data in read["data"]:
                edges[bit].append((data, None))
    return edges


def changed_set(edges, source, stops):
    # breadth first, so every net keeps its shortest chain from the port
    parent = {source: None}
    depth = {source: 0}
    queue = deque([source])
    while queue:
        bit = queue.popleft()
        for target, flop in edges.get(bit, []):
            if target in parent or target in stops:
                continue
            parent[target] = (bit, flop)
            depth[target] = depth[bit] + 1
            queue.append(target)
    return parent, depth


def chain(netlist, parent, bit):
    steps = []
    while bit is not None:
        link = parent[bit]
        if link and link[1] is not None:
            steps.append(netlist.flop_name(link[1]) + " (cleared)")
        else:
            name = netlist.name(bit)
            if name:
                steps.append(name)
        bit = link[0] if link else None
    compact = []
    for step in reversed(steps):
        if not compact or compact[-1] != step:
            compact.append(step)
    return " -> ".join(compact)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def synchronizer_of(scope, synchronizers):
    for path, module in synchronizers.items():
        if scope == path or scope.startswith(path + "."):
            return path, module
    return None


def check_reset(netlist, edges, port, level, held, held_logic, synchronizers, lines):
    source = netlist.ports[port]["bits"][0]
    parent, depth = changed_set(edges, source, held)

    def reset_by(flop):
        return any(bit in parent for bit in flop.asynchronous) or flop.synchronous in parent

    cleared = [flop for flop in netlist.flops if reset_by(flop)]
    domains = Counter(flop.domain for flop in cleared)
    if not domains:
        raise CheckError(f"{port} resets no flop")
    own = domains.most_common(1)[0][0]
    if len(domains) > 1 and domains.most_common(2)[1][1] == domains[own]:
        raise CheckError(f"{port} resets as many flops in {' as in '.join(domains)}, its own domain is unclear")

    kept = []
    left_out = Counter()
    for flop in netlist.flops:
        if reset_by(flop):
            continue
        if flop.domain != own:
            kept.append(("other domain", flop))
        elif flop.synchronous in held_logic:
            kept.append(("held reset", flop))
        elif flop.asynchronous:
            kept.append(("another reset", flop))
        elif flop.synchronous is not None:
            left_out["data registers with a synchronous clear from data"] += 1
        else:
            left_out["data registers without a reset"] += 1
    for port_entry in netlist.memory_writes + netlist.macro_ports:
        if port_entry["domain"] != own:
            kept.append(("other domain", port_entry))
        else:
            left_out["memory write ports of its own domain"] += 1

    found = defaultdict(list)
    for reason, element in kept:
        if isinstance(element, Flop):
            name = netlist.flop_name(element)
            scope = element.scope
            pins = [("D", [element.d])]
            if element.enable is not None:
                pins.append(("enable", [element.enable]))
            if element.synchronous is not None:
                pins.append(("sync reset", [element.synchronous]))
            if element.load_data is not None:
                pins.append(("load data", [element.load_data]))
            gates = element.gates
        else:
            name = element["name"]
            scope = element["scope"]
            pins = list(element["pins"])
            gates = element["gates"]
        for gate in gates:
            pins.append((f"gate {netlist.clock_gates[gate]['name']}", netlist.clock_gates[gate]["enables"]))
        hits = [(label, bit) for label, bits in pins for bit in bits if bit in parent]
        if not hits:
            continue
        label, bit = min(hits, key=lambda hit: depth[hit[1]])
        labels = sorted({label for label, _ in hits}, key=[label for label, _ in pins].index)
        domain = element.domain if isinstance(element, Flop) else element["domain"]
        found[(base_name(name), synchronizer_of(scope, synchronizers))].append(
            (name, domain, reason, labels, chain(netlist, parent, bit) + f" -> {label} of {name}"))

    violations = {key: entries for key, entries in found.items() if key[1] is None}
    allowed = {key: entries for key, entries in found.items() if key[1] is not None}
    lines.append(f"reset {port} (active {'low' if level == 0 else 'high'}), own domain {own}")
    lines.append(f"  changed by its assertion: {len(parent)} nets, {len(cleared)} flops reset "
                 f"({', '.join(f'{count} in {domain}' for domain, count in sorted(domains.items()))})")
    reasons = Counter(reason for reason, _ in kept)
    lines.append(f"  kept through it and checked: {len(kept)} "
                 f"({', '.join(f'{count} {reason}' for reason, count in sorted(reasons.items()))})")
    for reason, count in sorted(left_out.items()):
        lines.append(f"  left out: {count} {reason}, not checked")
    for title, group in (("VIOLATION", violations), ("allowed", allowed)):
        for (register, inside), entries in sorted(group.items(), key=lambda item: item[0][0]):
            name, domain, reason, _, path = min(entries, key=lambda entry: len(entry[4]))
            labels = list(dict.fromkeys(label for entry in entries for label in entry[3]))
            bits = f", {len(entries)} bits" if len(entries) > 1 else ""
            where = f", inside {inside[1]} {inside[0]}" if inside else ""
            lines.append(f"  {title} {register} ({domain}, {reason}{bits}{where}): {', '.join(labels)}")
            lines.append(f"      {path}")
    return {
        "port": port, "own": own, "kept": len(kept), "left_out": sum(left_out.values()),
        "violations": sorted(key[0] for key in violations), "violation_bits": sum(map(len, violations.values())),
        "allowed": sorted(key[0] for key in allowed), "allowed_bits": sum(map(len, allowed.values())),
    }


def run_check(design_path, out, synchronizer_modules, held_modules, timeout):
    started = time.monotonic()
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found on PATH")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2"
    if not design_path.is_file():
        raise CheckError(f"missing {design_path}")
    design = json.loads(design_path.read_text())
    clock_ports = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for entry in [design["reset"]] + design.get("more_resets", []):
        resets[entry["port"]] = 0 if entry.get("active", "low") == "low" else 1
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").unlink(missing_ok=True)

    lines = [f"reset data check of {design['top']} from {design_path}"]
    netlist_path = synthesize(design, kit, out, timeout)
    lines.append(f"yosys: {time.monotonic() - started:.0f} s, netlist {netlist_path}")
    netlist = Netlist(netlist_path, design["top"], set(design.get("macros", [])), clock_ports)
    for port in list(resets) + clock_ports:
        if port not in netlist.ports or len(netlist.ports[port]["bits"]) != 1 \
                or not isinstance(netlist.ports[port]["bits"][0], int):
            raise CheckError(f"port {port} not found in the netlist of {design['top']}")
    if not netlist.flops:
        raise CheckError("the netlist has no flop")
    netlist.place_clocks()
    by_domain = Counter(flop.domain for flop in netlist.flops)
    lines.append(f"netlist: {len(netlist.flops)} flops ("
                 + ", ".join(f"{by_domain[clock]} on {clock}" for clock in clock_ports)
                 + f"), {len(netlist.memory_writes)} memory write ports, {len(netlist.macro_ports)} macro write "
                   f"ports, {len(netlist.clock_gates)} clock gates")

    synchronizers = {path: module for path, module in netlist.instances.items() if module in synchronizer_modules}
    for module in synchronizer_modules:
        paths = sorted(path for path, kind in synchronizers.items() if kind == module)
        lines.append(f"synchronizer {module}: " + (", ".join(paths) if paths else "no instance"))
    held_paths = {path: module for path, module in netlist.instances.items() if module in held_modules}
    held = netlist.held_outputs(held_paths)
    for module in held_modules:
        paths = sorted(path for path, kind in held_paths.items() if kind == module)
        described = []
        for path in paths:
            leaving = sorted(netlist.name(bit) for bit, where in held.items() if where == path
                             and any(not scope.startswith(path) for _, scope, _ in netlist.names[bit]))
            described.append(f"{path} ({', '.join(leaving) or 'no output'} not followed)")
        lines.append(f"held reset {module}: " + (", ".join(described) if paths else "no instance"))
    lines.append("")

    edges = forward_edges(netlist)
    # opt_dff also turns a data condition into a synchronous reset, so only one that comes from a
    # held reset marks a kept register
    held_logic = set(held)
    queue = deque(held)
    while queue:
        for target, flop in edges.get(queue.popleft(), []):
            if flop is None and target not in held_logic:
                held_logic.add(target)
                queue.append(target)
    results = []
    for port, level in resets.items():
        results.append(check_reset(netlist, edges, port, level, held, held_logic, synchronizers, lines))
        lines.append("")

    lines.append(f"{'reset':<12} {'domain':<10} {'kept':>6} {'left out':>9} {'violations':>16} {'allowed':>12}")
    for result in results:
        lines.append(f"{result['port']:<12} {result['own']:<10} {result['kept']:>6} {result['left_out']:>9} "
                     f"{len(result['violations']):>5} ({result['violation_bits']:>4} bits) "
                     f"{len(result['allowed']):>2} ({result['allowed_bits']:>3} bits)")
    count = sum(len(result["violations"]) for result in results)
    lines.append(f"time {time.monotonic() - started:.0f} s")
    lines.append("reset data check passed" if count == 0 else f"reset data check FAILED: {count} violations")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    return results, lines


# self-test

SELFTEST_RTL = """
module selftest_top (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [3:0] data_in,
  output logic [7:0] data_out
);

  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_core_reset_n;
  logic core_held_reset_n;
  logic core_level;

  reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode, .rst_n_out(core_reset_n));
  reset_sync u_cfg_reset_sync (.clk(cfg_clk), .rst_n_in(cfg_rst_n), .scan_mode, .rst_n_out(cfg_reset_n));
  reset_sync u_cfg_core_reset_sync (.clk(cfg_clk), .rst_n_in(core_rst_n), .scan_mode, .rst_n_out(cfg_core_reset_n));
  reset_hold #(.HOLD(4)) u_core_reset_hold (.clk(core_clk), .rst_n(core_reset_n), .held_rst_n(core_held_reset_n));
  reset_level_sync u_level_sync (.clk(cfg_clk), .level_in(core_reset_n), .level_out(core_level));

  logic busy;
  logic plain;
  logic held_from_busy;
  logic held_from_plain;
  logic seen_direct;
  logic seen_synchronized;
  logic gated;
  logic gated_clk;
  logic cleared;
  logic core_gated_clk;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) busy <= 1'b0;
    else busy <= data_in[0];
  end

  always_ff @(posedge core_clk) plain <= data_in[1];

  always_ff @(posedge core_clk) begin
    if (!core_held_reset_n) begin
      held_from_busy  <= 1'b0;
      held_from_plain <= 1'b0;
    end else begin
      held_from_busy  <= busy;
      held_from_plain <= plain ^ held_from_plain;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      seen_direct       <= 1'b0;
      seen_synchronized <= 1'b0;
    end else begin
      seen_direct       <= ~cfg_core_reset_n;
      seen_synchronized <= ~core_level;
    end
  end

  sg13g2_slgcp_1 u_gate (.CLK(cfg_clk), .GATE(busy), .SCE(scan_en), .GCLK(gated_clk));

  always_ff @(posedge gated_clk) gated <= data_in[2];

  sg13g2_slgcp_1 u_core_gate (.CLK(core_clk), .GATE(busy), .SCE(scan_en), .GCLK(core_gated_clk));

  always_ff @(posedge core_gated_clk) cleared <= data_in[3] ? 1'b0 : data_in[2];

  assign data_out = {cleared, 1'b0, gated, seen_synchronized, seen_direct, held_from_plain, held_from_busy, plain};

endmodule

module reset_level_sync (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic stage_1;

  always_ff @(posedge clk) begin
    stage_1   <= level_in;
    level_out <= stage_1;
  end

endmodule
"""


def selftest(out, timeout):
    out.mkdir(parents=True, exist_ok=True)
    rtl = out / "selftest_top.sv"
    rtl.write_text(SELFTEST_RTL.lstrip())
    design = {
        "top": "selftest_top",
        "files": [str(ROOT / "rtl" / "reset_sync.sv"), str(ROOT / "rtl" / "reset_hold.sv"), str(rtl.absolute())],
        "inc": [],
        "clocks": [{"port": "core_clk"}, {"port": "cfg_clk"}],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}],
        "macros": [],
    }
    design_path = out / "design.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    results, lines = run_check(design_path, out / "run", SYNCHRONIZERS, HELD_RESETS, timeout)
    print("\n".join(lines))
    core, cfg = results
    expected = {
        "core violations": (core["violations"], ["gated", "held_from_busy", "seen_direct"]),
        "core allowed": (core["allowed"], ["u_level_sync.stage_1"]),
        "cfg violations": (cfg["violations"], []),
        "own domains": ([core["own"], cfg["own"]], ["core_clk", "cfg_clk"]),
    }
    misses = [f"{label}: {found} where {wanted} was expected" for label, (found, wanted) in expected.items()
              if found != wanted]
    if misses:
        raise CheckError("self-test: " + "; ".join(misses))
    print("reset data check self-test: pass (held_from_plain, seen_synchronized, u_level_sync.level_out and "
          "cleared are not flagged)")


def main():
    parser = argparse.ArgumentParser(description="Structural check that no register kept through a reset takes "
                                                 "data that the reset's asynchronous assertion changes.")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design.json whose RTL is checked (default the project's)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_data")
    parser.add_argument("--synchronizers", nargs="*", default=SYNCHRONIZERS,
                        help="modules whose flops may take another domain's reset as data")
    parser.add_argument("--held-resets", nargs="*", default=HELD_RESETS,
                        help="modules whose output asserts a reset on a clock edge, a hold time after its input")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for yosys")
    parser.add_argument("--selftest", action="store_true", help="run the check on a small built-in design")
    args = parser.parse_args()

    try:
        if args.selftest:
            selftest(args.out / "selftest", args.timeout)
            return
        results, lines = run_check(args.design, args.out, args.synchronizers, args.held_resets, args.timeout)
    except CheckError as error:
        message = f"reset data check FAILED: {error}"
        if args.out.is_dir():
            (args.out / "report.txt").write_text(message + "\n")
        print(message, file=sys.stderr)
        sys.exit(1)
    print("\n".join(lines))
    print(f"report {args.out / 'report.txt'}")
    if any(result["violations"] for result in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
