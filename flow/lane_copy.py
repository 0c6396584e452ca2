# WIRES FROM THE SCRATCH DESIGN
# Each routed net of the scratch design (lane_scratch.py) is encoded again into the design, opcode by opcode, so that
# the router's patches and wire extensions come with it. Layers, vias and rules are found by name.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["COPY_INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, os.environ["COPY_SCRATCH"])
scratch_block = scratch_db.getChip().getBlock()

with open(os.environ["COPY_NETS"]) as handle:
    names = [line.strip() for line in handle if line.strip()]


def layer_of(layer):
    found = tech.findLayer(layer.getName())
    if found is None:
        sys.exit(f"lane_copy: no layer {layer.getName()}")
    return found


def rule_of(rule):
    if rule is None:
        return None
    ndr = rule.getNonDefaultRule()
    if ndr is None:
        sys.exit("lane_copy: a wire rule without a non-default rule")
    target = block.findNonDefaultRule(ndr.getName())
    if target is None:
        sys.exit(f"lane_copy: no non-default rule {ndr.getName()}")
    layer_rule = target.getLayerRule(layer_of(rule.getLayer()))
    if layer_rule is None:
        sys.exit(f"lane_copy: rule {ndr.getName()} has no layer {rule.getLayer().getName()}")
    return layer_rule


copied = 0
for name in names:
    source_net = scratch_block.findNet(name)
    net = block.findNet(name)
    if source_net is None or net is None:
        sys.exit(f"lane_copy: net {name} is missing")
    source = source_net.getWire()
    if source is None:
        sys.exit(f"lane_copy: the scratch design did not route {name}")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = layer_of(decoder.getLayer())
            kind = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = rule_of(decoder.getRule())
            if opcode == odb.dbWireDecoder.PATH:
                if rule is None:
                    encoder.newPath(layer, kind)
                else:
                    encoder.newPath(layer, kind, rule)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                target = junctions[decoder.getJunctionValue()]
                if rule is None:
                    encoder.newPath(target, kind)
                else:
                    encoder.newPath(target, kind, rule)
            else:
                sys.exit(f"lane_copy: {name} has a short or virtual wire, which this copy does not take")
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"lane_copy: no technology via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            source_via = decoder.getVia()
            via = block.findVia(source_via.getName())
            if via is None:
                via = odb.dbVia.create(block, source_via.getName())
                for box in source_via.getBoxes():
                    odb.dbBox.create(via, layer_of(box.getTechLayer()), box.xMin(), box.yMin(), box.xMax(),
                                     box.yMax())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*[source.getData(index + offset) for offset in range(4)])
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"lane_copy: {name} has a rule outside a path's start")
        else:
            sys.exit(f"lane_copy: {name} has opcode {opcode}, which this copy does not take")
    encoder.end()
    copied += 1

odb.write_db(db, os.environ["COPY_OUTPUT"])
print(f"lane_copy: {copied} nets copied")
