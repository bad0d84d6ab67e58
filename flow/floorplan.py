import json
import math
import sys

import odb

# outline frozen with the RTL at 53% planned utilization and 1.5:1 (Physical design, Outline); a netlist that no
# longer fits it stops the plan
CORE_WIDTH = 2075.52
CORE_HEIGHT = 1383.48
UTILIZATION = 0.53
MAX_UTILIZATION = 0.545
MIN_STRIP_WIDTH = 300.0
BAND_DENSITY = 0.50

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VERTICAL_PITCH = 0.48
HORIZONTAL_PITCH = 0.42
MARGIN_X = 10.08
MARGIN_Y = 11.34
CHANNEL = 40.0
# routing channels: about 350 nets cross the stacked rows 2 and 3 between the bands (run 04), and need
# vertical tracks beside each memory; no cell row is left in a channel
MACRO_GAP = 80.64
EAST_CHANNEL = MACRO_GAP / 2

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# rows from north to south, macros west to east, with the posterior memories back to back between the decoder in
# band 1 and the detector in band 2
ROWS = [
    {"row": 1, "macros": ["E0", "E1"], "orient": "R0"},
    {"row": 2, "macros": ["P0", "P1"], "orient": "MX"},
    {"row": 3, "macros": ["P2", "P3"], "orient": "R0"},
    {"row": 4, "macros": ["S", "E2"], "orient": "MX"},
]
MACRO_MASTERS = {
    "S": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    **{f"P{i}": "RM_IHPSG13_2P_256x32_c2_bm_bist" for i in range(4)},
    **{f"E{i}": "RM_IHPSG13_2P_256x32_c2_bm_bist" for i in range(3)},
}

# where each unit's logic lives
UNIT_REGIONS = {
    "u_dec_top": "band1",
    "u_loop_ctrl": "band1",
    "E0": "band1",
    "E1": "band1",
    "P0": "band1",
    "P1": "band1",
    "u_det_top": "band2",
    "S": "band2",
    "P2": "band2",
    "P3": "band2",
    "E2": "band2",
    "u_regfile": "strip",
    "u_smp_buffer": "strip",
}

# pins by edge in order, west and east from south to north, north and south from west to east
SAMPLE_PINS = ["smp_ready", "smp_valid", "smp_last"] + [f"smp_data[{i}]" for i in range(16)]
DECODED_PINS = ["dec_ready", "dec_valid", "dec_last"] + [f"dec_data[{i}]" for i in range(16)]
REGISTER_PINS = (
    [f"s_axi_awaddr[{i}]" for i in range(8)]
    + ["s_axi_awvalid", "s_axi_awready"]
    + [f"s_axi_wdata[{i}]" for i in range(32)]
    + [f"s_axi_wstrb[{i}]" for i in range(4)]
    + ["s_axi_wvalid", "s_axi_wready"]
    + [f"s_axi_bresp[{i}]" for i in range(2)]
    + ["s_axi_bvalid", "s_axi_bready"]
    + [f"s_axi_araddr[{i}]" for i in range(8)]
    + ["s_axi_arvalid", "s_axi_arready"]
    + [f"s_axi_rdata[{i}]" for i in range(32)]
    + [f"s_axi_rresp[{i}]" for i in range(2)]
    + ["s_axi_rvalid", "s_axi_rready", "irq"]
)
TEST_PINS = (
    [f"scan_in[{i}]" for i in range(8)]
    + ["scan_en", "scan_mode", "cfg_rst_n", "cfg_clk", "core_clk", "core_rst_n"]
    + [f"scan_out[{i}]" for i in range(8)]
)
PIN_PITCH = {"west": 10, "east": 10, "north": 4, "south": 8}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def grid(value):
    return round(round(value / 0.005) * 0.005, 3)


def unit_of(name):
    for separator in ("/", "."):
        head = name.split(separator, 1)[0]
        if head in UNIT_REGIONS:
            return head
    return "top"


