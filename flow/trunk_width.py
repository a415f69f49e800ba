# ============================================================================
# trunk_width.py -- widen clock trunk tapers outside their pins' cells
# ============================================================================
import os
import sys
from collections import defaultdict

import odb
import openroad

BUCKET_UM = 10.0

# The detailed router narrows every wire of a net with a non-default rule to
# the default width within three pitches of each pin's access points, and a
# Metal2 stub there often runs out of the pin's cell into the next row. Such
# a stub gets the rule's width back wherever the rule's spacing, or else the
# layer's own spacing for a wire that wide, is free around it. Stubs inside a
# pin's cell keep the default width of the pin.

db = openroad.get_db()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
size = round(BUCKET_UM * dbu)
Decoder = odb.dbWireDecoder


# ----------------------------------------------------------------------------
# Shapes of every net, pin and obstruction above Metal1
# ----------------------------------------------------------------------------

shapes = defaultdict(list)


def buckets(layer, box):
    for x in range(box[0] // size, box[2] // size + 1):
        for y in range(box[1] // size, box[3] // size + 1):
            yield (layer, x, y)


def add(layer, box, owner):
    if layer == "Metal1":
        return
    for key in buckets(layer, box):
        shapes[key].append((box, owner))


def add_via(via, x, y, owner):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            add(layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), owner)


path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
iterator = odb.dbWirePathItr()
for net in block.getNets():
    owner = net.getId()
    wire = net.getWire()
    if wire is not None:
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    add_via(shape.getVia() or shape.getTechVia(), path_shape.point.x(), path_shape.point.y(), owner)
                else:
                    add(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), owner)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                x, y = sbox.getViaXY()
                add_via(sbox.getBlockVia() or sbox.getTechVia(), x, y, owner)
            else:
                add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), owner)

# A cell's obstruction in the die's coordinates
def place(inst, box):
    x, y = inst.getTransform().getOffset()
    orient = inst.getOrient()
    corners = []
    for px, py in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        px, py = {"R0": (px, py), "R90": (-py, px), "R180": (-px, -py), "R270": (py, -px),
                  "MY": (-px, py), "MX": (px, -py), "MXR90": (py, px), "MYR90": (-py, -px)}[orient]
        corners.append((px + x, py + y))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


for inst in block.getInsts():
    master = inst.getMaster()
    for iterm in inst.getITerms():
        owner = iterm.getNet().getId() if iterm.getNet() is not None else None
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), owner)
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            add(layer.getName(), place(inst, box), None)


