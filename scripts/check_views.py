#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "askeaton" / "base"
VIEWS = ROOT / "build" / "views"
SIGNOFF_PARASITICS = ROOT / "build" / "signoff" / "askeaton" / "parasitics"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

# corner: standard-cell Liberty corner, memory Liberty corner, sign-off's parasitics
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}
MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
VIEW_FILES = ["askeaton.gds", "askeaton.lef", "askeaton.v", "askeaton_pg.v", "askeaton_func.sdc",
              "askeaton_shift.sdc", "askeaton_budgets.txt"] + \
    [f"askeaton_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]

# Every port time must agree within 10 ps. That is a fifth of the smallest hold uncertainty (0.05 ns), and well under
# the 25 ps that a driving cell counted into every arc adds. The model's clock-to-output is the driver's table at the
# output's whole net capacitance, lumped, where the flat block sees the extracted wire: a few picoseconds apart.
TOLERANCE_NS = 0.010

PORT_TIMES_TCL = r"""
proc port_times {path} {
  set out [open $path w]
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] { lappend sources [get_full_name $pin] }
  }
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name [get_full_name $port]
    if {$name in $sources} {
      puts $out "clock $name"
      continue
    }
    set through [expr {$direction eq "input" ? "from" : "to"}]
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_$through $port -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          puts $out "none $name $direction $side $edge"
          continue
        }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        puts $out [format "path %s %s %s %s %s %s %.6f %.6f %.6f %s" $name $direction $side $edge \
          [expr {$launch in {"" NULL} ? "-" : [get_full_name $launch]}] \
          [expr {$capture in {"" NULL} ? "-" : [get_full_name $capture]}] \
          [get_property $end slack] [get_property [lindex $points 0] arrival] \
          [get_property [lindex $points end] arrival] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  puts $out "end"
  close $out
}
"""


class ViewError(Exception):
    pass


def tcl_path(path):
    return "{" + str(path) + "}"


# LEF and DEF

def to_nm(value, per_micron):
    return round(float(value) * 1000 / per_micron)


def parse_lef(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    lines = path.read_text().splitlines()
    size = None
    pins = {}
    antenna = {}
    obstructions = set()
    state = "top"
    pin = port_layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path.name}:{number}: {raw.strip()}"
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words[0] == "UNITS":
                state = "units"
            elif words[0] == "MACRO":
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise ViewError(f"unparsed line {where}")
        elif state == "units":
            if words[0] == "END":
                state = "top"
            elif words[:2] != ["DATABASE", "MICRONS"]:
                raise ViewError(f"unparsed line {where}")
        elif state == "macro":
            if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if words[0] == "ORIGIN":
                if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    raise ViewError(f"origin off zero {where}")
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (to_nm(words[1], 1), to_nm(words[3], 1))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise ViewError(f"pin {pin} twice {where}")
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
                antenna[pin] = {}
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words[0] == "END":
                state = "top"
            else:
                raise ViewError(f"unparsed line {where}")
        elif state == "pin":
            if words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] in ("SHAPE", "ANTENNAMODEL"):
                continue
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                antenna[pin][words[0]] = antenna[pin].get(words[0], 0.0) + float(words[1])
            elif words == ["PORT"]:
                state = "port"
                port_layer = None
            elif words == ["END", pin]:
                state = "macro"
            else:
                raise ViewError(f"unparsed line {where}")
        elif state == "port":
            if words[0] == "LAYER":
                port_layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and port_layer:
                x0, y0, x1, y1 = (to_nm(value, 1) for value in words[1:])
                pins[pin]["shapes"].add((port_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ["END"]:
                state = "pin"
            else:
                raise ViewError(f"unparsed line {where}")
        elif state == "obs":
            if words[0] == "LAYER":
                obstructions.add(words[1])
            elif words[0] == "RECT" and len(words) == 5:
                continue
            elif words == ["END"]:
                state = "macro"
            else:
                raise ViewError(f"unparsed line {where}")
        else:
            raise ViewError(f"unparsed line {where}")
    if state != "done" or size is None:
        raise ViewError(f"{path.name} ends before END LIBRARY or has no SIZE")
    return size, pins, antenna, obstructions


def orient_point(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orient not in turns:
        raise ViewError(f"pin orientation {orient} is not handled")
    return turns[orient]


def parse_def_pins(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    per_micron = die = None
    section = []
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ViewError(f"die area is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("PINS "):
                section.append(line)
            elif section:
                section.append(line)
                if line.startswith("END PINS"):
                    break
    if per_micron is None or die is None or not section or not section[-1].startswith("END PINS"):
        raise ViewError(f"{path.name} has no units, die area or PINS section")
    die = tuple(to_nm(value, per_micron) for value in die)
    count = int(section[0].split()[1])
    pins = {}
    statements = " ".join(line.strip() for line in section[1:-1]).split(";")
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ViewError(f"unparsed DEF pin statement: {statement.strip()[:80]}")
        name = tokens[1]
        pin = {"direction": None, "use": None, "shapes": set()}
        ports = [[[], None]]
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ViewError(f"unparsed DEF pin statement of {name} at '{tokens[index]}'")
            key = tokens[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = tokens[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                index += 2
            elif key == "LAYER":
                numbers = tokens[index + 3:index + 11]
                if [numbers[0], numbers[3], numbers[4], numbers[7]] != ["(", ")", "(", ")"]:
                    raise ViewError(f"unparsed DEF layer shape of {name}")
                ports[-1][0].append((tokens[index + 2], int(numbers[1]), int(numbers[2]), int(numbers[5]),
                                     int(numbers[6])))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                numbers = tokens[index + 2:index + 7]
                if numbers[0] != "(" or numbers[3] != ")":
                    raise ViewError(f"unparsed DEF placement of {name}")
                ports[-1][1] = (int(numbers[1]), int(numbers[2]), numbers[4])
                index += 7
            else:
                raise ViewError(f"unparsed DEF pin statement of {name} at '+ {key}'")
        for shapes, place in ports:
            if shapes and not place:
                raise ViewError(f"DEF pin {name} has a shape without a placement")
            for layer, x0, y0, x1, y1 in shapes:
                x, y, orient = place
                corners = [orient_point(px, py, orient) for px, py in ((x0, y0), (x1, y1))]
                xs = [x + px for px, _ in corners]
                ys = [y + py for _, py in corners]
                pin["shapes"].add((layer, to_nm(min(xs), per_micron), to_nm(min(ys), per_micron),
                                   to_nm(max(xs), per_micron), to_nm(max(ys), per_micron)))
        if name in pins:
            pins[name]["shapes"] |= pin["shapes"]
        else:
            pins[name] = pin
    if len(pins) > count:
        raise ViewError(f"{path.name} lists {count} pins and holds {len(pins)}")
    return die, pins


def check_lef(lef_path, def_path):
    size, lef_pins, antenna, obstructions = parse_lef(lef_path)
    die, def_pins = parse_def_pins(def_path)
    problems = []
    if die[:2] != (0, 0):
        problems.append(f"the DEF's die starts at {die[0] / 1000} {die[1] / 1000}, not at the LEF's origin")
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        problems.append(f"LEF size {size[0] / 1000} by {size[1] / 1000} um, DEF die {die_size[0] / 1000} by "
                        f"{die_size[1] / 1000} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} is in the LEF only")
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"pin {name}: LEF direction {lef_pin['direction']}, DEF {def_pin['direction']}")
        if lef_pin["shapes"] != def_pin["shapes"]:
            only_lef = sorted(lef_pin["shapes"] - def_pin["shapes"])[:2]
            only_def = sorted(def_pin["shapes"] - lef_pin["shapes"])[:2]
            problems.append(f"pin {name}: shapes differ, LEF {only_lef} against DEF {only_def}")
        shapes += len(lef_pin["shapes"])
    signal = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    outputs = [name for name in signal if lef_pins[name]["direction"] == "OUTPUT"]
    inputs = [name for name in signal if lef_pins[name]["direction"] == "INPUT"]
    for name in outputs:
        if antenna[name].get("ANTENNADIFFAREA", 0) <= 0:
            problems.append(f"output pin {name} has no ANTENNADIFFAREA")
    gated = [name for name in inputs if antenna[name].get("ANTENNAGATEAREA", 0) > 0]
    print(f"lef: size {size[0] / 1000} by {size[1] / 1000} um against the DEF's die; {len(lef_pins)} pins "
          f"({len(signal)} signal) and {shapes} shapes against the DEF's pins by name, direction, layer and position")
    print(f"lef: antenna figures on {len(outputs)} outputs (diffusion) and {len(gated)} of {len(inputs)} inputs "
          f"(gate area; the others reach no gate); obstructions on {' '.join(sorted(obstructions))}")
    return problems


# SPEF

def spef_units(path):
    units = {}
    with path.open() as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                break
            match = re.match(r"\*(\w+_UNIT|DIVIDER)\s+(.*\S)", line)
            if match:
                units[match.group(1)] = match.group(2)
    return units


def check_spef(views, signoff_parasitics):
    problems = []
    for corner, (_, _, name) in CORNERS.items():
        ours = views / f"askeaton_{corner}.spef"
        theirs = signoff_parasitics / f"{name}.spef"
        if not theirs.is_file():
            raise ViewError(f"missing sign-off's parasitics {theirs}")
        mine, signed = spef_units(ours), spef_units(theirs)
        for key in ("C_UNIT", "R_UNIT", "T_UNIT"):
            if mine.get(key) != signed.get(key):
                problems.append(f"{ours.name}: {key} {mine.get(key)}, sign-off's {signed.get(key)}")
        # sign-off writes '|' as the divider, so that '/' in a flat name needs no escape
        divider = mine.get("DIVIDER", "/")
        escape = "\\" + divider if signed.get("DIVIDER") != divider else None
        lines = 0
        with ours.open() as left, theirs.open() as right:
            for handle in (left, right):
                if not any(line.startswith("*NAME_MAP") for line in handle):
                    raise ViewError(f"no name map in {handle.name}")
            for line, other in zip(left, right):
                lines += 1
                if escape:
                    line = line.replace(escape, divider)
                if line != other:
                    problems.append(f"{ours.name} differs from sign-off's {theirs.name} at line {lines} after "
                                    f"the header")
                    break
            else:
                if left.readline() or right.readline():
                    problems.append(f"{ours.name} and sign-off's {theirs.name} differ in length")
        print(f"spef {corner}: {lines} lines and C_UNIT {mine.get('C_UNIT')} against sign-off's {theirs.name}")
    return problems


# timing

def port_declarations(netlist):
    declarations = []
    module = None
    with netlist.open() as handle:
        for line in handle:
            if module is None:
                match = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if match:
                    module = match.group(1)
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\S+\s+\S+\s*\(", line):
                break
    if module is None or not declarations:
        raise ViewError(f"no module ports in {netlist}")
    return module, declarations


def write_wrapper(netlist, path):
    module, declarations = port_declarations(netlist)
    names = [name for _, _, name in declarations]
    lines = [f"module {module}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {module} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return f"{module}_wrapper"


def run_session(tool, script, log, timeout):
    if shutil.which(tool) is None:
        raise ViewError(f"{tool} not found on PATH")
    command = [tool, "-no_splash", "-exit"]
    if tool == "openroad":
        command += ["-threads", "4"]
    env = dict(os.environ, TIMING_VIEWS="1")
    with log.open("w") as handle:
        try:
            result = subprocess.run(command + [str(script)], cwd=ROOT, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{script.name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = log.read_text().strip().splitlines()[-5:]
        raise ViewError(f"{script.name} failed ({result.returncode}), see {log}: " + " | ".join(tail))


def constrain(sdc):
    return (f"set ::clock_tree_built 1\n"
            f"read_sdc {tcl_path(sdc)}\n"
            "set_propagated_clock [all_clocks]\n"
            "sta::set_recovery_removal_checks_enabled 1\n"
            "sta::set_gated_clk_checks_enabled 1\n")


def read_port_times(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ViewError(f"{path} is cut short")
    times = {}
    clocks = set()
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "clock" and len(words) == 2:
            clocks.add(words[1])
        elif words[0] == "none" and len(words) == 5:
            times[tuple(words[1:5])] = None
        elif words[0] == "path" and len(words) == 11:
            name, direction, side, edge, launch, capture = words[1:7]
            slack, first, last = (float(value) for value in words[7:10])
            if direction == "input":
                # the latest (setup) or earliest (hold) arrival that the port allows
                value = first + slack if side == "max" else first - slack
            else:
                value = last
            times[(name, direction, side, edge)] = (value, launch, capture)
        else:
            raise ViewError(f"unparsed line in {path.name}: {line}")
    return times, clocks


def bounded_ports(sdc):
    text = sdc.read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            ports |= set(re.findall(r"get_ports \{([^}]+)\}", line))
    return ports


KINDS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "late clock-to-output",
    ("output", "min"): "early clock-to-output",
}


def compare_times(label, flat, wrapper, left_out):
    flat_times, flat_clocks = flat
    model_times, model_clocks = wrapper
    problems = []
    if flat_clocks != model_clocks:
        problems.append(f"{label}: clock ports {sorted(flat_clocks)} against the model's {sorted(model_clocks)}")
    compared = {kind: 0 for kind in KINDS.values()}
    worst = {kind: (0.0, "-") for kind in KINDS.values()}
    unconstrained = set()
    ports = set()
    for key in sorted(set(flat_times) | set(model_times)):
        name, direction, side, edge = key
        if name in left_out:
            continue
        kind = KINDS[(direction, side)]
        if key not in flat_times or key not in model_times:
            problems.append(f"{label}: {name} {kind} ({edge}) is timed on one side only")
            continue
        block, model = flat_times[key], model_times[key]
        if block is None and model is None:
            unconstrained.add(name)
            continue
        if block is None or model is None:
            which = "the flat block" if model is None else "the model"
            problems.append(f"{label}: {name} {kind} ({edge}) is constrained in {which} only")
            continue
        if block[1:] != model[1:]:
            problems.append(f"{label}: {name} {kind} ({edge}) runs {block[1]} to {block[2]} in the flat block and "
                            f"{model[1]} to {model[2]} through the model")
            continue
        difference = model[0] - block[0]
        if abs(difference) > TOLERANCE_NS:
            problems.append(f"{label}: {name} {kind} ({edge}) {model[0]:.4f} ns through the model, {block[0]:.4f} ns "
                            f"flat ({difference * 1000:+.1f} ps, tolerance {TOLERANCE_NS * 1000:.0f} ps)")
        compared[kind] += 1
        ports.add(name)
        if abs(difference) >= abs(worst[kind][0]):
            worst[kind] = (difference, f"{name} ({edge})")
    summary = ", ".join(f"{kind} {compared[kind]} (worst {worst[kind][0] * 1000:+.1f} ps at {worst[kind][1]})"
                        for kind in KINDS.values())
    print(f"{label}: {len(ports)} ports compared, rise and fall apart: {summary}")
    if unconstrained - ports:
        print(f"{label}: unconstrained in both: {' '.join(sorted(unconstrained - ports))}")
    largest = max(worst.items(), key=lambda item: abs(item[1][0]))
    return problems, (largest[1][0], f"{largest[1][1]} {largest[0]} at {label}")


def compare_corner(label, flat_tool, flat_preamble, model_lib, netlist, sdc, work, timeout):
    flat_out = work / f"flat_{label}.txt"
    flat_script = work / f"flat_{label}.tcl"
    flat_script.write_text(flat_preamble + constrain(sdc) + flat_reread(flat_preamble) + "unset_timing_derate\n" +
                           PORT_TIMES_TCL + f"port_times {tcl_path(flat_out)}\n")
    wrapper = work / "wrapper.v"
    top = write_wrapper(netlist, wrapper)
    model_out = work / f"model_{label}.txt"
    model_script = work / f"model_{label}.tcl"
    model_script.write_text(f"read_liberty {tcl_path(model_lib)}\n"
                            f"read_verilog {tcl_path(wrapper)}\n"
                            f"link_design {top}\n" + constrain(sdc) + "unset_timing_derate\n" +
                            PORT_TIMES_TCL + f"port_times {tcl_path(model_out)}\n")
    run_session(flat_tool, flat_script, work / f"flat_{label}.log", timeout)
    run_session("sta", model_script, work / f"model_{label}.log", timeout)
    return read_port_times(flat_out), read_port_times(model_out)


def flat_reread(preamble):
    # An SDC that has asked for arrivals keeps each net's reduced load model, which its later loads do not reach.
    return "\n".join(line for line in preamble.splitlines() if line.startswith("read_spef")) + "\n"


def check_timing(views, results, work, timeout):
    problems = []
    largest = (0.0, "-")
    sdc = ROOT / "constraints" / "func.sdc"
    left_out = bounded_ports(views / "askeaton_func.sdc")
    print(f"timing: the Liberty views in a wrapper netlist against the flat block with its SPEF, both with "
          f"constraints/func.sdc less its driving cell and derates, which the views leave out")
    if left_out:
        print(f"timing: not compared: {' '.join(sorted(left_out))}, bounded by set_max_delay -ignore_clock_latency, "
              f"which no check arc against the clock can hold")
    for corner, (cells, memories, _) in CORNERS.items():
        libraries = [FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / f"sg13g2_stdcell_{cells}.lib"]
        libraries += [PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" / f"{memory}_{memories}.lib"
                      for memory in MEMORIES]
        for library in libraries:
            if not library.is_file():
                raise ViewError(f"missing {library}")
        spef = views / f"askeaton_{corner}.spef"
        preamble = "".join(f"read_liberty {tcl_path(library)}\n" for library in libraries)
        preamble += f"read_db {tcl_path(results / '6_final.odb')}\nread_spef {tcl_path(spef)}\n"
        start = time.time()
        flat, model = compare_corner(corner, "openroad", preamble, views / f"askeaton_{corner}.lib",
                                     views / "askeaton.v", sdc, work, timeout)
        found, worst = compare_times(corner, flat, model, left_out)
        problems += found
        largest = max(largest, worst, key=lambda item: abs(item[0]))
        print(f"{corner}: timed in {time.time() - start:.0f} s")
    print(f"timing: worst difference {largest[0] * 1000:+.1f} ps ({largest[1]}), "
          f"tolerance {TOLERANCE_NS * 1000:.0f} ps")
    return problems


def check_views(views, results, signoff_parasitics, work, timeout):
    missing = [name for name in VIEW_FILES if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        raise ViewError(f"missing or empty in {views}: {' '.join(missing)}")
    work.mkdir(parents=True, exist_ok=True)
    problems = check_lef(views / "askeaton.lef", results / "6_final.def")
    problems += check_spef(views, signoff_parasitics)
    problems += check_timing(views, results, work, timeout)
    return problems


# self-test on a small block of its own

SELFTEST_NETLIST = """module probe (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input [1:0] b;
  output y;
  wire clk_buf, a_buf, b0_buf, b1_buf, sum, q1, q2, product;
  sg13g2_buf_4 clock_root (.A(clk), .X(clk_buf));
  sg13g2_buf_1 a_in (.A(a), .X(a_buf));
  sg13g2_buf_1 b0_in (.A(b[0]), .X(b0_buf));
  sg13g2_buf_1 b1_in (.A(b[1]), .X(b1_buf));
  sg13g2_nand2_1 first_gate (.A(a_buf), .B(b0_buf), .Y(sum));
  sg13g2_dfrbpq_1 first (.CLK(clk_buf), .D(sum), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 second (.CLK(clk_buf), .D(b1_buf), .RESET_B(rst_n), .Q(q2));
  sg13g2_nand2_1 second_gate (.A(q1), .B(q2), .Y(product));
  sg13g2_buf_4 y_out (.A(product), .X(y));
endmodule
"""

SELFTEST_SDC = """create_clock -name clk -period 2.0 [get_ports {clk}]
set_clock_uncertainty -setup 0.10 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_delay 0.5 -clock clk [get_ports {a b[0] b[1]}]
set_output_delay 0.5 -clock clk [get_ports {y}]
set_load 0.010 [get_ports {y}]
set_input_delay 0.0 -clock clk [get_ports {rst_n}]
set_max_delay -ignore_clock_latency -from [list [get_ports {rst_n}]] 2.0
set_false_path -hold -from [get_ports {rst_n}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""

SELFTEST_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO probe
  FOREIGN probe 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1000 ;
    PORT
      LAYER Metal2 ;
        RECT  10.46 0 10.66 1 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5000 ;
    PORT
      LAYER Metal3 ;
        RECT  39.32 15.02 40.32 15.22 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  5.08 2 8.28 28 ;
        RECT  25.08 2 28.28 28 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 40.32 30.24 ;
  END
END probe
END LIBRARY
"""

SELFTEST_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 -13000 ) ( 1600 13000 )
        + LAYER TopMetal1 ( 18400 -13000 ) ( 21600 13000 )
        + FIXED ( 6680 15000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 10560 500 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 39820 15120 ) N ;
END PINS
END DESIGN
"""


def expect(label, should_pass, action):
    try:
        problems = action()
        error = None
    except ViewError as exception:
        problems, error = [], str(exception)
    failed = bool(problems) or error is not None
    for line in problems[:3] + ([f"error: {error}"] if error else []):
        print(f"  {label}: {line}")
    if failed == should_pass:
        print(f"selftest {label}: {'failed' if failed else 'passed'}, unexpectedly")
        return False
    print(f"selftest {label}: {'passed' if should_pass else 'failed'}, as it should")
    return True


def selftest(timeout):
    with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
        work = Path(folder)
        (work / "probe.def").write_text(SELFTEST_DEF)
        (work / "good.lef").write_text(SELFTEST_LEF)
        (work / "moved.lef").write_text(SELFTEST_LEF.replace("RECT  10.46 0 10.66 1 ;", "RECT  10.94 0 11.14 1 ;"))
        stray = SELFTEST_LEF.replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    SPACING 1 ;\n", 1)
        (work / "stray.lef").write_text(stray)
        (work / "probe.v").write_text(SELFTEST_NETLIST)
        (work / "probe.sdc").write_text(SELFTEST_SDC)

        library = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
        model = work / "probe_typ.lib"
        writer = work / "write_model.tcl"
        writer.write_text(f"read_liberty {tcl_path(library)}\n"
                          f"read_verilog {tcl_path(work / 'probe.v')}\n"
                          "link_design probe\n" + constrain(work / "probe.sdc") +
                          f"write_timing_model -library_name probe_typ -cell_name probe {tcl_path(model)}\n")
        run_session("sta", writer, work / "write_model.log", timeout)
        # the hold arc of input a, for a rising input only, 30 ps longer
        text = model.read_text()
        pin = text.find('pin("a")')
        start = text.find("timing_type : hold_rising;", pin)
        if pin < 0 or start < 0:
            raise ViewError("the self-test found no hold arc at input a of its model")
        match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, start)
        value = f"{float(match.group(1)) + 0.03:.5f}"
        changed = text[:match.start(1)] + value + text[match.end(1):]
        (work / "changed_typ.lib").write_text(changed)

        preamble = f"read_liberty {tcl_path(library)}\nread_verilog {tcl_path(work / 'probe.v')}\nlink_design probe\n"

        def timing(lib):
            def action():
                flat, wrapper = compare_corner("typ", "sta", preamble, lib, work / "probe.v", work / "probe.sdc", work,
                                               timeout)
                return compare_times("typ", flat, wrapper, bounded_ports(work / "probe.sdc"))[0]
            return action

        results = [
            expect("good lef", True, lambda: check_lef(work / "good.lef", work / "probe.def")),
            expect("lef with a pin moved", False, lambda: check_lef(work / "moved.lef", work / "probe.def")),
            expect("lef with an unknown line", False, lambda: check_lef(work / "stray.lef", work / "probe.def")),
            expect("missing lef", False, lambda: check_lef(work / "absent.lef", work / "probe.def")),
            expect("good liberty", True, timing(model)),
            expect("liberty with one hold arc 30 ps longer", False, timing(work / "changed_typ.lib")),
        ]
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of askeaton against its final layout "
                                                 "and its flat timing.")
    parser.add_argument("--views", type=Path, default=VIEWS, help="folder of the views (default build/views)")
    parser.add_argument("--results", type=Path, default=RESULTS, help="folder of the final database and DEF")
    parser.add_argument("--signoff-parasitics", type=Path, default=SIGNOFF_PARASITICS,
                        help="sign-off's parasitics folder, whose SPEF files the views must equal")
    parser.add_argument("--work", type=Path, help="folder for the timing sessions and their logs "
                                                  "(default VIEWS/check)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each timing session")
    parser.add_argument("--selftest", action="store_true",
                        help="check a small block of the script's own, then bad copies of its views")
    args = parser.parse_args()

    if args.selftest:
        try:
            passed = selftest(args.timeout)
        except ViewError as error:
            print(f"selftest: FAIL: {error}")
            return 1
        print("selftest: PASS" if passed else "selftest: FAIL")
        return 0 if passed else 1

    try:
        problems = check_views(args.views.resolve(), args.results.resolve(), args.signoff_parasitics.resolve(),
                               (args.work or args.views / "check").resolve(), args.timeout)
    except ViewError as error:
        print(f"check_views: FAIL: {error}")
        return 1
    for problem in problems:
        print(f"  {problem}")
    print(f"check_views: {'FAIL, ' + str(len(problems)) + ' differences' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
