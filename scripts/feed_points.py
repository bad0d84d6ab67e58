#!/usr/bin/env python3
import argparse
import math
import re
import shlex
import sys
from pathlib import Path

from pin_table import DefError, read_def

BEGIN = "# begin generated feed points"
END = "# end generated feed points"


def crossings(die, pins, pitch):
    # chip straps a pitch apart, centred on the die, none more than half a pitch from its edges
    count = math.ceil(die[3] / pitch - 1e-9)
    first = (die[3] - (count - 1) * pitch) / 2
    rows = [round(first + index * pitch, 3) for index in range(count)]
    sources = {}
    for pin in pins:
        if pin.get("use") not in ("POWER", "GROUND"):
            continue
        points = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer != "TopMetal1" or y1 - y0 < x1 - x0:
                raise DefError(f"{pin['name']}: a supply shape is not an upright TopMetal1 strap")
            for row in rows:
                if not y0 <= row <= y1:
                    raise DefError(f"{pin['name']}: strap at x {(x0 + x1) / 2:.2f} does not reach y {row}")
                points.append((round((x0 + x1) / 2, 3), row))
        sources[pin["name"]] = sorted(points)
    if sorted(sources) != ["VDD", "VSS"]:
        raise DefError(f"supply pins {sorted(sources)}, expected VDD and VSS")
    return rows, sources


def block(command, pitch, rows, sources):
    lines = [BEGIN, f"# written by {command}",
             f"# chip TopMetal2 straps every {pitch:.2f} um (integration notes, section Supply), one feed point at",
             "# each crossing with a block strap of the same net", "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        for row in rows:
            line = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in points if y == row)
            lines.append(f"  {line},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Feed points of the static drop check at the crossings of the "
                                                 "chip's TopMetal2 straps with the block's TopMetal1 supply pins.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--pitch", type=float, default=100.80, help="TopMetal2 strap pitch in um")
    parser.add_argument("--update", metavar="TOML", help="replace the generated block in this configuration")
    args = parser.parse_args()
    command = "python3 scripts/feed_points.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])

    try:
        _, die, pins = read_def(args.def_path)
        rows, sources = crossings(die, pins, args.pitch)
        text = block(command, args.pitch, rows, sources)
        if args.update:
            path = Path(args.update)
            old = path.read_text()
            pattern = re.compile(rf"^{re.escape(BEGIN)}\n.*?^{re.escape(END)}\n", re.S | re.M)
            if len(pattern.findall(old)) != 1:
                raise DefError(f"{path}: needs exactly one generated feed point block")
            path.write_text(pattern.sub(lambda _: text, old))
        else:
            sys.stdout.write(text)
    except (DefError, OSError, ValueError) as error:
        sys.exit(f"feed_points: {error}")
    counts = ", ".join(f"{net} {len(points)}" for net, points in sources.items())
    print(f"feed_points: {len(rows)} chip straps, feed points {counts}", file=sys.stderr)


main()
