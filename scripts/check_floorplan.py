import json
import sys

import odb

# rules of the physical design notes, kept apart from the generator so that the check can catch it
ROWS = [
    (["E0", "E1"], "R0", "top"),
    (["P0", "P1"], "MX", None),
    (["P2", "P3"], "R0", None),
    (["S", "E2"], "MX", "bottom"),
]
CHANNEL = 40.0
# vertical routing channels between the memories of a row and east of each row
ROUTING_GAP = 80.64
EAST_CHANNEL = 40.32
UTILIZATION_TOLERANCE = 0.02
UTILIZATION_LIMIT = 0.62
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
CHAIN_BALANCE = 1.10
FIRST_STAGES = ("reset_sync.stage_1", "reset_level.stage_1")
FREE_IN_CHANNELS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_tie", "sg13g2_dlygate", "sg13g2_antennanp")
CHANNEL_LOGIC = 0.01
# share of each unit's logic area that lies in band 1
UNIT_SHARES = {"u_dec_top": (0.95, 1.0), "u_det_top": (0.0, 0.05)}
TOLERANCE = 0.01
# the clock ports get their buffers with the tree
CLOCKS = ("core_clk", "cfg_clk")


def edge_of(port):
    if port.startswith("smp_"):
        return "west"
    if port.startswith("dec_"):
        return "east"
    if port.startswith("s_axi_") or port == "irq":
        return "north"
    return "south"


