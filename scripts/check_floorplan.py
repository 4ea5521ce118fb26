#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SRAM_RING = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_PEER = "sky130_sram_1kbyte_1rw1r_32x256_8"
TOLERANCE = 0.005

# The outline is frozen at 46% of the L for the frozen RTL's 100,650 cells
# (die box 3,202.06 by 2,143.36 um), which the die-area goal of the sign-off
# limits holds. Synthesis that keeps every RTL register adds 2.2% of cells,
# so the starting utilization may lie up to one point above 46%.
FROZEN_CORE = (3181.82, 2121.60)
START_ABOVE = 0.010

PIN_SIDES = [
    (r"rxclk_a|rxa_.*", "west upper"),
    (r"rxclk_b|rxb_.*", "west lower"),
    (r"core_clk|core_rst_n|cmd_.*|sync_.*|test_clk|test_mode|scan_en|scan_in.*|scan_out.*", "south"),
    (r"rpt_.*|cov_.*", "notch upright"),
    (r"smp_.*", "notch level"),
]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def synth_area(path):
    text = open(path).read()
    match = re.search(r"Chip area for top module '[^']*':\s*([\d.]+)", text)
    if not match:
        raise SystemExit(f"no chip area in {path}")
    return float(match.group(1))


def box_of(shape, scale):
    return (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def l_outline(block, scale):
    die = [(point.getX() / scale, point.getY() / scale) for point in block.getDieAreaPolygon().getPoints()]
    if len(die) > 1 and die[0] == die[-1]:
        die = die[:-1]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    core = box_of(block.getCoreArea(), scale)
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3 or (xs[1], ys[1]) not in die or (xs[2], ys[1]) not in die:
        return die, core, None
    margin = (core[0] - xs[0], core[1] - ys[0])
    notch = (xs[1] - margin[0], ys[1] - margin[1], core[2], core[3])
    return die, core, notch


def fanout_through_buffers(net):
    loads = []
    ports = list(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if re.search(r"__(clk)?buf_", iterm.getInst().getMaster().getName()):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if output.getNet():
                more_loads, more_ports = fanout_through_buffers(output.getNet())
                loads += more_loads
                ports += more_ports
        else:
            loads.append(iterm)
    return loads, ports


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layers.add(decoder.getLayer().getName())


def driver_port(net):
    while True:
        if net.getBTerms():
            return [bterm.getName() for bterm in net.getBTerms()]
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not re.search(r"__(clk)?buf_", driver.getInst().getMaster().getName()):
            return []
        net = driver.getInst().findITerm("A").getNet()


def check(odb_path, config_path, synth_report):
    report = Report()
    settings = read_settings(config_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------
    wanted = {
        "utilization": "0.46", "aspect_ratio": "1.5", "notch_width": "0.40", "notch_height": "0.45",
        "min_layer": "met1", "max_layer": "met4", "strap_layers": "met4 met5", "scan_chains": "8",
    }
    for key, value in wanted.items():
        found = settings.get(key)
        same = found == value or (found is not None and re.match(r"^[\d.]+$", value) and float(found) == float(value))
        report.check(f"setting {key}", bool(same), f"{found} (target {value})")
    report.check("setting macro_keepout", float(settings.get("macro_keepout", 0)) >= 40, f"{settings.get('macro_keepout')} um (at least 40)")
    report.check("setting macro_channel", float(settings.get("macro_channel", 0)) >= 60, f"{settings.get('macro_channel')} um (at least 60)")
    report.check("setting place_threads", 0 < int(settings.get("place_threads", 0)) <= 8, f"{settings.get('place_threads')} (at most 8)")

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------
    points, core, notch = l_outline(block, scale)
    report.check("outline L", notch is not None, f"die polygon {points}" if notch is None else "die polygon with its notch at the north-east")
    if notch is None:
        return report
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    report.check("outline aspect", abs(core_width / core_height - 1.5) <= 0.01, f"{core_width:.1f} x {core_height:.1f} um")
    report.check("outline notch", abs(notch_width / core_width - 0.40) <= 0.01 and abs(notch_height / core_height - 0.45) <= 0.01,
                 f"{notch_width:.1f} x {notch_height:.1f} um ({notch_width / core_width:.3f} x {notch_height / core_height:.3f})")

    l_area = core_width * core_height - notch_width * notch_height
    area = synth_area(synth_report)
    start = area / l_area
    report.check("outline frozen", abs(core_width - FROZEN_CORE[0]) <= 0.5 and abs(core_height - FROZEN_CORE[1]) <= 0.5,
                 f"core {core_width:.2f} x {core_height:.2f} um (frozen {FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f})")
    report.check("utilization start", -TOLERANCE <= start - 0.46 <= START_ABOVE,
                 f"{100 * start:.2f}% of the L ({area:.0f} of {l_area:.0f} um2), "
                 f"{100 * (0.46 - TOLERANCE):.1f}% to {100 * (0.46 + START_ABOVE):.1f}% on the frozen outline")

    die_xs = sorted({x for x, _ in points})
    die_ys = sorted({y for _, y in points})
    die_notch = (die_xs[1], die_ys[1], die_xs[2], die_ys[2])
    placed = 0.0
    in_notch = []
    for inst in block.getInsts():
        box = box_of(inst.getBBox(), scale)
        placed += (box[2] - box[0]) * (box[3] - box[1])
        if overlaps(box, die_notch):
            in_notch.append(inst.getName())
    report.check("utilization placed", True, f"{100 * placed / l_area:.2f}% of the L with scan, taps and repair")
    report.check("notch empty", not in_notch, f"{len(in_notch)} instances in the notch {in_notch[:3]}")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    ring = [inst for inst in macros if inst.getMaster().getName() == SRAM_RING]
    peer = [inst for inst in macros if inst.getMaster().getName() == SRAM_PEER]
    report.check("macro count", len(ring) == 4 and len(peer) == 2 and len(macros) == 6, f"{len(ring)} ring, {len(peer)} peer, {len(macros)} in all")

    keepout = 40.0
    for inst in macros:
        box = box_of(inst.getBBox(), scale)
        grown = (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
        clear = inside(grown, core) and not overlaps(grown, notch)
        edges = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3],
                    max(notch[0] - box[2], notch[1] - box[3]))
        report.check("macro keep-out", clear and inst.isFixed(), f"{inst.getName()} {edges:.1f} um from the core edge, {inst.getPlacementStatus()}")
        offset = (box[3] - 0.8) / 6.9
        report.check("macro top edge", abs(offset - round(offset)) * 6.9 <= TOLERANCE, f"{inst.getName()} top at {box[3]:.2f} um")

    spacings = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            spacing = gap(box_of(first.getBBox(), scale), box_of(second.getBBox(), scale))
            spacings.append((spacing, f"{first.getName()} to {second.getName()}"))
    narrow = [pair for spacing, pair in spacings if spacing < 60.0 - 1e-6]
    report.check("macro channel", spacings and not narrow, f"narrowest {min(spacings)[0]:.2f} um, {len(narrow)} under 60 um {narrow[:2]}")

    if len(ring) == 4 and len(peer) == 2:
        ring_boxes = [box_of(inst.getBBox(), scale) for inst in ring]
        ring_top = max(box[3] for box in ring_boxes)
        ring_west = min(box[0] for box in ring_boxes)
        report.check("ring below notch", 120.0 <= notch[1] - ring_top < 120.0 + 6.9, f"top {notch[1] - ring_top:.1f} um below the notch")
        report.check("ring east", ring_west - core[0] >= 0.45 * core_width, f"west edge at {(ring_west - core[0]) / core_width:.3f} of the width")
        middle = (ring_top + min(box[1] for box in ring_boxes)) / 2
        for inst, box in zip(ring, ring_boxes):
            wanted = "MX" if box[1] > middle else "R0"
            report.check("macro orientation", inst.getOrient() == wanted, f"{inst.getName()} {inst.getOrient()} (target {wanted})")
        for inst in peer:
            box = box_of(inst.getBBox(), scale)
            north = core[3] - box[3] <= keepout + 6.9 and box[2] <= notch[0]
            report.check("peer on north arm", north, f"{inst.getName()} top {core[3] - box[3]:.1f} um below the core edge")
            report.check("macro orientation", inst.getOrient() == "R0", f"{inst.getName()} {inst.getOrient()} (target R0)")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    die = [(point.getX() / scale, point.getY() / scale) for point in block.getDieAreaPolygon().getPoints()]
    die_xs = sorted({x for x, _ in die})
    die_ys = sorted({y for _, y in die})
    die_middle = (die_ys[0] + die_ys[-1]) / 2
    pin_layers = {"met2", "met3"}
    wrong = []
    lanes = {"rxclk_a": [], "rxclk_b": []}
    clocks = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = box_of(pins[0].getBBox(), scale)
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if abs(box[0] - die_xs[0]) < 1e-3:
            side = "west upper" if centre[1] > die_middle else "west lower"
        elif abs(box[1] - die_ys[0]) < 1e-3:
            side = "south"
        elif abs(box[2] - die_xs[1]) < 1e-3 and box[1] >= die_ys[1]:
            side = "notch upright"
        elif abs(box[3] - die_ys[1]) < 1e-3 and box[0] >= die_xs[1]:
            side = "notch level"
        else:
            side = "elsewhere"
        target = next((sides for pattern, sides in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if side != target or layer not in pin_layers:
            wrong.append(f"{name} on {side} {layer} (target {target})")
        for clock, prefix in (("rxclk_a", "rxa_"), ("rxclk_b", "rxb_")):
            if name == clock:
                clocks[clock] = centre[1]
            elif re.fullmatch(prefix + r"(data\[\d+\]|frame)", name):
                lanes[clock].append(centre[1])
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:4]}")
    for clock, heights in lanes.items():
        above = sum(1 for height in heights if height > clocks.get(clock, 0))
        below = len(heights) - above
        report.check("receive clock centred", len(heights) == 13 and abs(above - below) <= 1, f"{clock} with {above} lanes above and {below} below")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    # Spare flops carry the spare_ prefix and stand on no chain. A spare flop
    # with an output on a net is a functional flop under the prefix.
    spare_flops = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and (inst.findITerm("SCD") is not None
                                                    or re.search(r"__e?df[a-z]+_\d+$", inst.getMaster().getName())):
            spare_flops[inst.getName()] = inst
    functional = sorted(name for name, inst in spare_flops.items()
                        if any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()))
    flops = {inst.getName() for inst in block.getInsts()
             if inst.findITerm("SCD") is not None and inst.getName() not in spare_flops}
    plain = [inst.getName() for inst in block.getInsts()
             if re.search(r"__df[a-z]+_\d+$", inst.getMaster().getName()) and inst.getName() not in spare_flops]
    report.check("scan flops only", not plain,
                 f"{len(flops)} scan flops, {len(spare_flops)} spare flops apart, {len(plain)} plain flops {plain[:3]}")
    report.check("spare flops idle", not functional,
                 f"{len(functional)} of {len(spare_flops)} spare flops with an output on a net {functional[:3]}")

    chains = {}
    seen = set()
    chained = []
    broken = []
    for index in range(64):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None:
            break
        net = scan_in.getNet()
        length = 0
        end = None
        while net is not None:
            loads, ports = fanout_through_buffers(net)
            outputs = [port.getName() for port in ports if port.getName().startswith("scan_out")]
            steps = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            # A spare beside a functional flop is recorded and left behind.
            spares = [iterm for iterm in steps if iterm.getInst().getName() in spare_flops]
            chained += [f"{iterm.getInst().getName()} on scan_in[{index}] after {length} flops" for iterm in spares]
            if len(spares) < len(steps):
                steps = [iterm for iterm in steps if iterm not in spares]
            if outputs and not steps:
                end = outputs[0]
                break
            if len(steps) != 1 or steps[0].getInst().getName() in seen:
                broken.append(f"scan_in[{index}] after {length} flops")
                break
            inst = steps[0].getInst()
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        chains[index] = (length, end)
    lengths = [length for length, end in chains.values()]
    complete = all(end == f"scan_out[{index}]" for index, (length, end) in chains.items())
    report.check("scan chain count", len(chains) == 8 and complete and not broken,
                 f"{len(chains)} chains {[end for _, end in chains.values()]} {broken[:2]}")
    covered = seen - set(spare_flops)
    report.check("scan chain cover", covered == flops, f"{len(covered)} of {len(flops)} scan flops on a chain")
    report.check("spare flops off chains", not chained, f"{len(chained)} spare flops on a chain {chained[:3]}")
    report.check("scan chain balance", lengths and max(lengths) - min(lengths) <= 1, f"lengths {min(lengths or [0])} to {max(lengths or [0])}")
    enables = [inst.getName() for inst in block.getInsts()
               if inst.findITerm("SCE") is not None and inst.getName() not in spare_flops
               and (inst.findITerm("SCE").getNet() is None or driver_port(inst.findITerm("SCE").getNet()) != ["scan_en"])]
    report.check("scan enable", not enables, f"{len(enables)} SCE pins not on scan_en {enables[:3]}")

    # ------------------------------------------------------------------------
    # Routing layers and grid
    # ------------------------------------------------------------------------
    tech = database.getTech()
    levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer(), block.getMinLayerForClock(), block.getMaxLayerForClock())
    names = [tech.findRoutingLayer(level).getName() if level > 0 else None for level in levels]
    report.check("routing layers", names[0] == "met1" and names[1] == "met4" and names[3] == "met4",
                 f"signals {names[0]} to {names[1]}, clocks {names[2]} to {names[3]}")
    high = sorted(net.getName() for net in block.getNets()
                  if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None
                  and "met5" in wire_layers(net.getWire()))
    report.check("signal wires", not high, f"{len(high)} signal nets with wires on met5 {high[:3]}")

    kinds = {}
    vias = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    if via is not None and via.getBottomLayer().getName() == "met4":
                        vias.setdefault(net.getSigType(), []).append(box_of(shape, scale))
                else:
                    kinds.setdefault(shape.getWireShapeType(), set()).add(shape.getTechLayer().getName())
    report.check("grid layers", kinds.get("STRIPE") == {"met4", "met5"} and kinds.get("FOLLOWPIN") == {"met1"},
                 f"stripes on {sorted(kinds.get('STRIPE', []))}, rails on {sorted(kinds.get('FOLLOWPIN', []))}")

    for inst in macros:
        box = box_of(inst.getBBox(), scale)
        joined = sorted(kind for kind, boxes in vias.items() if any(inside(via, box) for via in boxes))
        report.check("macro grid", joined == ["GROUND", "POWER"], f"{inst.getName()} met4 to met5 vias on {joined}")

    return report


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("placed", help="placed database, or the folder that holds slss_place.odb")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--synth-report", default=None)
    args = parser.parse_args()

    odb_path = os.path.join(args.placed, "slss_place.odb") if os.path.isdir(args.placed) else args.placed
    synth_report = args.synth_report or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(odb_path))),
                                                     "synth", "slss_synth_cells.txt")
    for path in (odb_path, args.config, synth_report):
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            sys.exit(1)

    # Plain Python has no odb, so the script runs itself again inside OpenROAD.
    if odb is None:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), odb_path,
                   "--config", args.config, "--synth-report", synth_report]
        sys.exit(1 if subprocess.run(command).returncode else 0)

    report = check(odb_path, args.config, synth_report)
    print(f"{'FAIL' if report.failed else 'PASS'}  floorplan check, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
