#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

EDGES = ["west", "east", "north", "south"]

# port classes of the antenna table, first match wins
CLASSES = [
    ("clocks", lambda name: name in ("core_clk", "cfg_clk")),
    ("resets", lambda name: name in ("core_rst_n", "cfg_rst_n")),
    ("sample stream", lambda name: name.startswith("smp_")),
    ("decoded stream", lambda name: name.startswith("dec_")),
    ("register interface", lambda name: name.startswith("s_axi_") or name == "irq"),
    ("test", lambda name: name.startswith("scan_")),
]

# DEF orientations as (x, y) -> (a x + b y, c x + d y); FW and FE are left out and stop the table
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
}


class DefError(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        line = line.split("#", 1)[0]
        # section ends carry no semicolon
        if not "".join(text).strip() and line.split()[:1] == ["END"]:
            yield line.split()
            continue
        text.append(line)
        if ";" in line:
            joined = " ".join(text)
            text = []
            for part in joined.split(";")[:-1]:
                if part.strip():
                    yield part.split()
    if " ".join(text).strip():
        raise DefError(f"unterminated statement: {' '.join(text).strip()[:80]}")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at {' '.join(tokens[index:index + 4])}")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_pin(tokens, scale):
    if tokens[0] != "-":
        raise DefError(f"pin statement does not begin with '-': {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "ports": [], "special": False}
    index = 2
    port = None
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = point(tokens, index)
            x1, y1, index = point(tokens, index)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise DefError(f"{pin['name']}: placement without a shape")
            x, y, index = point(tokens, index)
            orient = tokens[index]
            if orient not in ORIENTATIONS:
                raise DefError(f"{pin['name']}: orientation {orient} is not read by this generator")
            index += 1
            port["origin"] = (x, y, orient)
        else:
            # polygons, vias and ground-sensitivity are not used by this block, so they stop the table
            raise DefError(f"{pin['name']}: '+ {keyword}' is not read by this generator")

    placed = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise DefError(f"{pin['name']}: port without a placement")
        x, y, orient = port["origin"]
        a, b, c, d = ORIENTATIONS[orient]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x0, y0), (x1, y1))]
            xs = sorted(corner[0] for corner in corners)
            ys = sorted(corner[1] for corner in corners)
            placed.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    if not placed:
        raise DefError(f"{pin['name']}: no shape")
    pin["shapes"] = placed
    return pin


def read_def(path):
    scale = None
    die = None
    pins = []
    section = None
    design = None
    with open(path) as handle:
        for tokens in statements(handle):
            if section == "PINS":
                if tokens[:2] == ["END", "PINS"]:
                    break
                pins.append(parse_pin(tokens, scale))
                continue
            if tokens[0] == "DESIGN":
                design = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                points = []
                index = 1
                while index < len(tokens):
                    x, y, index = point(tokens, index)
                    points.append((x, y))
                if len(points) != 2:
                    raise DefError("die area is not a rectangle")
                die = [value / scale for value in (*points[0], *points[1])]
            elif tokens[0] == "PINS":
                if scale is None or die is None:
                    raise DefError("PINS comes before UNITS or DIEAREA")
                section = "PINS"
                expected = int(tokens[1])
        else:
            raise DefError("no complete PINS section")
    if len(pins) != expected:
        raise DefError(f"PINS announces {expected} pins, {len(pins)} read")
    return design, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touches = []
    if abs(x0 - die[0]) < 1e-6:
        touches.append("west")
    if abs(x1 - die[2]) < 1e-6:
        touches.append("east")
    if abs(y1 - die[3]) < 1e-6:
        touches.append("north")
    if abs(y0 - die[1]) < 1e-6:
        touches.append("south")
    return touches