class Check:
    def __init__(self, odb_path, plan_path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, odb_path)
        self.block = self.db.getChip().getBlock()
        self.scale = self.block.getDbUnitsPerMicron()
        with open(plan_path) as handle:
            self.plan = json.load(handle)
        self.failures = []
        self.notes = []
        self.unread = []
        core = self.block.getCoreArea()
        self.core = [core.xMin() / self.scale, core.yMin() / self.scale, core.xMax() / self.scale,
                     core.yMax() / self.scale]
        die = self.block.getDieArea()
        self.die = [die.xMin() / self.scale, die.yMin() / self.scale, die.xMax() / self.scale,
                    die.yMax() / self.scale]

    def fail(self, message):
        self.failures.append(message)

    def box(self, rect):
        return [rect.xMin() / self.scale, rect.yMin() / self.scale, rect.xMax() / self.scale,
                rect.yMax() / self.scale]

    def memories(self):
        found = {}
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                found[inst.getName().split(".")[0].split("/")[0]] = inst
        expected = {name for names, _, _ in ROWS for name in names}
        if set(found) != expected:
            self.fail(f"memories {sorted(found)} differ from {sorted(expected)}")
            return {}
        boxes = {}
        for names, orient, edge in ROWS:
            for name in names:
                inst = found[name]
                box = self.box(inst.getBBox())
                boxes[name] = box
                if inst.getOrient() != orient:
                    self.fail(f"{name} is {inst.getOrient()}, its row is {orient}")
                if (box[0] < self.core[0] - TOLERANCE or box[1] < self.core[1] - TOLERANCE
                        or box[2] > self.core[2] + TOLERANCE or box[3] > self.core[3] + TOLERANCE):
                    self.fail(f"{name} at {box} lies outside the core {self.core}")
                planned = self.plan["macros"][name]
                if abs(box[0] - planned["x"]) > TOLERANCE or abs(box[1] - planned["y"]) > TOLERANCE:
                    self.fail(f"{name} at ({box[0]}, {box[1]}), planned at ({planned['x']}, {planned['y']})")
            row = [boxes[name] for name in names]
            if abs(self.core[2] - row[-1][2] - EAST_CHANNEL) > TOLERANCE:
                self.fail(f"row {names} does not end {EAST_CHANNEL} um short of the east core edge")
            if any(east[0] - west[2] < ROUTING_GAP - TOLERANCE for west, east in zip(row, row[1:])):
                self.fail(f"row {names} leaves less than {ROUTING_GAP} um between its memories")
            if any(abs(box[1] - row[0][1]) > TOLERANCE for box in row) or any(
                    west[2] > east[0] for west, east in zip(row, row[1:])):
                self.fail(f"row {names} is not one row from west to east")
            if edge == "top" and any(abs(box[3] - self.core[3]) > TOLERANCE for box in row):
                self.fail(f"row {names} does not touch the north core edge")
            if edge == "bottom" and any(abs(box[1] - self.core[1]) > TOLERANCE for box in row):
                self.fail(f"row {names} does not touch the south core edge")
        # the routing channels beside the memories hold no cell row
        gaps = []
        for names, _, _ in ROWS:
            row = [boxes[name] for name in names]
            gaps += [[west[2], west[1], east[0], west[3]] for west, east in zip(row, row[1:])]
            gaps.append([row[-1][2], row[-1][1], self.core[2], row[-1][3]])
        for cell_row in self.block.getRows():
            box = self.box(cell_row.getBBox())
            for gap in gaps:
                if box[0] < gap[2] - TOLERANCE and box[2] > gap[0] + TOLERANCE and \
                        box[1] < gap[3] - TOLERANCE and box[3] > gap[1] + TOLERANCE:
                    self.fail(f"cell row {cell_row.getName()} {box} runs into the routing channel {gap}")
                    break
        tops = [max(boxes[name][3] for name in names) for names, _, _ in ROWS]
        bottoms = [min(boxes[name][1] for name in names) for names, _, _ in ROWS]
        if not bottoms[0] - tops[1] >= 2 * CHANNEL:
            self.fail("band 1 between rows 1 and 2 is lower than its two channels")
        if not 0 <= bottoms[1] - tops[2] < 3.78:
            self.fail("rows 2 and 3 are not back to back")
        if not bottoms[2] - tops[3] >= 2 * CHANNEL:
            self.fail("band 2 between rows 3 and 4 is lower than its two channels")
        return boxes

    def units(self, boxes):
        # the decoder in band 1 and the strip beside it, between the edge and posterior pins, the detector kept out
        band = [self.core[0], max(boxes[name][3] for name in ROWS[1][0]), self.core[2],
                min(boxes[name][1] for name in ROWS[0][0])]
        inside = {unit: 0.0 for unit in UNIT_SHARES}
        total = {unit: 0.0 for unit in UNIT_SHARES}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller() or master.getName().startswith(FREE_IN_CHANNELS):
                continue
            unit = inst.getName().replace("\\", "").split("/", 1)[0]
            if unit not in total:
                continue
            box = self.box(inst.getBBox())
            area = (box[2] - box[0]) * (box[3] - box[1])
            total[unit] += area
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if band[0] < x < band[2] and band[1] < y < band[3]:
                inside[unit] += area
        for unit, (low, high) in UNIT_SHARES.items():
            if total[unit] == 0:
                self.fail(f"no cells of {unit}")
                continue
            share = inside[unit] / total[unit]
            self.notes.append(f"{share:.1%} of {unit} in band 1")
            if not low <= share <= high:
                self.fail(f"{share:.1%} of {unit} in band 1, outside {low:.0%} to {high:.0%}")

    def channels(self, boxes):
        soft = [self.box(blockage.getBBox()) for blockage in self.block.getBlockages() if blockage.isSoft()]
        rects = []
        for names, orient, _ in ROWS:
            for name in names:
                x0, y0, x1, y1 = boxes[name]
                channel = [x0, y0 - CHANNEL, x1, y0] if orient == "R0" else [x0, y1, x1, y1 + CHANNEL]
                rects.append((name, channel))
                covered = any(box[0] <= channel[0] + TOLERANCE and box[1] <= channel[1] + TOLERANCE
                              and box[2] >= channel[2] - TOLERANCE and box[3] >= channel[3] - TOLERANCE
                              for box in soft)
                if not covered:
                    self.fail(f"the pin channel of {name} {channel} has no soft blockage")
        # legalization may leave a stray cell in a channel, but no bulk logic
        intruders = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller() or master.getName().startswith(FREE_IN_CHANNELS):
                continue
            box = self.box(inst.getBBox())
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            wrapper = inst.getName().split(".")[0]
            for name, (x0, y0, x1, y1) in rects:
                # A memory's own capture registers may sit at its pins, because its read data arrives late
                # (5.2 to 5.5 ns at the slow corner). Detailed placement puts those of S there, below the dense
                # detector.
                if x0 < x < x1 and y0 < y < y1 and wrapper != name:
                    area = (box[2] - box[0]) * (box[3] - box[1])
                    cells, total = intruders.get(name, ([], 0.0))
                    intruders[name] = (cells + [inst.getName()], total + area)
        for name, channel in rects:
            cells, area = intruders.get(name, ([], 0.0))
            share = area / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
            if share > CHANNEL_LOGIC:
                self.fail(f"logic fills {share:.1%} of the pin channel of {name}, such as {cells[:3]}")
            elif cells:
                self.notes.append(f"{len(cells)} stray logic cells in the pin channel of {name}")

    def utilization(self):
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        macro_area = cell_area = logic_area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / self.scale**2
            if master.isBlock():
                macro_area += area
            elif not master.isFiller():
                cell_area += area
                if not master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    logic_area += area
        target = self.plan["frozen_utilization"]
        logic = (logic_area + macro_area) / core_area
        total = (cell_area + macro_area) / core_area
        self.notes.append(f"utilization {total:.3f} with every cell, {logic:.3f} without buffers "
                          f"(target {target}, limit {UTILIZATION_LIMIT})")
        if abs(logic - target) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization without buffers {logic:.3f} is off the target {target}")
        if total > UTILIZATION_LIMIT:
            self.fail(f"utilization {total:.3f} exceeds {UTILIZATION_LIMIT}")

    def pins(self):
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            bpins = list(bterm.getBPins())
            if bterm.getSigType() in ("POWER", "GROUND"):
                layers = {shape.getTechLayer().getName() for bpin in bpins for shape in bpin.getBoxes()}
                if layers != {"TopMetal1"}:
                    self.fail(f"supply port {name} on {sorted(layers)}, not TopMetal1 alone")
                continue
            if not bpins:
                self.fail(f"port {name} has no pin")
                continue
            box = self.box(bpins[0].getBBox())
            layers = {shape.getTechLayer().getName() for shape in bpins[0].getBoxes()}
            edge = edge_of(name)
            touches = {
                "west": abs(box[0] - self.die[0]) < TOLERANCE,
                "east": abs(box[2] - self.die[2]) < TOLERANCE,
                "south": abs(box[1] - self.die[1]) < TOLERANCE,
                "north": abs(box[3] - self.die[3]) < TOLERANCE,
            }
            if not touches[edge] or sum(touches.values()) != 1:
                self.fail(f"port {name} at {box} is not on the {edge} edge")
            if not layers <= set(SIGNAL_LAYERS):
                self.fail(f"port {name} on {sorted(layers)}")
            self.port_buffer(bterm)

    def port_buffer(self, bterm):
        name = bterm.getName()
        # antenna diodes that routing adds to a port net are no load
        iterms = [iterm for iterm in bterm.getNet().getITerms()
                  if not iterm.getInst().getMaster().getName().startswith("sg13g2_antennanp")]
        if name in CLOCKS:
            return
        if bterm.getIoType() == "INPUT":
            if not iterms:
                self.unread.append(name)
                return
        elif len(iterms) == 1 and iterms[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
            self.notes.append(f"output {name} is a constant")
            return
        if len(iterms) != 1 or not iterms[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            self.fail(f"port {name} has no buffer of its own")

    def layers(self):
        low, high = self.block.getMinRoutingLayer(), self.block.getMaxRoutingLayer()
        tech = self.db.getTech()
        levels = [tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS]
        if not (min(levels) <= low <= high <= max(levels)):
            names = [layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() in (low, high)]
            self.fail(f"signal routing layers {names} leave Metal1 to Metal5")
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for shape in swire.getWires():
                        if shape.isVia():
                            continue
                        layer = shape.getTechLayer()
                        if layer.getType() == "ROUTING" and layer.getName() not in SUPPLY_LAYERS:
                            self.fail(f"{net.getName()} has a strap on {layer.getName()}")
                            return
            elif net.getWire() is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(net.getWire())
                while decoder.next() != odb.dbWireDecoder.END_DECODE:
                    layer = decoder.getLayer()
                    if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                        self.fail(f"net {net.getName()} is routed on {layer.getName()}")
                        return

    def clock_domains(self):
        domains = {}

        def follow(net, clock):
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith("sg13g2_sdf") and pin == "CLK":
                    domains[inst.getName()] = clock
                elif master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) or ("lgcp" in master and pin == "CLK"):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            follow(output.getNet(), clock)

        for clock in ("core_clk", "cfg_clk"):
            follow(self.block.findBTerm(clock).getNet(), clock)
        return domains

    def scan_loads(self, net, scan_out):
        # scan data inputs and the scan output that the net reaches through buffers
        shift, ends = [], False
        pending = [net]
        while pending:
            net = pending.pop()
            ends |= any(bterm.getName() == scan_out for bterm in net.getBTerms())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SCD":
                    shift.append(iterm)
                elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    pending += [output.getNet() for output in iterm.getInst().getITerms()
                                if output.isOutputSignal() and output.getNet() is not None]
        return shift, ends

    def chains(self):
        scan_flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
        if not scan_flops:
            self.fail("no scan flops")
            return
        domains = self.clock_domains()
        lengths = []
        seen = set()
        for chain in range(8):
            net = self.block.findBTerm(f"scan_in[{chain}]").getNet()
            members = []
            while True:
                shift, ends = self.scan_loads(net, f"scan_out[{chain}]")
                if ends and not shift:
                    break
                if len(shift) != 1 or ends:
                    self.fail(f"chain {chain} breaks after {len(members)} flops at net {net.getName()}")
                    return
                inst = shift[0].getInst()
                if inst.getName() in seen:
                    self.fail(f"chain {chain} loops at {inst.getName()}")
                    return
                members.append(inst)
                seen.add(inst.getName())
                net = inst.findITerm("Q").getNet()
                if net is None:
                    self.fail(f"chain {chain} ends in an open output after {len(members)} flops")
                    return
            clocks = {domains.get(inst.getName(), "none") for inst in members}
            want = "cfg_clk" if chain == 0 else "core_clk"
            if clocks != {want}:
                self.fail(f"chain {chain} runs on {sorted(clocks)}, not {want} alone")
            if members and any(stage in members[-1].getName() for stage in FIRST_STAGES):
                self.fail(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
            lengths.append(len(members))
        missing = len(scan_flops) - len(seen)
        if missing:
            self.fail(f"{missing} scan flops are in no chain")
        core = lengths[1:]
        if min(core) == 0 or max(core) / min(core) > CHAIN_BALANCE:
            self.fail(f"core chains {core} differ by more than 10%")
        self.notes.append(f"scan chains {lengths}")

    def run(self):
        boxes = self.memories()
        if boxes:
            self.channels(boxes)
            self.units(boxes)
        self.utilization()
        self.pins()
        if self.unread:
            self.notes.append(f"{len(self.unread)} inputs drive nothing, such as {self.unread[:4]}")
        self.layers()
        self.chains()
        for note in self.notes:
            print(f"check_floorplan: {note}")
        for failure in self.failures:
            print(f"check_floorplan: FAIL {failure}")
        if self.failures:
            sys.exit(1)
        print("check_floorplan: pass")


if len(sys.argv) != 3:
    sys.exit("usage: check_floorplan.py PLACED_ODB PLAN_JSON")
Check(*sys.argv[1:]).run()
