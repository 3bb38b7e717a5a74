#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

# colour of each unit, by the first part of the cell name
UNITS = {
    "correlator": (70, 130, 200), "hazard": (40, 170, 80), "gate": (230, 140, 30),
    "geometry": (200, 60, 60), "grid": (150, 60, 200), "registers": (120, 80, 40),
    "host": (220, 90, 170), "writer": (20, 170, 180), "merge": (190, 190, 40),
    "lanes": (240, 200, 90), "sram_a": (90, 90, 220), "sram_b": (60, 200, 200),
}
OTHER = (140, 140, 140)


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
        for cell_name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                name = cell_name.split(".")[0].split("[")[0].removesuffix("_cells")
                cells.append((int(match.group(1)), int(match.group(2)), name))
    if not cells:
        sys.exit("placement_png: no placed cells in the design")

    columns = max(x for x, _, _ in cells) + 1
    rows = max(y for _, y, _ in cells) + 1
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * width * height * 3)
    density = {}
    for x, y, kind in cells:
        density.setdefault((x, y), []).append(kind)
    for (x, y), units in density.items():
        unit = max(set(units), key=units.count)
        base = UNITS.get(unit, OTHER)
        fill = min(1.0, 0.35 + len(units) / 24.0)
        colour = [int(255 - (255 - channel) * fill) for channel in base]
        for dy in range(scale):
            for dx in range(scale):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)
    print(f"placement_png: {len(cells)} cells on {columns} x {rows} tiles -> {sys.argv[2]}")


if __name__ == "__main__":
    main()
