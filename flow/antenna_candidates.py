# Nets of a routed database whose antenna ratios can reach a fraction of the limits, for
# flow/antenna_near.tcl, which reads each listed net's ratios from check_antennas (about 20 ms
# a net, so that the whole design would take a quarter of an hour).
#
# A gate pin's cumulative ratio on a metal layer is at most the net's metal area over that
# pin's gate area. The metal area is at most (wire length + e * entries) * w, with w the widest
# metal on the layers that the net's wire draws on (by its rule), e the larger of w and the largest minimum area over w, and entries
# the number of entries in the net's wire, each of which adds at most one segment end or one
# patch. A net whose bound over its smallest gate area stays below the fraction of the smallest
# metal limit cannot have a pin at the fraction, and is not listed. A via layer's partial ratio
# is one via's cut area over the gates below it, and a net is listed too when the largest via in the
# net's wire over its smallest gate area reaches the fraction of the smallest via limit.
#
# Run as: openroad -python -exit antenna_candidates.py, with ANTENNA_CANDIDATES_DB (database),
# ANTENNA_CANDIDATES_OUT (net list written) and ANTENNA_CANDIDATES_FRACTION set.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ANTENNA_CANDIDATES_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
fraction = float(os.environ["ANTENNA_CANDIDATES_FRACTION"])
dbu = block.getDbUnitsPerMicron()

metal_limits = []
via_limits = []
for layer in tech.getLayers():
    if not layer.hasDefaultAntennaRule():
        continue
    rule = layer.getDefaultAntennaRule()
    if layer.getType() == "ROUTING" and rule.getCAR() > 0:
        metal_limits.append(rule.getCAR())
    if layer.getType() == "CUT" and rule.getPAR() > 0:
        via_limits.append(rule.getPAR())
if not metal_limits or not via_limits:
    sys.exit("antenna_candidates: no metal or via antenna limits in the technology")
metal_bound = fraction * min(metal_limits)
via_bound = fraction * min(via_limits)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return None
    areas = [area for area, layer in mterm.getDefaultAntennaModel().getGateArea()]
    return max(areas) if areas else None


def cut_area(boxes):
    return sum(box.getDX() * box.getDY() for box in boxes
               if box.getTechLayer() is not None
               and box.getTechLayer().getType() == "CUT") / (dbu * dbu)


via_areas = {}


def wire_contents(wire):
    """The largest cut area of the wire's vias in um2, and the metal layers that it draws on."""
    largest = 0.0
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return largest, layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer())
            continue
        if opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
        else:
            continue
        layers.update((via.getTopLayer(), via.getBottomLayer()))
        key = (opcode, via.getName())
        if key not in via_areas:
            via_areas[key] = cut_area(via.getBoxes())
        largest = max(largest, via_areas[key])


def widest(net, layers):
    """The widest metal of the net on its layers, and the longest end or patch, in um."""
    widths = {layer.getName(): layer.getWidth() for layer in layers}
    rule = net.getNonDefaultRule()
    if rule is not None:
        for layer_rule in rule.getLayerRules():
            name = layer_rule.getLayer().getName()
            if name in widths:
                widths[name] = max(widths[name], layer_rule.getWidth())
    width = max(widths.values()) / dbu
    end = max([width] + [layer.getArea() / width for layer in layers])
    return width, end


checked = 0
listed = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    gates = []
    unknown = False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        area = gate_area(iterm.getMTerm())
        if area is None or area <= 0:
            unknown = True
        else:
            gates.append(area)
    if not gates and not unknown:
        continue
    checked += 1
    wire = net.getWire()
    via, layers = wire_contents(wire)
    width, end = widest(net, layers)
    metal = (wire.getLength() / dbu + end * wire.length()) * width
    if unknown or metal / min(gates) >= metal_bound or via / min(gates) >= via_bound:
        listed.append(net.getName())

with open(os.environ["ANTENNA_CANDIDATES_OUT"], "w") as out:
    for name in listed:
        out.write(name + "\n")
print(f"antenna_candidates: {checked} routed nets with gate pins, {len(listed)} can reach "
      f"{fraction:g} of a limit (bounds over the smallest gate area: metal {metal_bound:g}, "
      f"via {via_bound:g})")
