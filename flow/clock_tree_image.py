# ============================================================================
# clock_tree_image.py
# CORE_CLK tree drawn over the floorplan
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_image  # noqa: E402

CLOCK_PORT = "core_clk"

# Tree cells are found by library function, never by instance name. Each
# entry gives the input pin through which the clock passes.
TREE_CELLS = [
    (re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv)_\d+$"), {"A"}),
    (re.compile(r"__(clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|dlybuf4s\d+)_\d+$"), {"A"}),
    (re.compile(r"__(sdlclkp|dlclkp)_\d+$"), {"CLK"}),
    (re.compile(r"__mux2_\d+$"), {"A0", "A1"}),
]
MUX = re.compile(r"__mux2_\d+$")

# Nets at least this long are drawn along their routed wires
ROUTED_LENGTH = 500.0
ROUTED_LABEL = "routed wire, nets over 500 um"

DEPTH_COLOURS = [
    0x000000, 0xCC3311, 0xEE7733, 0xCCBB44, 0x228833, 0x009988, 0x33BBEE, 0x0077BB, 0xAA3377, 0x882255,
]
DIE_COLOUR = 0xFAFAFA
CELL_COLOUR = 0xE4E4E4
MACRO_COLOUR = 0xFFFFFF
INK = layout_image.INK


# ----------------------------------------------------------------------------
# Tree dump (runs inside openroad -python)
# ----------------------------------------------------------------------------

def clock_input(inst, iterm):
    name = inst.getMaster().getName()
    return any(pattern.search(name) and iterm.getMTerm().getName() in pins for pattern, pins in TREE_CELLS)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def centre(box):
    return [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2]


def wire_segments(wire):
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and list(point) != last:
                segments.append(last + list(point))
            last = list(point)
    return segments


def tree_data(block):
    port = block.findBTerm(CLOCK_PORT)
    if port is None or port.getNet() is None:
        sys.exit(f"no port {CLOCK_PORT} with a net")
    dbu = block.getDefUnits()

    # Breadth first from the port, so that each cell gets its level
    cells = []
    index = {}
    nets = []
    queue = collections.deque([(port.getNet(), None, 0)])
    while queue:
        net, driver, level = queue.popleft()
        loads = []
        sinks = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not clock_input(inst, iterm):
                sinks += 1
                continue
            if inst.getName() not in index:
                index[inst.getName()] = len(cells)
                cells.append({"master": inst.getMaster().getName().split("__")[-1],
                              "at": centre(inst.getBBox()), "level": level + 1})
                child = output_net(inst)
                if child is not None:
                    queue.append((child, index[inst.getName()], level + 1))
            loads.append(index[inst.getName()])
        wire = net.getWire()
        length = wire.getLength() / dbu if wire is not None else 0.0
        nets.append({"name": net.getName(), "driver": driver, "loads": loads, "sinks": sinks, "length": length,
                     "wire": wire_segments(wire) if wire is not None and length >= ROUTED_LENGTH else None})

    muxes = [number for number, cell in enumerate(cells) if MUX.search("__" + cell["master"])]
    if not muxes:
        sys.exit(f"no clock mux behind {CLOCK_PORT}")
    mux = min(muxes, key=lambda number: cells[number]["level"])
    for cell in cells:
        cell["depth"] = max(0, cell["level"] - cells[mux]["level"])

    pins = [centre(pin.getBBox()) for pin in port.getBPins()]
    return {"mux": mux, "port": pins[0] if pins else None, "cells": cells, "nets": nets}


def dump(database, json_path):
    block = layout_image.open_block(database)
    data = layout_image.layout_data(block)
    data["tree"] = tree_data(block)
    with open(json_path, "w") as out:
        json.dump(data, out)


# ----------------------------------------------------------------------------
# Picture (runs under the Python that has the klayout module)
# ----------------------------------------------------------------------------

