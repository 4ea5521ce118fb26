# ============================================================================
# layout_image.py
# Layout picture from the database, coloured by unit
# ============================================================================

import argparse
import collections
import json
import math
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

# Physical-only cells are left out, so the placement of the logic shows
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
SKIPPED_MASTERS = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")

# Units below this many cells are drawn with the top-level cells
SMALL_UNIT = 10
TOP_LEVEL = "top level, other"
SPARES = "spare cell groups"

PALETTE = [
    0x4477AA, 0xEE6677, 0x228833, 0xCCBB44, 0x66CCEE, 0xAA3377, 0xFF8800,
    0x8855DD, 0x995522, 0x00AA99, 0xDD66CC, 0x99CC33, 0x223366, 0xCC3311,
    0x777711, 0x55AAFF, 0xFFAA88, 0x336633,
]
TOP_LEVEL_COLOUR = 0x999999
DIE_COLOUR = 0xEEEEEE
MACRO_COLOUR = 0xFFFFFF
INK = 0x202020

# KLayout's bitmap font: picture width from which each size is used, and its
# character width and line height in pixels (measured, the font is fixed pitch)
FONTS = [(1000, 2, 10.7, 14), (800, 1, 9.4, 12), (0, 0, 7.7, 11)]


# ----------------------------------------------------------------------------
# Database dump (runs inside openroad -python)
# ----------------------------------------------------------------------------

def unit_of(name):
    if name.startswith("spare_"):
        return SPARES
    if "/" not in name:
        return ""
    return re.sub(r"\\?\[\d+\\?\]", "", name.split("/")[0])


def kind_of(master):
    if master.getType() == "BLOCK":
        return "macro"
    if not master.getType().startswith("CORE") or master.getType() in SKIPPED_TYPES:
        return None
    if SKIPPED_MASTERS.search(master.getName()):
        return None
    return "cell"


def open_block(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    return db.getChip().getBlock()


def layout_data(block):
    kinds = {}
    cells = collections.defaultdict(list)
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in kinds:
            kinds[master.getName()] = kind_of(master)
        kind = kinds[master.getName()]
        if kind is None or not inst.isPlaced():
            continue
        box = inst.getBBox()
        corners = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        if kind == "macro":
            macros.append({"name": inst.getName(), "master": master.getName(), "box": corners})
        else:
            cells[unit_of(inst.getName())].append(corners)

    die = [[point.getX(), point.getY()] for point in block.getDieAreaPolygon().getPoints()]
    return {"design": block.getName(), "dbu": block.getDefUnits(), "die": die, "cells": cells, "macros": macros}


def dump(database, json_path):
    with open(json_path, "w") as out:
        json.dump(layout_data(open_block(database)), out)


# ----------------------------------------------------------------------------
# Picture (runs under the Python that has the klayout module)
# ----------------------------------------------------------------------------

def read_database(database, openroad, script=__file__):
    if not os.path.isfile(database):
        sys.exit(f"no database {database}")
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "layout.json")
        command = [openroad, "-python", "-no_init", "-exit", os.path.abspath(script),
                   "--dump", database, json_path]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(json_path):
            sys.exit(f"openroad could not read {database}:\n{result.stdout}")
        with open(json_path) as dump_file:
            return json.load(dump_file)


def group_units(cells):
    if not cells:
        sys.exit("no placed standard cells in the database")
    groups = collections.defaultdict(list)
    for unit, boxes in cells.items():
        groups[unit if unit and len(boxes) >= SMALL_UNIT else TOP_LEVEL].extend(boxes)
    area = {unit: sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) for unit, boxes in groups.items()}
    units = sorted((unit for unit in groups if unit not in (TOP_LEVEL, SPARES)), key=lambda unit: -area[unit])
    if len(units) > len(PALETTE):
        sys.exit(f"{len(units)} units but only {len(PALETTE)} colours")
    colours = {unit: PALETTE[index] for index, unit in enumerate(units)}
    if TOP_LEVEL in groups:
        units.append(TOP_LEVEL)
        colours[TOP_LEVEL] = TOP_LEVEL_COLOUR
    if SPARES in groups:
        units.append(SPARES)
        colours[SPARES] = INK
    return units, groups, colours


def macro_label(macro):
    path = macro["name"].replace("\\", "").split("/")
    if len(path) > 2:
        path = path[:-1]
    lines = [part for level in path for part in level.split(".")]
    words = re.search(r"\d+x\d+", macro["master"])
    return lines + ([words.group(0)] if words else [])