def um(value):
    return f"{value:.2f}"


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def signal_pins(die, pins):
    found = []
    for pin in pins:
        if pin["special"] or pin.get("use") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"{pin['name']}: {len(pin['shapes'])} shapes, the table takes one")
        shape = pin["shapes"][0]
        edges = edge_of(shape, die)
        if len(edges) != 1:
            raise DefError(f"{pin['name']}: touches {edges or 'no edge'} of the die")
        layer, x0, y0, x1, y1 = shape
        found.append({
            "name": pin["name"], "direction": pin.get("direction", "").lower(), "edge": edges[0], "layer": layer,
            "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
            # width along the edge by depth into the block
            "size": (y1 - y0, x1 - x0) if edges[0] in ("west", "east") else (x1 - x0, y1 - y0),
        })
    if not found:
        raise DefError("no signal pin")
    found.sort(key=lambda pin: (EDGES.index(pin["edge"]),
                                pin["y"] if pin["edge"] in ("west", "east") else pin["x"]))
    return found


def pitches(positions):
    steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
    if not steps:
        return "none"
    if len(steps) == 1:
        return um(steps[0])
    return f"{um(steps[0])} to {um(steps[-1])}"


def outline_block(die, pins):
    rows = [
        ["origin, lower left corner (um)", f"{um(die[0])}, {um(die[1])}"],
        ["upper right corner (um)", f"{um(die[2])}, {um(die[3])}"],
        ["size (um)", f"{um(die[2] - die[0])} by {um(die[3] - die[1])}"],
        ["area (mm2)", f"{(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.4f}"],
        ["signal pins", str(sum(1 for pin in pins if pin.get("use") not in ("POWER", "GROUND")))],
        ["supply pins", str(sum(1 for pin in pins if pin.get("use") in ("POWER", "GROUND")))],
    ]
    return table(["item", "figure"], rows)


def pins_block(signals):
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        if not on_edge:
            continue
        along = "y" if edge in ("west", "east") else "x"
        positions = [pin[along] for pin in on_edge]
        layers = sorted({pin["layer"] for pin in on_edge})
        sizes = sorted({f"{um(pin['size'][0])} by {um(pin['size'][1])}" for pin in on_edge})
        rows.append([edge, ", ".join(layers), str(len(on_edge)), f"``{on_edge[0]['name']}``",
                     f"``{on_edge[-1]['name']}``", f"{along} {um(positions[0])} to {um(positions[-1])}",
                     pitches(positions), ", ".join(sizes)])
    return table(["edge", "layer", "pins", "first", "last", "centres (um)", "pitch (um)", "pin (um)"], rows)


def pin_list_block(signals):
    rows = [[f"``{pin['name']}``", pin["direction"], pin["edge"], pin["layer"], um(pin["x"]), um(pin["y"])]
            for pin in signals]
    return table(["port", "direction", "edge", "layer", "x (um)", "y (um)"], rows)


def supply_block(pins):
    rows = []
    for pin in pins:
        if pin.get("use") not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        upright = [shape for shape in pin["shapes"] if shape[4] - shape[2] > shape[3] - shape[1]]
        if len(upright) != len(pin["shapes"]):
            raise DefError(f"{pin['name']}: not every strap runs north to south")
        centres = sorted((shape[1] + shape[3]) / 2 for shape in upright)
        widths = sorted({round(shape[3] - shape[1], 3) for shape in upright})
        low = min(shape[2] for shape in upright)
        high = max(shape[4] for shape in upright)
        rows.append([f"``{pin['name']}``", ", ".join(layers), ", ".join(um(width) for width in widths),
                     pitches(centres), str(len(centres)), f"x {um(centres[0])}", f"x {um(centres[-1])}",
                     f"y {um(low)} to {um(high)}"])
    if not rows:
        raise DefError("no supply pin")
    return table(["net", "layer", "width (um)", "pitch (um)", "count", "westmost centre", "eastmost centre",
                  "extent"], rows)


def read_lef_antenna(path):
    found = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                current = found.setdefault(words[1], {"direction": None, "GATE": None, "DIFF": None})
            elif current is None:
                continue
            elif words[0] == "DIRECTION":
                current["direction"] = words[1].lower()
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                kind = "GATE" if "GATE" in words[0] else "DIFF"
                current[kind] = max(current[kind] or 0.0, float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] in found:
                current = None
    if not found:
        raise DefError(f"{path}: no PIN")
    return found


