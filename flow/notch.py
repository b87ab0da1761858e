# Patch same-net Mn.b notches that the detailed router leaves
#
# The kit's deck measures Mn.b (0.21 um) corner to corner on each layer's
# merged metal, so where a via cover's 5 nm jog faces another edge of the
# same net, it is a marker even across metal. We check each net with the
# deck's own KLayout check, fill each such jog along the edge beside it,
# and fail on any marker that is left or any patch too close to another net.
#
#   openroad -python -exit flow/notch.py IN.odb OUT.odb [--check]

import sys

import klayout.db as kdb
import odb

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SPACE_UM = 0.21  # Mn.b of the kit's deck
JOG_UM = 0.05  # longest edge taken for a jog

source, target = sys.argv[1], sys.argv[2]
check_only = "--check" in sys.argv
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
space = round(SPACE_UM * dbu)
jog = round(JOG_UM * dbu)
layer_names = {layer.getId(): layer.getName() for layer in tech.getLayers()}


def wire_boxes(wire):
    """Metal boxes of a wire by layer: segments, via covers and patches."""
    boxes = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, item = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.x(), item.point.y()
                for box in via.getBoxes():
                    boxes.setdefault(box.getTechLayer().getName(), []).append(
                        kdb.Box(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                boxes.setdefault(shape.getTechLayer().getName(), []).append(
                    kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    # The path iterator skips RECT patches; they follow a PATH opcode
    # (the layer's id) and a point (X and Y opcodes), as the router writes them.
    x = y = layer = None
    at = 0
    while at < wire.length():
        opcode, data = wire.getOpcode(at) & 0x1F, wire.getData(at)
        if opcode == 0:
            layer = layer_names[data]
        elif opcode in (1, 2, 7, 8):  # short, junction, via, tech via
            layer = None
        elif opcode == 4:
            x = data
        elif opcode == 5:
            y = data
        elif opcode == 14:
            if layer is None or x is None or y is None:
                raise RuntimeError(f"a patch of {wire.getNet().getName()} follows no path")
            dx1, dy1, dx2, dy2 = data, wire.getData(at + 1), wire.getData(at + 2), wire.getData(at + 3)
            boxes.setdefault(layer, []).append(kdb.Box(x + dx1, y + dy1, x + dx2, y + dy2))
            at += 3
        at += 1
    return boxes


def term_boxes(net):
    """Pin shapes of the net's instance terminals, by layer."""
    boxes = {}
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getName() in LAYERS:
                boxes.setdefault(layer.getName(), []).append(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return boxes


def markers(region):
    return region.space_check(space, False, kdb.Metrics.Euclidian)


def patches(region, found):
    """A box for each marker corner that sits on a jog: the jog and the edge
    beside it span the box. None if some marker has no such corner."""
    corners = {}
    for polygon in region.each_merged():
        points = list(polygon.each_point_hull())
        for i, point in enumerate(points):
            corners.setdefault((point.x, point.y), []).append((points[i - 1], points[(i + 1) % len(points)]))
    boxes = []
    for pair in found.each():
        own = []
        for edge in (pair.first, pair.second):
            for point in (edge.p1, edge.p2):
                for before, after in corners.get((point.x, point.y), []):
                    for short, other in ((before, after), (after, before)):
                        if point.distance(short) <= jog and point.distance(other) > jog:
                            own.append(kdb.Box(min(short.x, other.x), min(short.y, other.y),
                                                   max(short.x, other.x), max(short.y, other.y)))
        if not own:
            return None
        boxes += [box for at, box in enumerate(own) if box not in own[:at] and box not in boxes]
    return boxes


# Shapes of every net, with the nets whose outline has a marker
nets = {}
found_nets = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    boxes = wire_boxes(net.getWire())
    for layer, pins in term_boxes(net).items():
        boxes.setdefault(layer, []).extend(pins)
    nets[net.getName()] = boxes
    for layer in LAYERS:
        if layer in boxes:
            found = markers(kdb.Region(boxes[layer]))
            if not found.is_empty():
                found_nets.append((net, layer, found))
                for pair in found.each():
                    print(f"notch: {net.getName()} {layer} {pair.first.p1.x / dbu:.3f} {pair.first.p1.y / dbu:.3f}"
                          f" to {pair.second.p1.x / dbu:.3f} {pair.second.p1.y / dbu:.3f}"
                          f" ({pair.first.p1.distance(pair.second.p1) / dbu:.4f} um)")
print(f"notch: {len(nets)} nets checked, {sum(f.count() for _, _, f in found_nets)} markers on {len(found_nets)} nets")
if check_only:
    sys.exit(0)

# Metal of every other net, for the clearance of the patches
others = {layer: kdb.Region() for layer in LAYERS}
for boxes in nets.values():
    for layer in LAYERS:
        others[layer].insert(kdb.Region(boxes.get(layer, [])))
for net in block.getNets():
    for swire in net.getSWires() if net.isSpecial() else []:
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                shapes = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                          for box in via.getBoxes()]
            else:
                shapes = [(sbox.getTechLayer(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
            for layer, *box in shapes:
                if layer.getName() in LAYERS:
                    others[layer.getName()].insert(kdb.Box(*box))
ORIENTS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
           "MX": (0, True), "MY": (2, True), "MXR90": (1, True), "MYR90": (3, True)}
for inst in block.getInsts():
    x, y = inst.getTransform().getOffset()
    place = kdb.Trans(*ORIENTS[inst.getOrient()], x, y)
    for obstruction in inst.getMaster().getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None and layer.getName() in LAYERS:
            box = kdb.Box(obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
            others[layer.getName()].insert(place * box)

failed = 0
patched = 0
for net, layer, found in found_nets:
    own = kdb.Region(nets[net.getName()][layer])
    boxes = patches(own, found)
    if boxes is None:
        print(f"notch: ERROR no patch for the marker on {net.getName()} {layer}")
        failed += 1
        continue
    near = (others[layer] & kdb.Region([box.enlarged(space, space) for box in boxes])) - own
    if not kdb.Region(boxes).separation_check(near, space, False, kdb.Metrics.Euclidian).is_empty():
        print(f"notch: ERROR a patch on {net.getName()} {layer} comes within {SPACE_UM} um of another net")
        failed += 1
        continue
    patch = odb.dbWire.create(block, False)
    encoder = odb.dbWireEncoder()
    encoder.begin(patch)
    for box in boxes:
        encoder.newPath(tech.findLayer(layer), "ROUTED")
        encoder.addPoint(box.left, box.bottom)
        encoder.addRect(0, 0, box.width(), box.height())
        print(f"notch: patch {net.getName()} {layer} {box.left / dbu:.3f} {box.bottom / dbu:.3f}"
              f" {box.right / dbu:.3f} {box.top / dbu:.3f}")
        patched += 1
    encoder.end()
    net.getWire().append(patch)
    odb.dbWire.destroy(patch)
    # The net as the database now holds it must be clean.
    boxes = wire_boxes(net.getWire())
    for pins_layer, pins in term_boxes(net).items():
        boxes.setdefault(pins_layer, []).extend(pins)
    if not markers(kdb.Region(boxes[layer])).is_empty():
        print(f"notch: ERROR {net.getName()} {layer} still has a marker after its patch")
        failed += 1

print(f"notch: {patched} patches on {len(found_nets) - failed} nets, {failed} left")
if failed:
    sys.exit(1)
odb.write_db(db, target)
print(f"notch: wrote {target}")
