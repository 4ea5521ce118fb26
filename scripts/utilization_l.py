#!/usr/bin/env python3
# ============================================================================
# utilization_l.py
# Utilization over the L-shaped core
# ============================================================================

import argparse
import os
import sys

START_PERCENT = 46.0


def fail(message):
    print(f"UTILIZATION FAIL  {message}")
    sys.exit(1)


try:
    import odb
except ImportError:
    fail("odb is missing: run under openroad -python")


def load(path):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        sram_lef = f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/sky130A/libs.ref/sky130_sram_macros/lef"
        for lef in (f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
                    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                    f"{sram_lef}/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
                    f"{sram_lef}/sky130_sram_1kbyte_1rw1r_32x256_8.lef"):
            if not os.path.exists(lef):
                fail(f"{lef} not found")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def corners(points):
    # Collinear points are dropped, since the core polygon carries one at every row.
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    kept = []
    for index, (x, y) in enumerate(points):
        previous = points[index - 1]
        following = points[(index + 1) % len(points)]
        cross = (x - previous[0]) * (following[1] - y) - (y - previous[1]) * (following[0] - x)
        if cross != 0:
            kept.append((x, y))
    return kept


def area(points):
    total = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        total += x * next_y - next_x * y
    return abs(total) / 2


def main():
    parser = argparse.ArgumentParser(description="Utilization of cells and macros over the L-shaped core.")
    parser.add_argument("design", help="database (.odb) or DEF")
    parser.add_argument("--max", type=float, help="fail above this utilization, in percent")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        fail(f"{args.design} not found")
    block = load(args.design)
    if block is None:
        fail(f"{args.design} holds no block")
    scale = block.getDbUnitsPerMicron()

    # L core
    outline = corners([(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()])
    if len(outline) != 6:
        fail(f"the core has {len(outline)} corners, so it is not an L")
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    inner = [(x, y) for x, y in outline if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if (max(xs), max(ys)) in outline or len(inner) != 1:
        fail("the core's notch is not at its north-east corner")
    core_area = area(outline) / scale / scale
    box_width = (max(xs) - min(xs)) / scale
    box_height = (max(ys) - min(ys)) / scale
    notch_width = (max(xs) - inner[0][0]) / scale
    notch_height = (max(ys) - inner[0][1]) / scale

    # Instances
    totals = {"standard cells": 0.0, "tap cells": 0.0, "macros": 0.0, "fill and decap": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            totals["macros"] += size
        elif master.isFiller() or "decap" in master.getName():
            totals["fill and decap"] += size
        elif master.getType() == "CORE_WELLTAP":
            totals["tap cells"] += size
        else:
            totals["standard cells"] += size
    used = totals["standard cells"] + totals["tap cells"] + totals["macros"]
    if used == 0:
        fail(f"{args.design} holds no cells")
    percent = 100 * used / core_area

    print(f"Utilization over the L core of {args.design}")
    print()
    print(f"{'item':<16} {'area um2':>12}")
    for name, value in totals.items():
        print(f"{name:<16} {value:>12.1f}")
    print(f"{'L core':<16} {core_area:>12.1f}   box {box_width:.2f} x {box_height:.2f} um, "
          f"notch {notch_width:.2f} x {notch_height:.2f} um")
    print()
    print(f"utilization {percent:.2f} % of the L, fill and decap left out "
          f"(start {START_PERCENT:.2f} %, {percent - START_PERCENT:+.2f} points)")

    if args.max is not None and percent > args.max:
        fail(f"{percent:.2f} % is above --max {args.max:.2f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
