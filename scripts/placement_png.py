#!/usr/bin/env python3
"""Draw a small PNG of a routed nextpnr-ecp5 design, one colour per unit."""
import json
import re
import struct
import sys
import zlib

UNITS = [
    (r"channels\.", (60, 120, 220)),
    (r"loops\.", (220, 60, 60)),
    (r"host\.", (40, 170, 70)),
    (r"sample_capture\.|capture", (230, 160, 20)),
    (r"^\$nextpnr_CCU2C", (170, 170, 200)),
    (r"", (120, 120, 120)),
]
CHANNEL_SHADES = 6


def colour(name):
    match = re.match(r"channels\.channels\[(\d+)\]", name)
    if match:
        index = int(match.group(1))
        shade = 60 + 30 * (index % CHANNEL_SHADES)
        return (40, shade, 255 - shade // 2)
    for pattern, rgb in UNITS:
        if re.search(pattern, name):
            return rgb
    return UNITS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    routed, output = sys.argv[1], sys.argv[2]
    design = json.load(open(routed))
    module = next(iter(design["modules"].values()))
    scale = 4
    width, height = 128 * scale, 96 * scale
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        rgb = colour(name)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                px, py = x * scale + dx, y * scale + dy
                if px < width and py < height:
                    pixels[py][px] = rgb
    write_png(output, width, height, pixels)


if __name__ == "__main__":
    main()
