# SCRATCH DESIGN FOR ROUTING A FEW NETS
# The detailed router, given a routed design, checks and repairs the kept wires of the whole die as well (runs/035), so
# the nets to route are routed in a scratch copy instead. In the copy, every other net's wires inside a window around
# the nets become obstructions and the net itself is removed, and the die outside the window is blocked on every
# routing layer. lane_copy.py then copies the new wires into the design.
import os
import sys

import odb

MICRON_MARGIN = 6.0

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SCRATCH_INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

with open(os.environ["SCRATCH_NETS"]) as handle:
    names = [line.strip() for line in handle if line.strip()]
nets = []
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"lane_scratch: no net {name}")
    nets.append(net)

# WINDOW
points = []
for net in nets:
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points += [(box.xMin(), box.yMin()), (box.xMax(), box.yMax())]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                points += [(box.xMin(), box.yMin()), (box.xMax(), box.yMax())]
die = block.getDieArea()
margin = int(MICRON_MARGIN * dbu)
window = (
    max(die.xMin(), min(x for x, _ in points) - margin),
    max(die.yMin(), min(y for _, y in points) - margin),
    min(die.xMax(), max(x for x, _ in points) + margin),
    min(die.yMax(), max(y for _, y in points) + margin),
)


def overlaps(box):
    return box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]


# SHAPES OF A ROUTED NET
# Segments and vias come from the path iterator, and the router's patches (RECT) from the wire's own opcodes, since
# neither the iterator nor the decoder's getRect gives them in Python.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bbox = via.getBBox()
                origin_x = shape.xMin() - bbox.xMin()
                origin_y = shape.yMin() - bbox.yMin()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), (box.xMin() + origin_x, box.yMin() + origin_y,
                                                        box.xMax() + origin_x, box.yMax() + origin_y)))
            else:
                shapes.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            deltas = [wire.getData(index + offset) for offset in range(4)]
            shapes.append((layer, (point[0] + deltas[0], point[1] + deltas[1],
                                   point[0] + deltas[2], point[1] + deltas[3])))
    return shapes


# HELD NETS AS OBSTRUCTIONS
# The copy is scratch, so the holds that keep repair off the lanes are cleared in it.
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in block.getNets():
    net.setDoNotTouch(False)
keep = {net.getName() for net in nets}
obstructions = 0
removed_nets = 0
for net in list(block.getNets()):
    if net.getName() in keep or net.isSpecial():
        continue
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pin_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if overlaps(pin_box):
                    odb.dbObstruction.create(block, box.getTechLayer(), *pin_box)
                    obstructions += 1
    wire = net.getWire()
    if wire is not None:
        for layer, box in wire_shapes(wire):
            if overlaps(box):
                odb.dbObstruction.create(block, layer, *box)
                obstructions += 1
    odb.dbNet.destroy(net)
    removed_nets += 1
for net in nets:
    net.clearGuides()

# CELLS OUTSIDE THE WINDOW
removed_insts = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        odb.dbInst.destroy(inst)
        removed_insts += 1

# THE DIE OUTSIDE THE WINDOW
ring = [
    (die.xMin(), die.yMin(), die.xMax(), window[1]),
    (die.xMin(), window[3], die.xMax(), die.yMax()),
    (die.xMin(), window[1], window[0], window[3]),
    (window[2], window[1], die.xMax(), window[3]),
]
for layer in tech.getLayers():
    if layer.getType() != "ROUTING" or layer.getRoutingLevel() > 7:
        continue
    for box in ring:
        if box[0] < box[2] and box[1] < box[3]:
            odb.dbObstruction.create(block, layer, *box)

odb.write_db(db, os.environ["SCRATCH_OUTPUT"])
with open(os.environ["SCRATCH_WINDOW"], "w") as handle:
    handle.write(" ".join(str(value) for value in window) + "\n")
print(f"lane_scratch: {len(nets)} nets to route in window {[value / dbu for value in window]} um; "
      f"{obstructions} obstructions from {removed_nets} removed nets, {removed_insts} cells outside removed")