def antenna_block(lef_pins, signals):
    names = {pin["name"] for pin in signals}
    missing = sorted(names - set(lef_pins))
    if missing:
        raise DefError(f"pins of the DEF missing from the abstract: {missing[:5]}")
    groups = {}
    for name in sorted(names):
        label = next((label for label, test in CLASSES if test(name)), None)
        if label is None:
            raise DefError(f"{name}: no port class")
        groups.setdefault((label, lef_pins[name]["direction"]), []).append(name)

    def largest(names_in_group, kind):
        values = [(lef_pins[name][kind], name) for name in names_in_group if lef_pins[name][kind] is not None]
        if not values:
            return "none"
        best = values[0]
        for value in values[1:]:
            if value[0] > best[0]:
                best = value
        return f"{best[0]:.4f} (``{best[1]}``)"

    rows = []
    for label, _ in CLASSES:
        for direction in ("input", "output"):
            group = groups.get((label, direction))
            if not group:
                continue
            bare = sum(1 for name in group if lef_pins[name]["GATE"] is None and lef_pins[name]["DIFF"] is None)
            rows.append([label, direction, str(len(group)), largest(group, "GATE"), largest(group, "DIFF"),
                         str(bare)])
    return table(["ports", "direction", "pins", "largest gate area (um2)", "largest diffusion area (um2)",
                  "without either"], rows)


def shell_lines(command, width=110):
    groups = []
    for word in command.split(" "):
        if word.startswith("--") or not groups:
            groups.append([word])
        else:
            groups[-1].append(word)
    lines = ["   "]
    for group in groups:
        text = " ".join(group)
        if lines[-1].strip() and len(lines[-1]) + len(text) + 3 > width:
            lines[-1] += " \\"
            lines.append("       ")
        lines[-1] += (" " if lines[-1].strip() else "") + text
    return lines


def wrap(name, lines, command):
    return [f".. begin generated {name}", ".. written by", *shell_lines(command), ""] + lines + \
        ["", f".. end generated {name}"]


def update(path, blocks):
    text = Path(path).read_text()
    for name, lines in blocks.items():
        pattern = re.compile(rf"^\.\. begin generated {re.escape(name)}\n.*?^\.\. end generated {re.escape(name)}\n",
                             re.S | re.M)
        if len(pattern.findall(text)) != 1:
            raise DefError(f"{path}: needs exactly one block '{name}' between its begin and end comments")
        text = pattern.sub(lambda _: "\n".join(lines) + "\n", text)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Pin, outline and supply tables of the integration notes from "
                                                 "the final DEF, and antenna figures from the abstract LEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--lef", help="abstract LEF of the same layout, for the antenna table")
    parser.add_argument("--run", required=True, help="run number that made the layout, named in the tables")
    parser.add_argument("--update", metavar="RST", help="replace the generated blocks in this document")
    args = parser.parse_args()
    command = "python3 scripts/pin_table.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])

    try:
        design, die, pins = read_def(args.def_path)
        if design != "askeaton":
            raise DefError(f"DEF design is {design}, not askeaton")
        signals = signal_pins(die, pins)
        blocks = {
            "outline": wrap("outline", outline_block(die, pins), command),
            "pins": wrap("pins", pins_block(signals), command),
            "pin list": wrap("pin list", pin_list_block(signals), command),
            "supply": wrap("supply", supply_block(pins), command),
        }
        if args.lef:
            blocks["antenna"] = wrap("antenna", antenna_block(read_lef_antenna(args.lef), signals), command)
        for name in blocks:
            source = "abstract LEF" if name == "antenna" else "final DEF"
            blocks[name][-2:-2] = ["", f"Generated from the {source} of run {args.run}."]
        tables = "outline, pin, supply and antenna tables" if args.lef else "outline, pin and supply tables"
        blocks["outline"][-2:-2] = ["", f"The {tables} of these notes are written by this command::", ""] + \
            shell_lines(command)
        if args.update:
            update(args.update, blocks)
        else:
            for lines in blocks.values():
                print("\n".join(lines) + "\n")
    except (DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_table: {error}")
    print(f"pin_table: {len(signals)} signal pins, die {um(die[2])} by {um(die[3])} um", file=sys.stderr)


if __name__ == "__main__":
    main()
