#!/usr/bin/env python3
# ============================================================================
# draw_layout.py    Small PNG of placed boxes by kind
# ============================================================================

import struct
import sys
import zlib

SCALE = 4.0

COLOURS = {
    "die": (20, 20, 24),
    "core": (38, 38, 44),
    "keepout": (90, 40, 40),
    "cell": (120, 120, 130),
    "flop": (70, 130, 200),
    "macro_r0": (230, 150, 40),
    "macro_my": (230, 150, 40),
    "pin_edge": (255, 240, 120),
    "m7band": (160, 60, 160),
    "pin_M4": (80, 220, 120),
    "pin_M5": (240, 90, 90),
    "pin_M6": (80, 200, 240),
}


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in COLOURS:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            boxes.append((fields[0], *map(float, fields[1:])))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(source, target):
    boxes = read_boxes(source)
    die = next(box for box in boxes if box[0] == "die")
    width = int(die[3] * SCALE) + 1
    height = int(die[4] * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left, right = max(0, int(x0 * SCALE)), min(width, max(int(x0 * SCALE) + 1, int(x1 * SCALE)))
        bottom, top = max(0, int(y0 * SCALE)), min(height, max(int(y0 * SCALE) + 1, int(y1 * SCALE)))
        for y in range(bottom, top):
            row = (height - 1 - y) * width * 3
            for x in range(left, right):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)

    order = ["die", "core", "keepout", "cell", "flop", "macro_r0", "macro_my", "pin_M4", "pin_M5", "pin_M6"]
    for kind in order:
        for name, x0, y0, x1, y1 in boxes:
            if name == kind:
                fill(x0, y0, x1, y1, COLOURS[kind])
                if kind == "macro_r0":
                    fill(x0, y0, x0 + 0.5, y1, COLOURS["pin_edge"])
                if kind == "macro_my":
                    fill(x1 - 0.5, y0, x1, y1, COLOURS["pin_edge"])

    # M7 bands are marked along the north and south margins only
    for name, x0, y0, x1, y1 in boxes:
        if name == "m7band":
            fill(x0, 0, x1, 1.0, COLOURS["m7band"])
            fill(x0, die[4] - 1.0, x1, die[4], COLOURS["m7band"])

    write_png(target, width, height, pixels)
    print(f"{target}: {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: draw_layout.py BOXES PNG")
    sys.exit(main(sys.argv[1], sys.argv[2]))
