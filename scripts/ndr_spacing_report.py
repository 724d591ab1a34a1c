"""Spacing of other nets' wires to the wires of nets that carry a non-default rule, on a routed database.

Run inside OpenROAD's Python:  openroad -python -exit scripts/ndr_spacing_report.py DATABASE.odb

For every net with a non-default rule (the clock tree's double-spacing rules), each wire segment is compared with
the wire segments of every other signal net on the same layer. A pair counts when the two segments run side by side
(they overlap in one direction) closer than the rule's spacing for that layer. The report gives the count of such
pairs by layer and distance, and the closest pairs. It judges nothing: the design rules are checked by sign-off's DRC,
which holds these nets to the layer's own spacing. It exits non-zero when the database cannot be read or holds no
net with a non-default rule, since there is then nothing to measure.
"""
import collections
import sys

import odb
from openroad import Design, Tech

BIN = 2000  # bucket size of the spatial index, in database units


def wire_segments(net):
    """(layer, x0, y0, x1, y1) of each wire segment of the net; vias are left out."""
    wire = net.getWire()
    segments = []
    if wire is None:
        return segments
    it = odb.dbWirePathItr()
    it.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while it.getNextPath(path):
        while it.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            segments.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return segments


def main(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        print(f"ERROR: no block in {path}")
        return 1
    db_tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()

    index = collections.defaultdict(list)
    rule_nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        segments = wire_segments(net)
        if net.getNonDefaultRule() is not None:
            rule_nets.append((net, segments))
        for segment in segments:
            layer, x0, y0, x1, y1 = segment
            for bx in range(x0 // BIN, x1 // BIN + 1):
                for by in range(y0 // BIN, y1 // BIN + 1):
                    index[(layer, bx, by)].append((net.getName(),) + segment[1:])
    if not rule_nets:
        print(f"ERROR: no net with a non-default rule in {path}")
        return 1

    spacing_of = {}
    counts = collections.Counter()
    close = []
    for net, segments in rule_nets:
        rule = net.getNonDefaultRule()
        name = net.getName()
        for layer, x0, y0, x1, y1 in segments:
            key = (rule.getName(), layer)
            if key not in spacing_of:
                layer_rule = rule.getLayerRule(db_tech.findLayer(layer))
                spacing_of[key] = layer_rule.getSpacing() if layer_rule is not None else 0
            spacing = spacing_of[key]
            if spacing <= 0:
                continue
            seen = set()
            for bx in range((x0 - spacing) // BIN, (x1 + spacing) // BIN + 1):
                for by in range((y0 - spacing) // BIN, (y1 + spacing) // BIN + 1):
                    for other in index.get((layer, bx, by), ()):
                        if other[0] == name or other in seen:
                            continue
                        _, a0, b0, a1, b1 = other
                        dx = max(a0 - x1, x0 - a1, 0)
                        dy = max(b0 - y1, y0 - b1, 0)
                        if dx > 0 and dy > 0:
                            continue  # diagonal neighbours do not run side by side
                        distance = max(dx, dy)
                        if distance < spacing:
                            seen.add(other)
                            counts[(layer, distance, spacing)] += 1
                            close.append((distance, layer, name, other[0], x0 / dbu, y0 / dbu))

    print(f"database: {path}")
    print(f"nets with a non-default rule: {len(rule_nets)}")
    rule_spacing = sorted({(layer, spacing) for (_, layer), spacing in spacing_of.items()})
    print("rule spacing by layer (um): " + ", ".join(f"{layer} {spacing / dbu:.3f}" for layer, spacing in rule_spacing))
    print(f"segment pairs closer than the rule's spacing: {sum(counts.values())}")
    for (layer, distance, spacing), count in sorted(counts.items()):
        print(f"  {layer}: {count} at {distance / dbu:.3f} um (rule {spacing / dbu:.3f} um)")
    close.sort()
    for distance, layer, name, other, x, y in close[:10]:
        print(f"  closest: {layer} {distance / dbu:.3f} um, {name} beside {other} at ({x:.2f}, {y:.2f})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit ndr_spacing_report.py DATABASE.odb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
