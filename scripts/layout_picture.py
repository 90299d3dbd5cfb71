import argparse
import struct
import zlib

COLOURS = {
    "macro": (70, 90, 190),
    "other": (200, 200, 200),
    "control": (150, 150, 150),
    "capture": (120, 200, 230),
    "covariance": (240, 170, 60),
    "eigen": (110, 190, 110),
    "beam": (190, 120, 210),
    "correlator": (230, 210, 80),
    "result": (60, 170, 160),
    "passthrough": (220, 30, 30),
    "clock": (40, 40, 40),
    "spare": (230, 0, 200),
    "diode": (255, 110, 0),
    "pin": (0, 0, 0),
}

parser = argparse.ArgumentParser(description="PNG of the boxes written by scripts/layout_boxes.tcl")
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()

boxes = {kind: [] for kind in COLOURS}
die = None
with open(args.boxes) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            die = [int(value) for value in fields[1:]]
        elif fields[0] in boxes:
            boxes[fields[0]].append([int(value) for value in fields[1:]])
        else:
            raise SystemExit(f"unknown box kind: {line.strip()}")
if die is None:
    raise SystemExit("no die line")

scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [bytearray(b"\xff" * (3 * args.width)) for _ in range(height)]

# macros first, pins last
for kind in COLOURS:
    colour = bytes(COLOURS[kind])
    for x0, y0, x1, y1 in boxes[kind]:
        left = max(0, int((x0 - die[0]) * scale))
        right = min(args.width, max(left + 1, int((x1 - die[0]) * scale)))
        bottom = max(0, int((y0 - die[1]) * scale))
        top = min(height, max(bottom + 1, int((y1 - die[1]) * scale)))
        for y in range(bottom, top):
            row = pixels[height - 1 - y]
            row[3 * left:3 * right] = colour * (right - left)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {args.png} ({args.width} x {height})")
