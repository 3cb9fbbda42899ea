# Layout picture of a placed or routed rme database, cells coloured by unit
#
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE IMAGE.png [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

UNITS = [
    ("u_head0", (230, 80, 80)),
    ("u_head1", (230, 150, 60)),
    ("u_head2", (80, 170, 230)),
    ("u_head3", (120, 110, 230)),
    ("u_copy", (90, 200, 90)),
    ("u_seq", (230, 210, 70)),
    ("u_leases", (200, 120, 200)),
    ("u_owner", (70, 200, 190)),
    ("u_cmd", (240, 240, 240)),
    ("u_config", (240, 240, 240)),
    ("u_time", (240, 240, 240)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 110)
BACKGROUND = (20, 20, 20)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix + "."):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


database_path = sys.argv[1]
image_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = BACKGROUND


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    image[y0:y1, x0:x1] = colour


# Macros first, then standard cells over them
instances = block.getInsts()
for instance in instances:
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), MACRO)

for instance in instances:
    master = instance.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE"):
        continue
    paint(instance.getBBox(), unit_colour(instance.getName()))

write_png(image_path, image)
print(f"wrote {image_path}: {width} x {height} pixels, {len(instances)} instances")