class TreePicture(layout_image.Picture):
    def stroke_px(self, depth):
        return max(1.0, 5.0 - depth)

    def dot_px(self, depth, leaf):
        return 4.0 if leaf else max(5.0, 8.0 - depth)

    def draw_floorplan(self):
        self.layer(DIE_COLOUR, frame=INK, line=2).insert(self.die)
        shapes = self.layer(CELL_COLOUR)
        region = self.kdb.Region()
        for boxes in self.data["cells"].values():
            for x0, y0, x1, y1 in boxes:
                region.insert(self.kdb.Box(x0, y0, x1, y1))
        shapes.insert(region.merged())
        frame = self.layer(MACRO_COLOUR, frame=INK, line=1)
        for macro in self.data["macros"]:
            frame.insert(self.kdb.Box(*macro["box"]))

    def dot(self, shapes, at, size_px):
        half = int(size_px * self.pixel / 2)
        box = self.kdb.Box(at[0] - half, at[1] - half, at[0] + half, at[1] + half)
        shapes.insert(self.kdb.Polygon.ellipse(box, 16))

    def path(self, shapes, points, width_px):
        points = [self.kdb.Point(*point) for point in points]
        shapes.insert(self.kdb.Path(points, int(width_px * self.pixel)))

    def label(self, backing, ink, string, x, y, right=False):
        width = (len(string) + 1) * self.char_px * self.pixel
        height = 1.3 * self.line_px * self.pixel
        left = x - width if right else x
        backing.insert(self.kdb.Box(int(left), int(y - height / 2), int(left + width), int(y + height / 2)))
        self.text(ink, string, left + width / 2, y, centred=True)

    def compose(self):
        kdb = self.kdb
        tree = self.data["tree"]
        cells = tree["cells"]
        depths = max(cell["depth"] for cell in cells) + 1
        if depths > len(DEPTH_COLOURS):
            sys.exit(f"{depths} tree levels but only {len(DEPTH_COLOURS)} colours")

        counts = collections.Counter(cell["depth"] for cell in cells)
        labels = [f"depth {depth}, {counts[depth]:,} " + ("mux" if depth == 0 else "cells") for depth in range(depths)]
        colours = {label: DEPTH_COLOURS[depth] for depth, label in enumerate(labels)}
        routed = any(net["wire"] for net in tree["nets"])
        if routed:
            labels.append(ROUTED_LABEL)
            colours[ROUTED_LABEL] = 0xFFFFFF
        self.plan_legend(labels)
        self.draw_floorplan()

        # Top levels are drawn last, so that they stay on top
        lines = {depth: self.layer(DEPTH_COLOURS[depth]) for depth in reversed(range(depths))}
        leaves = []
        for net in tree["nets"]:
            if net["driver"] is None:
                continue
            driver = cells[net["driver"]]
            if not net["loads"]:
                leaves.append(driver)
                continue
            shapes = lines[driver["depth"]]
            if net["wire"]:
                for x0, y0, x1, y1 in net["wire"]:
                    self.path(shapes, [(x0, y0), (x1, y1)], self.stroke_px(driver["depth"]))
            else:
                for load in net["loads"]:
                    self.path(shapes, [driver["at"], cells[load]["at"]], self.stroke_px(driver["depth"]))

        # Leaf buffers without a frame, so that the dense leaf level stays light
        leaf_dots = {depth: self.layer(DEPTH_COLOURS[depth]) for depth in reversed(range(depths))}
        for cell in leaves:
            self.dot(leaf_dots[cell["depth"]], cell["at"], self.dot_px(cell["depth"], True))
        dots = {depth: self.layer(DEPTH_COLOURS[depth], frame=INK) for depth in reversed(range(depths))}
        leaf_set = {id(cell) for cell in leaves}
        for cell in sorted(cells, key=lambda cell: -cell["depth"]):
            if id(cell) not in leaf_set:
                self.dot(dots[cell["depth"]], cell["at"], self.dot_px(cell["depth"], False))

        # Port below the die edge and mux over the tree, labelled to the side
        marks = self.layer(0xFFFFFF, frame=INK, line=2)
        backing = self.layer(0xFFFFFF, frame=INK, line=1)
        ink = self.layer(INK)
        mux = cells[tree["mux"]]["at"]
        half = int(6 * self.pixel)
        marks.insert(kdb.Box(mux[0] - half, mux[1] - half, mux[0] + half, mux[1] + half))
        self.label(backing, ink, "clock mux", mux[0] - 3 * half, mux[1] + 4 * half, right=True)
        if tree["port"]:
            x, y = tree["port"]
            marks.insert(kdb.Polygon([kdb.Point(x - half, y - 2 * half), kdb.Point(x + half, y - 2 * half),
                                      kdb.Point(x, y)]))
            self.label(backing, ink, CLOCK_PORT, x + 2 * half, y - 2 * half)

        self.draw_legend(labels, colours)
        if routed:
            self.path(self.layer(INK), self.legend_sample(labels), 2)

    # The routed-wire entry gets a short Manhattan stroke over its swatch
    def legend_sample(self, labels):
        row = len(labels) - 1
        x = int(self.legend_left + (row // self.rows) * self.column_px * self.pixel)
        y = int(self.legend_top - (row % self.rows + 0.5) * self.row_px * self.pixel)
        size = int(self.swatch_px * self.pixel)
        return [(x, y - size // 2), (x, y + size // 2), (x + size, y + size // 2)]


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="CORE_CLK tree over the floorplan, coloured by depth from the mux")
    parser.add_argument("database", help="OpenROAD database (.odb)")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--small", help="second, smaller picture to write")
    parser.add_argument("--small-width", type=int, default=800)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    data = layout_image.read_database(args.database, args.openroad, script=__file__)
    tree = data["tree"]
    long_nets = sum(1 for net in tree["nets"] if net["wire"])
    print(f"{len(tree['cells'])} tree cells, {len(tree['nets'])} nets, {long_nets} drawn along routed wires")
    fields = {"Comment": f"Generated by flow/clock_tree_image.py from {os.path.basename(args.database)}"}
    TreePicture(data, args.width).render(args.png)
    layout_image.tag_png(args.png, fields)
    if args.small:
        TreePicture(data, args.small_width).render(args.small)
        layout_image.tag_png(args.small, fields)


if __name__ == "__main__":
    main()
