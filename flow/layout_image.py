# ============================================================================
# layout_image.py
# Placement picture from a DEF, coloured by unit
# ============================================================================

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Kelly's colours of maximum contrast, one for each unit
PALETTE = [
    0xF3C300, 0x875692, 0xF38400, 0xA1CAF1, 0xBE0032, 0xC2B280, 0x848482,
    0x008856, 0xE68FAC, 0x0067A5, 0xF99379, 0x604E97, 0xF6A600, 0xB3446C,
    0xDCD300, 0x882D17, 0x8DB600, 0x654522, 0xE25822, 0x2B3D26,
]



def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)
    return units, die, components


def unit_of(name):
    top = name.split("/")[0] if "/" in name else ""
    return re.sub(r"\\?\[\d+\\?\]", "", top)


def main(def_path, png_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    view_dir = os.path.join(os.path.dirname(os.path.dirname(def_path)), "views")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    lefs += [os.path.join(view_dir, name) for name in sorted(os.listdir(view_dir)) if name.endswith(".lef")]
    sizes = lef_sizes(lefs)
    units, die, components = read_def(def_path)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("slss_place")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    taps = layout.layer(3, 0)
    unit_layers = {}

    top.shapes(outline).insert(kdb.Polygon([kdb.Point(x, y) for x, y in die]))
    for name, master, x, y, orientation in components:
        width, height = sizes[master]
        box = kdb.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        if master.startswith("sky130_sram"):
            top.shapes(macros).insert(box)
        elif "tapvpwrvgnd" in master:
            top.shapes(taps).insert(box)
        else:
            unit = unit_of(name)
            if unit not in unit_layers:
                unit_layers[unit] = layout.layer(10 + len(unit_layers), 0)
            top.shapes(unit_layers[unit]).insert(box)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add(layer, colour, pattern):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    add(taps, 0xdddddd, 0)
    for index, layer in enumerate(unit_layers.values()):
        add(layer, PALETTE[index % len(PALETTE)], 0)
    add(macros, 0x606060, 0)
    add(outline, 0x000000, 1)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1200, 820)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