class Picture:
    def __init__(self, data, width):
        import klayout.db as kdb

        self.kdb = kdb
        self.data = data
        self.width = width
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / data["dbu"]
        self.top = self.layout.create_cell(data["design"])
        self.styles = []

        self.die = kdb.Polygon([kdb.Point(x, y) for x, y in data["die"]])
        self.die_box = self.die.bbox()
        self.pixel = self.die_box.width() / (width - 4)
        self.font, self.char_px, self.line_px = next(font[1:] for font in FONTS if width >= font[0])

    def layer(self, colour, frame=None, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, colour if frame is None else frame, line))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, centred=False):
        text = self.kdb.Text(string, self.kdb.Trans(self.kdb.Point(int(x), int(y))))
        text.halign = self.kdb.Text.HAlignCenter if centred else self.kdb.Text.HAlignLeft
        text.valign = self.kdb.Text.VAlignCenter
        shapes.insert(text)

    # Spare cells are drawn last and at least 3 pixels wide, or a group
    # would vanish among the logic at this scale.
    def draw_cells(self, units, groups, colours):
        for unit in sorted(units, key=lambda unit: (unit != TOP_LEVEL, unit == SPARES)):
            shapes = self.layer(colours[unit])
            for x0, y0, x1, y1 in groups[unit]:
                box = self.kdb.Box(x0, y0, x1, y1)
                if unit == SPARES:
                    grow = max(0, int(1.5 * self.pixel) - min(box.width(), box.height()) // 2)
                    box = box.enlarged(grow, grow)
                shapes.insert(box)

    def draw_macros(self):
        shapes = self.layer(MACRO_COLOUR, frame=INK, line=2)
        ink = self.layer(INK)
        pitch = 1.3 * self.line_px

        # Every macro gets the same kind of label, the short one where any full one would not fit
        boxes = [self.kdb.Box(*macro["box"]) for macro in self.data["macros"]]
        labels = [macro_label(macro) for macro in self.data["macros"]]

        def fits(lines, box):
            return (max(len(line) for line in lines) * self.char_px < 0.9 * box.width() / self.pixel
                    and len(lines) * pitch < 0.8 * box.height() / self.pixel)

        if not all(fits(lines, box) for lines, box in zip(labels, boxes)):
            labels = [[lines[0], lines[-1]] for lines in labels]
        for box, lines in zip(boxes, labels):
            shapes.insert(box)
            lines = [line for line in lines if fits([line], box)]
            top = box.center().y + pitch * self.pixel * (len(lines) - 1) / 2
            for number, line in enumerate(lines):
                self.text(ink, line, box.center().x, top - number * pitch * self.pixel, centred=True)

    # The legend goes into the largest space that the outline leaves in its
    # bounding box (the notch), or else below the die.
    def plan_legend(self, units):
        self.row_px = 1.5 * self.line_px
        self.swatch_px = 0.8 * self.line_px
        self.column_px = 1.6 * self.swatch_px + (max(len(unit) for unit in units) + 1) * self.char_px
        margin = self.row_px

        free = self.kdb.Region(self.die_box) - self.kdb.Region(self.die)
        spaces = sorted((polygon.bbox() for polygon in free.each_merged()), key=lambda box: -box.area())
        if spaces:
            space = spaces[0]
            width = space.width() / self.pixel - 2 * margin
            height = space.height() / self.pixel - 2 * margin
            columns = math.ceil(len(units) / max(1, int(height / self.row_px)))
            self.rows = math.ceil(len(units) / columns)
            if columns * self.column_px <= width and self.rows * self.row_px <= height:
                self.legend_left = space.center().x - columns * self.column_px * self.pixel / 2
                self.legend_top = space.center().y + self.rows * self.row_px * self.pixel / 2
                return

        columns = max(1, int((self.width - 4) / self.column_px))
        self.rows = math.ceil(len(units) / columns)
        self.legend_left = self.die_box.left
        self.legend_top = self.die_box.bottom - margin * self.pixel

    def draw_legend(self, units, colours):
        box = self.layer(0xFFFFFF)
        swatches = {unit: self.layer(colours[unit]) for unit in units}
        ink = self.layer(INK)
        columns = math.ceil(len(units) / self.rows)
        box.insert(self.kdb.Box(int(self.legend_left), int(self.legend_top - self.rows * self.row_px * self.pixel),
                                int(self.legend_left + columns * self.column_px * self.pixel), int(self.legend_top)))
        half = int(self.swatch_px * self.pixel / 2)
        for index, unit in enumerate(units):
            x = int(self.legend_left + (index // self.rows) * self.column_px * self.pixel)
            y = int(self.legend_top - (index % self.rows + 0.5) * self.row_px * self.pixel)
            swatches[unit].insert(self.kdb.Box(x, y - half, x + 2 * half, y + half))
            self.text(ink, unit, x + 3.2 * half, y)

    def compose(self):
        units, groups, colours = group_units(self.data["cells"])
        self.plan_legend(units)
        self.layer(DIE_COLOUR, frame=INK, line=2).insert(self.die)
        self.draw_cells(units, groups, colours)
        self.draw_macros()
        self.draw_legend(units, colours)

    def render(self, png_path):
        import klayout.lay as klay

        kdb = self.kdb
        self.compose()

        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", f"#{INK:06x}")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", str(self.font))
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line in self.styles:
            node = klay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        content = self.top.bbox().enlarged(int(2 * self.pixel), int(2 * self.pixel))
        height = round(self.width * content.height() / content.width())
        target = kdb.DBox(content.left * self.layout.dbu, content.bottom * self.layout.dbu,
                          content.right * self.layout.dbu, content.top * self.layout.dbu)
        view.save_image_with_options(png_path, self.width, height, 0, 3, 0, target, False)


def tag_png(path, fields):
    with open(path, "rb") as image:
        data = image.read()
    if data[12:16] != b"IHDR":
        sys.exit(f"{path} is not a PNG file")
    chunks = b""
    for keyword, text in fields.items():
        body = b"tEXt" + keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    header_end = 8 + 4 + 4 + 13 + 4
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunks + data[header_end:])


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="Layout picture without fill, coloured by unit")
    parser.add_argument("database", help="OpenROAD database (.odb)")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--small", help="second, smaller picture to write")
    parser.add_argument("--small-width", type=int, default=600)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    data = read_database(args.database, args.openroad)
    fields = {"Comment": f"Generated by flow/layout_image.py from {os.path.basename(args.database)}"}
    Picture(data, args.width).render(args.png)
    tag_png(args.png, fields)
    if args.small:
        Picture(data, args.small_width).render(args.small)
        tag_png(args.small, fields)


if __name__ == "__main__":
    main()
