# Layout picture of a placed or routed database
#
# Usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH]
# Macros are drawn blue, standard cells in the colour of their top-level
# instance, and pins as dots. The picture is a PNG written without any
# imaging library.

import struct
import sys
import zlib

import odb

COLOURS = {
    "u_rx_path": (200, 40, 40),
    "u_tx_path": (40, 140, 40),
    "u_regs": (160, 60, 200),
    "u_dec_merge": (160, 60, 200),
    "u_xbar": (220, 40, 40),
    "u_lookup": (0, 150, 0),
    "u_seg_manager": (0, 60, 230),
    "u_ahb": (200, 0, 200),
}
OTHER = (90, 90, 90)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

    print(f"layout_picture: reading {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / (die.xMax() - die.xMin())
    height = int((die.yMax() - die.yMin()) * scale)
    rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = rows[height - 1 - y]
            for x in range(x0, x1 + 1):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    row[3 * x:3 * x + 3] = bytes(colour)

    # Draw macros, then cells, then pins
    macros = 0
    cells = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), (175, 180, 225))
            fill(inst.getBBox(), (40, 40, 120), outline=True)
            macros += 1
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.isBlock() or master.getType() != "CORE":
            continue
        group = inst.getName().split("/")[0].split(".")[0]
        fill(inst.getBBox(), COLOURS.get(group, OTHER))
        cells += 1
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                fill(box, (0, 110, 255))

    write_png(picture, width, height, rows)
    print(f"layout_picture: {macros} macros, {cells} cells, {width} x {height} pixels in {picture}")


main()
