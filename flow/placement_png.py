#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

COLOURS = {
    "TRELLIS_COMB": (70, 130, 200), "TRELLIS_FF": (70, 130, 200), "TRELLIS_RAMW": (70, 130, 200),
    "DP16KD": (220, 60, 60), "MULT18X18D": (40, 170, 80), "ALU54B": (40, 170, 80),
    "TRELLIS_IO": (240, 180, 30), "EHXPLLL": (150, 60, 200),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    design = json.load(open(sys.argv[1]))
    scale = 4
    cells = []
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                cells.append((int(match.group(1)), int(match.group(2)), cell["type"]))
    if not cells:
        sys.exit("placement_png: no placed cells in the design")

    columns = max(x for x, _, _ in cells) + 1
    rows = max(y for _, y, _ in cells) + 1
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * width * height * 3)
    density = {}
    for x, y, kind in cells:
        density.setdefault((x, y), []).append(kind)
    for (x, y), kinds in density.items():
        kind = next((k for k in ("EHXPLLL", "TRELLIS_IO", "MULT18X18D", "ALU54B", "DP16KD") if k in kinds), kinds[0])
        base = COLOURS.get(kind, (120, 120, 120))
        fill = min(1.0, 0.35 + len(kinds) / 24.0)
        colour = [int(255 - (255 - channel) * fill) for channel in base]
        for dy in range(scale):
            for dx in range(scale):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)
    print(f"placement_png: {len(cells)} cells on {columns} x {rows} tiles -> {sys.argv[2]}")


if __name__ == "__main__":
    main()
