#!/usr/bin/env python3
# =============================================================================
# layout_picture.py
# Small PNG of a placed level from its DEF
# =============================================================================
"""Draw the cells, macros and pins of a placed DEF as a PNG.

Standard cells are smaller than a pixel at this scale, so each pixel takes
the colour of the threshold flavours that cover it, as bright as the share
of its area that they fill. Macros and partitions are drawn whole with an
outline, and every signal pin is a mark of 3 x 3 pixels in its layer's
colour.
"""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from check_targets import Def, read_sizes, PHYSICAL, SRAM, PARTITION  # noqa: E402

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
BACKGROUND = (16, 16, 24)
FLAVOURS = {
    "_ASAP7_75t_R": (70, 120, 230),
    "_ASAP7_75t_L": (60, 200, 90),
    "_ASAP7_75t_SL": (240, 80, 50),
}
OTHER_CELL = (150, 150, 150)
MACRO_FILL = (200, 170, 60)
PARTITION_FILL = (55, 60, 90)
OUTLINE = (250, 250, 250)
PIN_COLOURS = {"M4": (255, 230, 0), "M5": (0, 230, 255), "M6": (255, 120, 255), "M7": (255, 0, 200)}
PIN_DEFAULT = (255, 255, 255)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def flavour_of(master):
    for suffix in FLAVOURS:
        if master.endswith(suffix):
            return suffix
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition view")
    parser.add_argument("--height", type=int, default=600, help="picture height in pixels")
    parser.add_argument("--partition-def", help="placed partition, drawn inside each of its instances")
    args = parser.parse_args()

    design = Def(args.def_file)
    sizes = read_sizes(args.lef)
    inner = Def(args.partition_def) if args.partition_def else None
    x0, y0, x1, y1 = design.die
    scale = args.height / (y1 - y0)
    margin = 8
    width = int(round((x1 - x0) * scale)) + 2 * margin
    height = args.height + 2 * margin

    def pixel(x, y):
        return (int((x - x0) * scale) + margin, height - 1 - (int((y - y0) * scale) + margin))

    # A partition's cells are moved into each instance, mirrored for FN.
    placed = list(design.components.values())
    if inner is not None:
        inner_width = inner.width
        for part in [c for c in placed if c["master"] == PARTITION]:
            for comp in inner.components.values():
                if comp["x"] is None or comp["master"] == PARTITION:
                    continue
                w = sizes.get(comp["master"], (0, 0))[0]
                x = inner_width - comp["x"] - w if part["orient"] == "FN" else comp["x"]
                placed.append(dict(comp, x=part["x"] + x, y=part["y"] + comp["y"]))

    # Area of each flavour in each pixel
    names = list(FLAVOURS) + [None]
    cover = np.zeros((len(names), height, width))
    blocks = []
    for comp in placed:
        master = comp["master"]
        if comp["x"] is None or master.startswith(("FILLER", "DECAP")):
            continue
        size = sizes.get(master)
        if size is None:
            raise SystemExit(f"layout_picture: no size for {master}")
        w, h = size if comp["orient"] in ("N", "S", "FN", "FS") else size[::-1]
        if master in (SRAM, PARTITION) or w * scale > 4:
            blocks.append((master, comp["x"], comp["y"], w, h))
            continue
        column, row = pixel(comp["x"] + w / 2, comp["y"] + h / 2)
        if 0 <= row < height and 0 <= column < width:
            flavour = None if PHYSICAL.match(master) else flavour_of(master)
            cover[names.index(flavour), row, column] += w * h

    # Cells, as bright as they fill their pixel
    image = np.zeros((height, width, 3))
    image[:] = BACKGROUND
    total = cover.sum(axis=0)
    fill = np.clip(total * scale * scale, 0, 1)[..., None]
    colour = np.zeros((height, width, 3))
    for index, name in enumerate(names):
        colour += cover[index][..., None] * np.array(FLAVOURS.get(name, OTHER_CELL))
    colour /= np.maximum(total, 1e-12)[..., None]
    image = image * (1 - fill) + colour * (0.35 + 0.65 * fill) * (fill > 0)

    # Macros and partitions, with their outlines
    for master, x, y, w, h in blocks:
        left, top = pixel(x, y + h)
        right, bottom = pixel(x + w, y)
        if master != PARTITION or inner is None:
            image[top:bottom + 1, left:right + 1] = PARTITION_FILL if master == PARTITION else MACRO_FILL
        image[top, left:right + 1] = image[bottom, left:right + 1] = OUTLINE
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = OUTLINE

    # Die outline and pins
    left, top = pixel(x0, y1)
    right, bottom = pixel(x1, y0)
    image[top, left:right + 1] = image[bottom, left:right + 1] = OUTLINE
    image[top:bottom + 1, left] = image[top:bottom + 1, right] = OUTLINE
    for pin in design.pins.values():
        if pin["use"] != "SIGNAL" or pin["x"] is None:
            continue
        column, row = pixel(pin["x"], pin["y"])
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = PIN_COLOURS.get(pin["layer"], PIN_DEFAULT)

    # Coarse colour steps keep the file small
    write_png(args.out, (np.clip(image, 0, 255) // 32 * 32 + 16).astype(np.uint8))
    return 0


if __name__ == "__main__":
    sys.exit(main())
