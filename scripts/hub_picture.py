"""Picture of the top's hub corner with the detailed router's violation markers.

    python3 scripts/hub_picture.py BOXES DRC_REPORT OUT.png

BOXES is the box list that scripts/layout_boxes.tcl writes ("KIND NAME x0 y0 x1 y1"
in um), DRC_REPORT a report of detailed_route -output_drc. The window is x 230 to 320
um, y 135 to 170 um, at 8 pixels a um: partitions green, standard cells blue, the
markers' boxes red (grown to at least 3 pixels so that each shows).
"""
import re
import struct
import sys
import zlib

X0, Y0, X1, Y1 = 230.0, 135.0, 320.0, 170.0
SCALE = 8
WIDTH = int((X1 - X0) * SCALE)
HEIGHT = int((Y1 - Y0) * SCALE)
COLOURS = {"block": (60, 150, 60), "cell": (50, 100, 200), "marker": (220, 30, 30)}


def fill(pixels, box, colour, grow=0):
    x0, y0, x1, y1 = box
    px0 = int((x0 - X0) * SCALE) - grow
    px1 = int((x1 - X0) * SCALE) + grow
    py0 = int((Y1 - y1) * SCALE) - grow
    py1 = int((Y1 - y0) * SCALE) + grow
    for py in range(max(py0, 0), min(max(py1, py0 + 1), HEIGHT)):
        row = pixels[py]
        for px in range(max(px0, 0), min(max(px1, px0 + 1), WIDTH)):
            row[px] = colour


def main(boxes_path, report_path, out_path):
    pixels = [[(255, 255, 255)] * WIDTH for _ in range(HEIGHT)]
    kinds = {"block": [], "cell": []}
    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"unreadable box line: {line.strip()}")
            kind = fields[0]
            if kind in ("block", "macro", "partition"):
                kind = "block"
            if kind in kinds:
                kinds[kind].append(tuple(float(v) for v in fields[2:]))
    if not kinds["cell"]:
        raise SystemExit(f"no cell box in {boxes_path}")
    for kind in ("block", "cell"):
        for box in kinds[kind]:
            fill(pixels, box, COLOURS[kind])
    text = open(report_path).read()
    markers = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(markers):
        raise SystemExit(f"{report_path}: {text.count('violation type:')} violations, {len(markers)} boxes read")
    for marker in markers:
        fill(pixels, tuple(float(v) for v in marker), COLOURS["marker"], grow=1)
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(out_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"{out_path}: {len(kinds['cell'])} cells, {len(markers)} markers")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