def constant_loads(tie):
    loads = 0
    pending = [iterm.getNet() for iterm in tie.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf_"):
                pending += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
            else:
                loads += 1
    return loads


def read_netlist(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units_per_micron = block.getDbUnitsPerMicron()
    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master

    def area(master):
        return master.getWidth() * master.getHeight() / units_per_micron**2

    macros = {}
    units = {}
    totals = {"cells": 0, "area": 0.0, "logic_cells": 0, "logic_area": 0.0, "flops": 0, "scan_area": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros[inst.getName()] = {
                "master": name,
                "width": master.getWidth() / units_per_micron,
                "height": master.getHeight() / units_per_micron,
            }
            continue
        cell_area = area(master)
        unit = units.setdefault(unit_of(inst.getName()), {"cells": 0, "area": 0.0, "logic_cells": 0,
                                                          "logic_area": 0.0, "flops": 0, "scan_area": 0.0})
        for record in (unit, totals):
            record["cells"] += 1
            record["area"] += cell_area
        if name.startswith("sg13g2_tie"):
            # the flow gives every constant load its own tie cell
            loads = constant_loads(inst)
            for record in (unit, totals):
                record["logic_cells"] += loads
                record["logic_area"] += loads * cell_area
                record["scan_area"] += loads * cell_area
            continue
        if name.startswith("sg13g2_buf_"):
            continue
        scan_area = cell_area
        if name in SCAN_TWINS:
            scan_area = area(masters[SCAN_TWINS[name]])
        for record in (unit, totals):
            record["logic_cells"] += 1
            record["logic_area"] += cell_area
            record["scan_area"] += scan_area
            record["flops"] += name in SCAN_TWINS
    return macros, units, totals


def plan_outline(macros, totals):
    missing = sorted(set(MACRO_MASTERS) - {name.split(".")[0].split("/")[0] for name in macros})
    if missing:
        sys.exit(f"floorplan: memories missing from the netlist: {missing}")
    macro_area = sum(macro["width"] * macro["height"] for macro in macros.values())
    core_area = CORE_WIDTH * CORE_HEIGHT
    utilization = (totals["scan_area"] + macro_area) / core_area
    if utilization > MAX_UTILIZATION:
        sys.exit(f"floorplan: the netlist fills {utilization:.3f} of the frozen core, above {MAX_UTILIZATION}; "
                 f"the outline must be set again")
    return macro_area, utilization, CORE_WIDTH, CORE_HEIGHT


def place_rows(macros, width, height, units):
    by_name = {}
    for instance, macro in macros.items():
        by_name[instance.split(".")[0].split("/")[0]] = dict(macro, instance=instance)
    for name, master in MACRO_MASTERS.items():
        if by_name[name]["master"] != master:
            sys.exit(f"floorplan: {name} is a {by_name[name]['master']}, expected {master}")
    if ROWS[0]["orient"] != "R0" or ROWS[-1]["orient"] != "MX":
        sys.exit("floorplan: the rows on the core edges must face inwards")

    left, bottom = MARGIN_X, MARGIN_Y
    right, top = left + width, bottom + height

    # each row ends one routing channel short of the east core edge
    placed = {}
    for row in ROWS:
        x = right - EAST_CHANNEL
        for name in reversed(row["macros"]):
            x -= by_name[name]["width"]
            placed[name] = {"x": grid(x), "orient": row["orient"], "row": row["row"]}
            x -= MACRO_GAP
        row["height"] = max(by_name[name]["height"] for name in row["macros"])
        row["west"] = min(placed[name]["x"] for name in row["macros"])
    strip_east = min(item["x"] for item in placed.values())
    strip_width = strip_east - left
    if strip_width < MIN_STRIP_WIDTH:
        sys.exit(f"floorplan: west strip only {strip_width:.0f} um wide")

    # a band between two rows holds logic when a pin edge faces it, else the rows stand back to back
    bands = []
    for upper, lower in zip(ROWS, ROWS[1:]):
        edges = (upper["orient"] == "R0") + (lower["orient"] == "MX")
        bands.append({"upper": upper["row"], "lower": lower["row"], "edges": edges,
                      "west": max(upper["west"], lower["west"])})
    logic_bands = [band for band in bands if band["edges"]]
    for number, band in enumerate(logic_bands, 1):
        band["name"] = f"band{number}"

    # Every band but the last is sized for its own units at BAND_DENSITY, so that no room is left in it for the
    # detector, which the placer would otherwise spread into any band next to the strip. The last band and the
    # strip take the rest.
    for band in logic_bands[:-1]:
        need = sum(units.get(name, {}).get("scan_area", 0.0)
                   for name, region in UNIT_REGIONS.items() if region == band["name"])
        band_width = right - band["west"]
        band["height"] = max(need / BAND_DENSITY / band_width + band["edges"] * CHANNEL,
                             band["edges"] * CHANNEL + 10 * ROW_HEIGHT)

    # rows from the top down, back-to-back pairs with the gap that puts both outer edges on the row grid
    ys = {ROWS[0]["row"]: top - ROWS[0]["height"], ROWS[-1]["row"]: bottom}
    gaps = {}
    index = 1
    while index < len(ROWS) - 1:
        above = bands[index - 1]
        ceiling = ys[ROWS[index - 1]["row"]] - above.get("height", 0.0)
        row = ROWS[index]
        if bands[index]["edges"] == 0:
            partner = ROWS[index + 1]
            pair = row["height"] + partner["height"]
            gap = grid(snap_up(pair, ROW_HEIGHT) - pair)
            gaps[bands[index]["upper"]] = gap
            lower_y = bottom + snap_down(ceiling - pair - gap - bottom, ROW_HEIGHT)
            ys[partner["row"]] = lower_y
            ys[row["row"]] = lower_y + partner["height"] + gap
            index += 2
        else:
            ys[row["row"]] = bottom + snap_down(ceiling - row["height"] - bottom, ROW_HEIGHT)
            index += 1
    for name, item in placed.items():
        item["y"] = grid(ys[item["row"]])
        item["width"] = by_name[name]["width"]
        item["height"] = by_name[name]["height"]
        item["master"] = by_name[name]["master"]
        item["instance"] = by_name[name]["instance"]
        item["pin_edge"] = "bottom" if item["orient"] == "R0" else "top"
    heights = {row["row"]: row["height"] for row in ROWS}
    regions = {}
    for band in logic_bands:
        low, high = ys[band["lower"]] + heights[band["lower"]], ys[band["upper"]]
        if high - low < band["edges"] * CHANNEL + 10 * ROW_HEIGHT:
            sys.exit(f"floorplan: {band['name']} too low for its channels")
        regions[band["name"]] = [grid(low), grid(high), band["west"]]
    return placed, {
        "left": left, "bottom": bottom, "right": right, "top": top,
        "strip_east": strip_east, "strip_width": strip_width,
        "back_gaps": gaps, "bands": regions,
    }


def channels(placed):
    soft = []
    for row in ROWS:
        names = row["macros"]
        for index, name in enumerate(names):
            item = placed[name]
            x0, x1 = item["x"], item["x"] + item["width"]
            if index + 1 < len(names):
                x1 = placed[names[index + 1]]["x"]
            if item["pin_edge"] == "bottom":
                y0, y1 = item["y"] - CHANNEL, item["y"]
            else:
                y0, y1 = item["y"] + item["height"], item["y"] + item["height"] + CHANNEL
            soft.append([grid(x0), grid(y0), grid(x1), grid(y1)])
    return soft


def place_pins(outline, die):
    pins = {}

    def spread(names, edge, centre, low, high):
        pitch = PIN_PITCH[edge] * (HORIZONTAL_PITCH if edge in ("west", "east") else VERTICAL_PITCH)
        grid_step = HORIZONTAL_PITCH if edge in ("west", "east") else VERTICAL_PITCH
        span = pitch * (len(names) - 1)
        start = snap_down(min(max(centre - span / 2, low), high - span), grid_step)
        if start < low or start + span > high:
            sys.exit(f"floorplan: {len(names)} pins do not fit the {edge} edge")
        for index, name in enumerate(names):
            position = round(start + index * pitch, 3)
            if edge == "west":
                pins[name] = {"edge": edge, "layer": "Metal3", "x": 0.0, "y": position}
            elif edge == "east":
                pins[name] = {"edge": edge, "layer": "Metal3", "x": die[2], "y": position}
            elif edge == "north":
                pins[name] = {"edge": edge, "layer": "Metal2", "x": position, "y": die[3]}
            else:
                pins[name] = {"edge": edge, "layer": "Metal2", "x": position, "y": 0.0}

    # samples beside S, decoded bits beside the outer loop
    samples = outline["bands"][UNIT_REGIONS["S"]]
    spread(SAMPLE_PINS, "west", (samples[0] + samples[1]) / 2, outline["bottom"], outline["top"])
    decoded = outline["bands"][UNIT_REGIONS["u_loop_ctrl"]]
    spread(DECODED_PINS, "east", (decoded[0] + decoded[1]) / 2, decoded[0] + 2 * ROW_HEIGHT,
           decoded[1] - 2 * ROW_HEIGHT)
    strip = (outline["left"], outline["strip_east"])
    spread(REGISTER_PINS, "north", sum(strip) / 2, strip[0], strip[1])
    spread(TEST_PINS, "south", sum(strip) / 2, strip[0], strip[1])
    return pins


def densities(units, placed, outline, soft):
    bands = outline["bands"]
    last = sorted(bands)[-1]
    need = {name: 0.0 for name in bands}
    for name, unit in units.items():
        region = UNIT_REGIONS.get(name, "strip")
        need[last if region == "strip" else region] += unit["scan_area"]
    right = outline["right"]
    core = (right - outline["left"]) * (outline["top"] - outline["bottom"])
    macro_area = sum(item["width"] * item["height"] for item in placed.values())
    free = {}
    for name, (low, high, west) in bands.items():
        if name == last:
            continue
        channels = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in soft if low - 1 <= y0 and y1 <= high + 1)
        free[name] = (right - west) * (high - low) - channels
    channel_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in soft)
    free[last] = core - macro_area - channel_area - sum(free.values())
    return {name: {"density": need[name] / free[name], "free_um2": free[name], "cells_um2": need[name]}
            for name in bands}


def tcl_list(values):
    return "{" + " ".join(f"{value:g}" if isinstance(value, float) else str(value) for value in values) + "}"


def write_tcl(path, source, die, core, placed, soft, pins):
    lines = [f"# generated by flow/floorplan.py from {source}", ""]
    lines.append(f"set ::plan_die_area {tcl_list(die)}")
    lines.append(f"set ::plan_core_area {tcl_list(core)}")
    lines.append("set ::plan_macros [dict create]")
    for name, item in sorted(placed.items()):
        lines.append(f"dict set ::plan_macros {item['instance']} "
                     f"{{master {item['master']} x {item['x']:g} y {item['y']:g} orient {item['orient']}}}")
    lines.append("set ::plan_soft_blockages {" + " ".join(tcl_list(box) for box in soft) + "}")
    lines.append(f"set ::plan_row_halo {MACRO_GAP / 2:g}")
    lines.append("set ::plan_pins [dict create]")
    for name, pin in pins.items():
        lines.append(f"dict set ::plan_pins {{{name}}} {{layer {pin['layer']} x {pin['x']:g} y {pin['y']:g} "
                     f"edge {pin['edge']}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan.py SYNTH_ODB PLAN_TCL PLAN_JSON")
    source, tcl_path, json_path = sys.argv[1:]
    macros, units, totals = read_netlist(source)
    macro_area, utilization, width, height = plan_outline(macros, totals)
    placed, outline = place_rows(macros, width, height, units)
    soft = channels(placed)
    die = [0.0, 0.0, round(width + 2 * MARGIN_X, 3), round(height + 2 * MARGIN_Y, 3)]
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 3), round(MARGIN_Y + height, 3)]
    pins = place_pins(outline, die)
    density = densities(units, placed, outline, soft)
    write_tcl(tcl_path, source, die, core, placed, soft, pins)
    plan = {
        "source": source,
        "utilization": utilization,
        "frozen_utilization": UTILIZATION,
        "channel_um": CHANNEL,
        "macro_gap_um": MACRO_GAP,
        "east_channel_um": EAST_CHANNEL,
        "margin_um": [MARGIN_X, MARGIN_Y],
        "cells": totals,
        "units": units,
        "macro_area_um2": macro_area,
        "die": die,
        "core": core,
        "core_width_um": width,
        "core_height_um": height,
        "outline": outline,
        "rows": ROWS,
        "macros": placed,
        "soft_blockages": soft,
        "row_halo_um": MACRO_GAP / 2,
        "pins": pins,
        "densities": density,
    }
    with open(json_path, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"floorplan: core {width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2, frozen), "
          f"planned utilization {utilization:.3f} (limit {MAX_UTILIZATION}), "
          f"scan-inserted cells {totals['scan_area'] / 1e6:.3f} mm2, memories {macro_area / 1e6:.3f} mm2, "
          f"strip {outline['strip_width']:.1f} um")
    for name, (low, high, west) in outline["bands"].items():
        print(f"floorplan: {name} y {low:.2f} to {high:.2f} ({high - low:.1f} um) from x {west:.2f}, "
              f"density {density[name]['density']:.3f}")


main()
