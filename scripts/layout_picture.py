# Layout picture of a placed or routed rme database, cells coloured by unit
#
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE IMAGE.png [WIDTH] [REFERENCE]
#
# With REFERENCE (a database that DATABASE was changed from by an ECO, such as
# 1.1's final database under release 1.2's), cells of DATABASE whose name is not
# in REFERENCE are drawn as added (magenta, on a three-pixel mark so that one
# cell shows), cells whose name is in REFERENCE with another master as resized
# (cyan), and every other cell in its unit's colour at a third of its
# brightness. The counts by unit are printed, by name and by region (the unit
# that names most kept cells in the 10 um square of the changed cell; most
# gates carry no unit in their names, registers do). A REFERENCE that shares no cell
# with DATABASE, or a cell of REFERENCE missing from DATABASE, stops the script
# with an error, since the picture would then show no ECO. A cell of the same
# name and master whose pins sit on other nets (a spare taken into use by a
# metal-only change) is drawn as reconnected (yellow), and the wires of the
# nets on its pins in white under it.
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
ADDED = (255, 40, 255)
RESIZED = (40, 230, 255)
RECONNECTED = (255, 230, 0)
WIRE = (255, 255, 255)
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
reference_path = sys.argv[4] if len(sys.argv) > 4 else None
SKIPPED = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = BACKGROUND


def paint(box, colour, mark=1):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + mark, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + mark, int((die.yMax() - box.yMin()) * scale))
    image[max(0, y0):y1, max(0, x0):x1] = colour


def unit_of(name):
    for prefix, _ in UNITS:
        if name.startswith(prefix + "."):
            return prefix
    return "top"


def pins_of(instance):
    return {term.getMTerm().getName(): term.getNet().getName() if term.getNet() else None
            for term in instance.getITerms()}


def paint_wire(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                paint(shape.shape.getBox(), WIRE)


reference = None
if reference_path:
    reference_database = odb.dbDatabase.create()
    odb.read_db(reference_database, reference_path)
    reference = {}
    reference_pins = {}
    for instance in reference_database.getChip().getBlock().getInsts():
        master = instance.getMaster()
        if not master.isBlock() and master.getType() not in SKIPPED:
            reference[instance.getName()] = master.getName()
            reference_pins[instance.getName()] = pins_of(instance)


# Macros first, then standard cells over them
instances = block.getInsts()
for instance in instances:
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), MACRO)

changed = []
counts = {}
bins = {}
region_size = 10 * block.getDbUnitsPerMicron()
kept = 0
for instance in instances:
    master = instance.getMaster()
    if master.isBlock() or master.getType() in SKIPPED:
        continue
    name = instance.getName()
    colour = unit_colour(name)
    if reference is None:
        paint(instance.getBBox(), colour)
        continue
    old = reference.pop(name, None)
    if old is None:
        changed.append((instance, ADDED, "added"))
    elif old != master.getName():
        changed.append((instance, RESIZED, "resized"))
    elif pins_of(instance) != reference_pins[name]:
        changed.append((instance, RECONNECTED, "reconnected"))
    else:
        kept += 1
        x, y = instance.getLocation()
        key = (x // region_size, y // region_size)
        bins.setdefault(key, {})
        unit = unit_of(name)
        if unit != "top":
            bins[key][unit] = bins[key].get(unit, 0) + 1
    paint(instance.getBBox(), tuple(c // 3 for c in colour))

if reference is not None:
    if kept == 0:
        sys.exit(f"error: {reference_path} shares no cell with {database_path}")
    if reference:
        sys.exit(f"error: {len(reference)} cells of {reference_path} are missing from {database_path}, "
                 f"for example {sorted(reference)[0]}")
    # Changed cells last, so that nothing covers them
    nets = {}
    for instance, colour, kind in changed:
        if kind == "reconnected":
            for term in instance.getITerms():
                net = term.getNet()
                if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                    nets[net.getName()] = net
    for net in nets.values():
        paint_wire(net)
    for instance, colour, kind in changed:
        paint(instance.getBBox(), colour, mark=3)
        key = (kind, unit_of(instance.getName()))
        counts[key] = counts.get(key, 0) + 1
        x, y = instance.getLocation()
        around = bins.get((x // region_size, y // region_size), {})
        region = max(around, key=around.get) if around else "none"
        key = (kind + " by region", region)
        counts[key] = counts.get(key, 0) + 1
    for kind in ("added", "added by region", "resized", "resized by region", "reconnected", "reconnected by region"):
        total = sum(n for (k, _), n in counts.items() if k == kind)
        units = ", ".join(f"{u} {n}" for (k, u), n in sorted(counts.items()) if k == kind)
        print(f"{kind} {total}: {units}")
    print(f"kept {kept}")
    print(f"wires drawn of {len(nets)} nets on reconnected cells")

write_png(image_path, image)
print(f"wrote {image_path}: {width} x {height} pixels, {len(instances)} instances")
