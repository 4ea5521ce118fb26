# ============================================================================
# congestion_map.py
# Global-route overflow map from a congestion report
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
LOAD = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)")


def read_report(path):
    cells = []
    kind = None
    load = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            elif line.startswith("comment:"):
                match = LOAD.search(line)
                if not match:
                    sys.exit(f"unparsed line in {path}: {line}")
                load = tuple(int(value) for value in match.groups())
            elif line.startswith("bbox"):
                match = BOX.search(line)
                if not match or load is None:
                    sys.exit(f"unparsed line in {path}: {line}")
                cells.append((kind, *[float(value) for value in match.groups()], *load))
                load = None
    return cells


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--pixel", type=float, default=6.9, help="um per pixel")
    args = parser.parse_args()

    cells = read_report(args.report)
    if not cells:
        sys.exit(f"no congested cell in {args.report}")
    width = int(args.die[0] / args.pixel) + 1
    height = int(args.die[1] / args.pixel) + 1
    overflow = {kind: np.zeros((height, width)) for kind in "HV"}
    for kind, x0, y0, x1, y1, capacity, usage, excess in cells:
        column = min(int((x0 + x1) / 2 / args.pixel), width - 1)
        row = min(int((y0 + y1) / 2 / args.pixel), height - 1)
        overflow[kind][height - 1 - row, column] += excess

    # Horizontal overflow in red, vertical in green, both saturating at 8
    rgb = np.full((height, width, 3), 255, dtype=np.uint8)
    red = np.clip(overflow["H"] / 8.0, 0, 1)
    green = np.clip(overflow["V"] / 8.0, 0, 1)
    rgb[..., 0] = (255 * (1 - green)).astype(np.uint8)
    rgb[..., 1] = (255 * (1 - red)).astype(np.uint8)
    rgb[..., 2] = (255 * (1 - np.maximum(red, green))).astype(np.uint8)
    write_png(args.png, rgb)

    for kind in "HV":
        total = overflow[kind].sum()
        print(f"{kind} overflow {total:.0f} in {np.count_nonzero(overflow[kind])} cells")
    zero_capacity = sum(1 for cell in cells if cell[5] == 0)
    print(f"cells with no capacity {zero_capacity} of {len(cells)}")


if __name__ == "__main__":
    main()
