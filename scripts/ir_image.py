#!/usr/bin/env python3
"""Picture of an IR drop estimate: the pin drops of VDD and VSS side by side."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

# Colour scale from no drop to the larger of the two rails' worst drops
SCALE_COLOURS = np.array([
    (48, 18, 59), (70, 107, 227), (40, 187, 236), (50, 241, 152),
    (164, 252, 60), (237, 208, 58), (251, 128, 34), (210, 49, 5), (122, 4, 3),
], dtype=float)
EMPTY = (235, 235, 235)
OUTLINE = (0, 0, 0)
BAND = (90, 90, 90)
MARGIN = 12
GAP = 24
TEXT_HEIGHT = 7

# 5 x 7 glyphs for the labels, one row a string
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}


def fail(message):
    sys.exit(f"ir_image.py: {message}")


def read_outline(path):
    die = None
    macros = {}
    band_top = None
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                box = tuple(float(row[key]) for key in ("x_low", "y_low", "x_high", "y_high"))
                if row["kind"] == "die":
                    die = box
                elif row["kind"] == "macro":
                    macros[row["name"]] = box
                elif row["kind"] == "band":
                    band_top = box[3]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if die is None:
        fail(f"{path} has no die line")
    return die, macros, band_top


def read_drops(path, net, supply):
    """Pin positions (um) and drops (V) of one rail, and each macro's worst drop."""
    xs, ys, drops = [], [], []
    by_instance = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                drops.append(volts if net == "VSS" else supply - volts)
                by_instance[row["Instance"]] = max(drops[-1], by_instance.get(row["Instance"], drops[-1]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no pin voltage")
    return np.array(xs), np.array(ys), np.array(drops), by_instance


def colour_of(values):
    """Colours of values from 0 to 1 on the scale."""
    position = np.clip(values, 0.0, 1.0) * (len(SCALE_COLOURS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(SCALE_COLOURS) - 1)
    weight = (position - low)[..., None]
    return SCALE_COLOURS[low] * (1.0 - weight) + SCALE_COLOURS[high] * weight


def draw_text(image, left, top, text, colour=OUTLINE, size=1):
    for glyph_index, character in enumerate(text):
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + (glyph_index * 6 + column) * size
                    image[y:y + size, x:x + size] = colour


def draw_box(image, x_low, y_low, x_high, y_high, colour):
    image[y_low:y_high + 1, [x_low, x_high]] = colour
    image[[y_low, y_high], x_low:x_high + 1] = colour


def rail_panel(xs, ys, drops, macro_drops, die, macros, band_top, scale, full_scale):
    """One rail's map, north up, with the worst pin marked. A macro is one
    node of the analysis, so its box takes that node's colour."""
    width = int(round((die[2] - die[0]) * scale)) + 1
    height = int(round((die[3] - die[1]) * scale)) + 1
    columns = np.clip(((xs - die[0]) * scale).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - ys) * scale).astype(int), 0, height - 1)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drops)
    # One pixel of growth, so that the rows of pins read as areas
    grown = worst.copy()
    for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
        grown = np.maximum(grown, np.roll(np.roll(worst, shift_row, axis=0), shift_column, axis=1))
    panel = np.empty((height, width, 3))
    panel[:] = EMPTY
    filled = grown >= 0.0
    panel[filled] = colour_of(grown[filled] / full_scale)

    def to_pixels(box):
        return (int(round((box[0] - die[0]) * scale)), int(round((die[3] - box[3]) * scale)),
                int(round((box[2] - die[0]) * scale)), int(round((die[3] - box[1]) * scale)))

    for name, box in macros.items():
        x_low, y_low, x_high, y_high = to_pixels(box)
        x_low, y_low = max(x_low, 0), max(y_low, 0)
        x_high, y_high = min(x_high, width - 1), min(y_high, height - 1)
        if name in macro_drops:
            panel[y_low:y_high + 1, x_low:x_high + 1] = colour_of(np.array(macro_drops[name] / full_scale))
        draw_box(panel, x_low, y_low, x_high, y_high, OUTLINE)
    if band_top is not None:
        band_row = int(round((die[3] - band_top) * scale))
        if 0 <= band_row < height:
            panel[band_row, ::4] = BAND
            panel[band_row, 1::4] = BAND
    draw_box(panel, 0, 0, width - 1, height - 1, OUTLINE)
    index = int(np.argmax(drops))
    row, column = rows[index], columns[index]
    for offset in range(-6, 7):
        for y, x in ((row + offset, column), (row, column + offset)):
            if 0 <= y < height and 0 <= x < width:
                panel[y, x] = (255, 255, 255) if abs(offset) < 2 else OUTLINE
    return panel, index


def write_png(path, image):
    pixels = np.clip(np.rint(image), 0, 255).astype(np.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="pin voltages of VDD (CSV of the grid analysis)")
    parser.add_argument("--vss", required=True, help="pin voltages of VSS")
    parser.add_argument("--outline", required=True, help="die, macros and band (CSV of scripts/ir_estimate.tcl)")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros, band_top = read_outline(args.outline)
    rails = {net: read_drops(path, net, args.supply) for net, path in (("VDD", args.vdd), ("VSS", args.vss))}
    full_scale = max(float(drops.max()) for _, _, drops, _ in rails.values())
    if full_scale <= 0.0:
        fail("no pin of either rail shows a drop")

    panels = []
    for net, (xs, ys, drops, macro_drops) in rails.items():
        panel, index = rail_panel(xs, ys, drops, macro_drops, die, macros, band_top, args.scale, full_scale)
        label = f"{net} max {drops[index] * 1e3:.2f} mV {100.0 * drops[index] / args.supply:.2f}%"
        panels.append((panel, label))

    panel_height, panel_width, _ = panels[0][0].shape
    bar_height = 10
    height = MARGIN + 2 * TEXT_HEIGHT + 6 + panel_height + MARGIN + bar_height + 4 + 2 * TEXT_HEIGHT + MARGIN
    width = 2 * MARGIN + 2 * panel_width + GAP
    image = np.full((height, width, 3), 255.0)
    top = MARGIN + 2 * TEXT_HEIGHT + 6
    for number, (panel, label) in enumerate(panels):
        left = MARGIN + number * (panel_width + GAP)
        draw_text(image, left, MARGIN, label, size=2)
        image[top:top + panel_height, left:left + panel_width] = panel

    # Colour bar, 0 to the worst drop
    bar_top = top + panel_height + MARGIN
    bar_width = width - 2 * MARGIN
    ramp = colour_of(np.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + bar_height, MARGIN:MARGIN + bar_width] = ramp[None, :, :]
    draw_box(image, MARGIN, bar_top, MARGIN + bar_width - 1, bar_top + bar_height - 1, OUTLINE)
    draw_text(image, MARGIN, bar_top + bar_height + 4, "0 mV", size=2)
    end_label = f"{full_scale * 1e3:.2f} mV"
    draw_text(image, MARGIN + bar_width - len(end_label) * 12, bar_top + bar_height + 4, end_label, size=2)

    write_png(args.out, image)
    print(f"wrote {args.out}: {width} x {height}, drops 0 to {full_scale * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
