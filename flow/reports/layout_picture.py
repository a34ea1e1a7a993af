"""Draws a placed or routed database as a small PNG: macros, standard cells by unit, and pins."""

import argparse
import re
import struct
import zlib

import odb

COLOURS = [
    ("u_fifo", (70, 130, 220)),
    ("u_crossing", (60, 180, 200)),
    ("u_ring", (230, 140, 50)),
    ("u_sort", (200, 60, 160)),
    ("u_station", (120, 120, 120)),
    ("u_regs", (90, 170, 90)),
    ("u_axi", (160, 200, 60)),
    ("u_sector", (200, 60, 160)),
    ("u_output", (220, 200, 40)),
    ("u_timer", (230, 90, 90)),
    ("u_root_gate", (230, 90, 90)),
]
OTHER = (150, 150, 150)
MACRO = (45, 45, 45)
PIN = (220, 30, 30)
BACKGROUND = (250, 250, 250)


def colour_of(name):
    for key, colour in COLOURS:
        if key in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x1, y1, x2, y2, colour):
        left = max(0, int((x1 - die.xMin()) * scale))
        right = min(width, max(left + 1, int((x2 - die.xMin()) * scale)))
        top = max(0, int((die.yMax() - y2) * scale))
        bottom = min(height, max(top + 1, int((die.yMax() - y1) * scale)))
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # macros under the cells, pins on top
    instances = list(block.getInsts())
    for inst in instances:
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
    for inst in instances:
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour_of(re.sub(r"\\", "", inst.getName())))
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                centre_x = (box.xMin() + box.xMax()) // 2
                centre_y = (box.yMin() + box.yMax()) // 2
                size = int(2 / scale)
                fill(centre_x - size, centre_y - size, centre_x + size, centre_y + size, PIN)

    write_png(args.out, width, height, pixels)


main()
