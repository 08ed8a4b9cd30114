#!/usr/bin/env python3
"""Placement picture of a DEF as a PNG: macros, and standard cells coloured by top-level unit."""

import argparse
import re
import struct
import zlib

UNIT_COLOURS = {
    "u_bin_skid": (230, 120, 40),
    "u_averager": (220, 60, 60),
    "g_bank": (200, 160, 40),
    "u_weight": (60, 160, 60),
    "u_ifft": (60, 110, 200),
    "u_compound": (150, 70, 190),
    "u_state_port": (120, 120, 120),
    "u_prior_port": (120, 120, 120),
    "u_coef_writer": (40, 170, 170),
    "u_sequencer": (90, 90, 90),
    "u_apb_bridge": (170, 100, 60),
    "u_apb_regs": (170, 100, 60),
}
OTHER = (140, 140, 140)
MACRO = (200, 215, 235)
EDGE = (40, 40, 60)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, components = 1000, None, []
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in box.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.S):
        name, master, x, y, orientation = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(x0, y0, x1, y1, colour, blend):
        left, right = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        top, bottom = int((die[3] - y1) * scale), int((die[3] - y0) * scale)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                at = (row * width + column) * 3
                for channel in range(3):
                    pixels[at + channel] = int(pixels[at + channel] * (1 - blend) + colour[channel] * blend)

    macros = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        w, h = sizes[master]
        if orientation in ("N", "S", "FN", "FS"):
            box = (x, y, x + w, y + h)
        else:
            box = (x, y, x + h, y + w)
        if w > 50 and h > 50:
            macros.append(box)
            continue
        unit = name.split("/")[0].split(".")[0]
        unit = "g_bank" if unit.startswith("g_bank") else unit
        fill(*box, UNIT_COLOURS.get(unit, OTHER), 0.35)

    for box in macros:
        fill(*box, MACRO, 1.0)
        fill(box[0], box[1], box[2], box[1] + 2 / scale, EDGE, 1.0)
        fill(box[0], box[3] - 2 / scale, box[2], box[3], EDGE, 1.0)
        fill(box[0], box[1], box[0] + 2 / scale, box[3], EDGE, 1.0)
        fill(box[2] - 2 / scale, box[1], box[2], box[3], EDGE, 1.0)

    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