# A shape of the net itself that the wider wire does not touch would leave
# a notch between them (M2.b), so it counts like any other shape
def touch(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


# A shape of the net itself that the wider wires do not touch would leave
# a notch between them (M2.b), so it counts like any other shape
def clear(owner, layer, boxes, spacing):
    for box in boxes:
        grown = (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
        for key in buckets(layer, grown):
            for other, other_owner in shapes.get(key, ()):
                if other_owner is not None and other_owner == owner and any(touch(other, own) for own in boxes):
                    continue
                if other[0] < grown[2] and grown[0] < other[2] and other[1] < grown[3] and grown[1] < other[3]:
                    return False
    return True


# ----------------------------------------------------------------------------
# Trunk wires, decoded
# ----------------------------------------------------------------------------

# The decoder gives no patch rectangle to Python, so patches are read from
# the wire's own operands, in the order the decoder meets them.
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def decode(wire):
    patches = [[wire.getData(index + step) for step in range(4)] for index in range(wire.length())
               if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    operations = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        code = decoder.next()
        if code == Decoder.END_DECODE:
            return operations
        if code == Decoder.PATH:
            operations.append({"op": "path", "layer": decoder.getLayer(), "type": decoder.getWireType(), "rule": None})
        elif code == Decoder.JUNCTION:
            operations.append({"op": "junction", "layer": decoder.getLayer(), "type": decoder.getWireType(),
                               "rule": None, "from": decoder.getJunctionValue()})
        elif code == Decoder.SHORT:
            operations.append({"op": "short", "layer": decoder.getLayer(), "type": decoder.getWireType(),
                               "rule": None, "from": decoder.getJunctionValue()})
        elif code == Decoder.RULE:
            operations[-1]["rule"] = decoder.getRule()
        elif code == Decoder.POINT:
            operations.append({"op": "point", "at": list(decoder.getPoint())[:2], "id": decoder.getJunctionId()})
        elif code == Decoder.POINT_EXT:
            operations.append({"op": "point", "at": list(decoder.getPoint_ext())[:3], "id": decoder.getJunctionId()})
        elif code == Decoder.VIA:
            operations.append({"op": "via", "via": decoder.getVia(), "id": decoder.getJunctionId()})
        elif code == Decoder.TECH_VIA:
            operations.append({"op": "tech_via", "via": decoder.getTechVia(), "id": decoder.getJunctionId()})
        elif code == Decoder.RECT:
            operations.append({"op": "rect", "rect": patches.pop(0)})
        elif code == Decoder.ITERM:
            operations.append({"op": "iterm", "iterm": decoder.getITerm()})
        elif code == Decoder.BTERM:
            operations.append({"op": "bterm", "bterm": decoder.getBTerm()})
        else:
            print(f"FAIL trunk_width: wire operation {code} of {wire.getNet().getName()} not handled")
            sys.exit(1)


def encode(wire, operations):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for entry in operations:
        op = entry["op"]
        rule = [entry["rule"]] if entry.get("rule") is not None else []
        if op == "path":
            encoder.newPath(entry["layer"], entry["type"], *rule)
        elif op == "junction":
            encoder.newPath(junctions[entry["from"]], entry["type"], *rule)
        elif op == "short":
            encoder.newPathShort(junctions[entry["from"]], entry["layer"], entry["type"], *rule)
        elif op == "point":
            junctions[entry["id"]] = encoder.addPoint(*entry["at"])
        elif op == "via":
            junctions[entry["id"]] = encoder.addVia(entry["via"])
        elif op == "tech_via":
            junctions[entry["id"]] = encoder.addTechVia(entry["via"])
        elif op == "rect":
            encoder.addRect(*entry["rect"])
        elif op == "iterm":
            encoder.addITerm(entry["iterm"])
        elif op == "bterm":
            encoder.addBTerm(entry["bterm"])
    encoder.end()


# The cell of one of the net's pins that holds the whole segment
def in_pin_cell(net, start, end):
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        if min(start[0], end[0]) >= box.xMin() and max(start[0], end[0]) <= box.xMax() and \
                min(start[1], end[1]) >= box.yMin() and max(start[1], end[1]) <= box.yMax():
            return True
    return False


def count_shapes(wire):
    count = 0
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            count += 1
    return count


# ----------------------------------------------------------------------------
# Widening
# ----------------------------------------------------------------------------

outside = 0
widened = 0
narrow_spacing = 0
blocked = []
nets = 0
trunks = 0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    wire = net.getWire()
    if rule is None or wire is None:
        continue
    trunks += 1
    operations = decode(wire)
    paths = []
    current = None
    last = None
    for entry in operations:
        if entry["op"] in ("path", "junction", "short"):
            current = entry
            last = None
            paths.append(entry)
            entry["segments"] = []
        elif entry["op"] == "point":
            if current is not None and last is not None and entry["at"][:2] != last:
                current["segments"].append((last, entry["at"][:2]))
            last = entry["at"][:2]
    changed = False
    def boxes_of(entry, half):
        return [(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                 max(start[0], end[0]) + half, max(start[1], end[1]) + half) for start, end in entry["segments"]]

    for entry in paths:
        layer = entry["layer"]
        layer_rule = rule.getLayerRule(layer)
        if entry["rule"] is not None or layer_rule is None or layer.getName() == "Metal1":
            continue
        away = [segment for segment in entry["segments"] if not in_pin_cell(net, *segment)]
        if not away:
            continue
        outside += len(away)
        half = layer_rule.getWidth() // 2

        # The stub alone, else with the narrow wires of the net that it
        # touches, whose via pads would otherwise leave notches beside it
        group = [entry]
        wide = boxes_of(entry, half)
        touching = [other for other in paths if other is not entry and other["rule"] is None
                    and other["layer"] == layer
                    and any(touch(box, mine) for box in boxes_of(other, layer.getWidth() // 2) for mine in wide)]
        choices = [group, group + touching] if touching else [group]
        spacings = [layer_rule.getSpacing(), layer.getSpacing(layer_rule.getWidth(), 100 * dbu)]
        chosen = None
        for spacing in spacings:
            for members in choices:
                boxes = [box for member in members for box in boxes_of(member, half)]
                if clear(net.getId(), layer.getName(), boxes, spacing):
                    chosen = (members, boxes, spacing)
                    break
            if chosen:
                break
        if chosen is None:
            blocked.extend((net.getName(), layer.getName(), start, end) for start, end in away)
            continue
        members, boxes, spacing = chosen
        if spacing == spacings[0]:
            widened += len(away)
        else:
            narrow_spacing += len(away)
        for member in members:
            member["rule"] = layer_rule
        for box in boxes:
            add(layer.getName(), box, net.getId())
        changed = True
    if changed:
        before = count_shapes(wire)
        encode(wire, operations)
        if count_shapes(wire) != before:
            print(f"FAIL trunk_width: {net.getName()} has {count_shapes(wire)} shapes after widening, {before} before")
            sys.exit(1)
        nets += 1

if not trunks:
    print("FAIL trunk_width: no routed net with a non-default rule")
    sys.exit(1)
print(f"TRUNK tapers outside pin cells {outside}, widened {widened + narrow_spacing} on {nets} nets "
      f"({narrow_spacing} with only the layer's spacing), left {len(blocked)}")
for name, layer, start, end in blocked[:20]:
    print(f"TRUNK left {name} {layer} ({start[0] / dbu:.3f}, {start[1] / dbu:.3f}) to ({end[0] / dbu:.3f}, {end[1] / dbu:.3f})")
odb.write_db(db, os.environ["OUT_DB"])
