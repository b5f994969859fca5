#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40),
           (128, 0, 0), (170, 255, 195), (128, 128, 0), (0, 0, 128)]
WIDTH, HEIGHT, SCALE = 127, 96, 4


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(c for pixel in pixels[y * width:(y + 1) * width] for c in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(cell_name):
    name = cell_name.lstrip("\\$")
    head = re.split(r"[.]", name)[0]
    return head if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png")
    args = parser.parse_args()

    netlist = json.load(open(args.routed))
    top = next(iter(m for m in netlist["modules"].values() if m.get("cells")))
    tiles = {}
    units = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = unit_of(name)
        units[unit] = units.get(unit, 0) + 1
        tiles.setdefault((int(match.group(1)), int(match.group(2))), {}).setdefault(unit, 0)
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells in the netlist")

    ranked = sorted(units, key=lambda u: -units[u])
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(ranked)}
    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = [(24, 24, 24)] * (width * height)
    for (x, y), counts in tiles.items():
        unit = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                px, py = x * SCALE + dx, y * SCALE + dy
                if px < width and py < height:
                    pixels[py * width + px] = colour[unit]
    write_png(args.png, pixels, width, height)
    for unit in ranked:
        print(f"{unit}\t{units[unit]}\trgb{colour[unit]}")


if __name__ == "__main__":
    main()
