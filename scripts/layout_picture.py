import argparse
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

UNIT_COLORS = {
    "u_ingress": (230, 159, 0),
    "u_ring": (86, 180, 233),
    "u_accum": (0, 158, 115),
    "u_dp": (213, 94, 0),
    "u_traceback": (204, 121, 167),
    "u_decision": (240, 228, 66),
    "u_height": (0, 114, 178),
    "u_egress": (120, 60, 160),
    "u_regs": (150, 150, 150),
    "u_cfg_port": (60, 60, 60),
}
OTHER = (255, 0, 255)
MACRO = (200, 200, 200)
BACKGROUND = (255, 255, 255)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    for unit in UNIT_COLORS:
        if name.startswith(unit + "."):
            return UNIT_COLORS[unit]
    return OTHER


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = numpy.full((height, args.width, 3), BACKGROUND, dtype=numpy.uint8)

# macros first, cells on top
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for inst in instances:
    master = inst.getMaster()
    if master.isFiller() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    color = MACRO if master.isBlock() else unit_of(inst.getName())
    pixels[y0:y1, x0:x1] = color
    if master.isBlock():
        pixels[y0:y1, x0] = (0, 0, 0)
        pixels[y0:y1, x1 - 1] = (0, 0, 0)
        pixels[y0, x0:x1] = (0, 0, 0)
        pixels[y1 - 1, x0:x1] = (0, 0, 0)

# trunk and branch buffers of the clock tree on top, as black squares
for inst in block.getInsts():
    if not inst.getName().startswith(("clkbuf_trunk_", "clkbuf_branch_")):
        continue
    box = inst.getBBox()
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
    y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
    pixels[max(0, y - 3):y + 4, max(0, x - 3):x + 4] = (0, 0, 0)

# spare islands as green squares with a black rim
islands = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        box = inst.getBBox()
        islands.setdefault(name.split("_")[1], []).append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
for points in islands.values():
    x = int((sum(point[0] for point in points) / len(points) - die.xMin()) * scale)
    y = int((die.yMax() - sum(point[1] for point in points) / len(points)) * scale)
    pixels[max(0, y - 4):y + 5, max(0, x - 4):x + 5] = (0, 0, 0)
    pixels[max(0, y - 3):y + 4, max(0, x - 3):x + 4] = (0, 190, 0)

write_png(args.png, pixels)
print(f"wrote {args.png}: {args.width} x {height} px, {len(instances)} instances")
