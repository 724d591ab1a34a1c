"""Clock nets' capacitance with neighbours at the layer's own spacing, as an extraction to time.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/clock_coupling_bound.py DATABASE.odb RULES SPEF OUT.spef [MILLER | pull]

For every net with a non-default rule, the wire length on each layer is read from the database, and the extraction
rules give the capacitance per micron of a wire between the layers below and above it. With MILLER (default 1), the
bound is a neighbour on each side at the layer's minimum spacing (or the closest row below it), coupling times
MILLER plus the rest, and every capacitor of a net whose extracted capacitance is below its bound is scaled up to it.
With pull, only the net's coupling capacitors are scaled, by the ratio of coupling at minimum spacing to coupling at
the rule's spacing, weighted by the net's wire on each layer: the neighbours that the extraction found are moved in
to minimum spacing. Every other net keeps its extracted values. A summary is printed. It exits non-zero when the
database holds no net with a rule, or when a rule net or a layer's table is missing from the SPEF or the rules.
"""
import collections
import sys

import odb
from openroad import Design, Tech


def rule_table(rules_path, layer_number):
    """(spacing um, coupling pF/um, ground pF/um) rows of the wire between the layers next to it."""
    header = f"Metal {layer_number} OVER {layer_number - 1} UNDER {layer_number + 1}"
    rows = []
    with open(rules_path) as rules:
        inside = False
        for line in rules:
            text = line.strip()
            if text == header:
                inside = True
                continue
            if inside:
                if text.startswith("END DIST"):
                    break
                fields = text.split()
                if len(fields) == 4 and not text.startswith("DIST"):
                    rows.append(tuple(float(value) for value in fields[:3]))
    return rows


def wire_lengths(net, dbu):
    """Length of the net's wire on each routing layer, in um (vias left out)."""
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            long_side = max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
            short_side = min(box.xMax() - box.xMin(), box.yMax() - box.yMin())
            lengths[box.getTechLayer().getName()] += (long_side - short_side) / dbu
    return lengths


def spef_name(name):
    """A database name as the SPEF of the sign-off extraction spells it."""
    return name.replace("\\/", "/").replace("\\.", ".")


def closest_row(rows, spacing):
    """The row at the spacing, or the closest one below it: M6 and M7 have none at 0.032 um, only at 0.024."""
    below = [row for row in rows if row[0] <= spacing + 1e-6]
    return below[-1] if below else None


def scale_net(lines, name, seen, bound, coupling_factor):
    """The D_NET lines of one rule net with its capacitors scaled; its figures go to seen."""
    header = lines[0].split()
    extracted = float(header[2])
    coupling = 0.0
    section = None
    for line in lines[1:]:
        if line.startswith("*"):
            section = "cap" if line.startswith("*CAP") else None
        elif section == "cap" and len(line.split()) == 4:
            coupling += float(line.split()[3])
    if coupling_factor is None:
        ground_factor = max(1.0, bound[name] / extracted) if extracted > 0 else 1.0
        coupling_factor = ground_factor
    else:
        ground_factor = 1.0
    scaled = []
    section = None
    for line in lines[1:]:
        fields = line.split()
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and len(fields) in (3, 4):
            fields[-1] = "%g" % (float(fields[-1]) * (ground_factor if len(fields) == 3 else coupling_factor))
            line = " ".join(fields) + "\n"
        scaled.append(line)
    total = (extracted - coupling) * ground_factor + coupling * coupling_factor
    seen[name] = (extracted, total, coupling)
    header[2] = "%g" % total
    return [" ".join(header) + "\n"] + scaled


def main(odb_path, rules_path, spef_path, out_path, mode):
    pull = mode == "pull"
    miller = 1.0 if pull else float(mode)
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    db_tech = block.getDataBase().getTech()

    # Capacitance per micron at minimum spacing on each side, and coupling at minimum and at double spacing
    per_micron = {}
    coupling_at = {}
    for layer_number in range(2, 8):
        layer_name = f"M{layer_number}"
        minimum = db_tech.findLayer(layer_name).getSpacing() / dbu
        rows = rule_table(rules_path, layer_number)
        row = closest_row(rows, minimum)
        double = closest_row(rows, 2 * minimum)
        if row is None or double is None or double[1] <= 0:
            print(f"ERROR: no rows for {minimum} and {2 * minimum} um on {layer_name} in {rules_path}")
            return 1
        per_micron[layer_name] = 2 * miller * row[1] + row[2]
        coupling_at[layer_name] = (row[1], double[1])
    if pull:
        print("coupling per um (fF) at minimum and double spacing: " + ", ".join(
            f"{layer} {low * 1e3:.4f}, {high * 1e3:.4f}" for layer, (low, high) in sorted(coupling_at.items())))
    else:
        print("bound per um (fF), neighbours at minimum spacing on both sides, coupling x%g: " % miller
              + ", ".join(f"{layer} {value * 1e3:.4f}" for layer, value in sorted(per_micron.items())))

    # Bound of each rule net's wire capacitance
    bound = {}
    pull_of = {}
    length_by_layer = collections.Counter()
    for net in block.getNets():
        if net.getNonDefaultRule() is None:
            continue
        lengths = wire_lengths(net, dbu)
        length_by_layer.update(lengths)
        name = spef_name(net.getName())
        bound[name] = sum(per_micron.get(layer, 0) * length for layer, length in lengths.items())
        at_rule = sum(coupling_at[layer][1] * length for layer, length in lengths.items() if layer in coupling_at)
        at_minimum = sum(coupling_at[layer][0] * length for layer, length in lengths.items() if layer in coupling_at)
        pull_of[name] = at_minimum / at_rule if at_rule > 0 else 1.0
    if not bound:
        print(f"ERROR: no net with a non-default rule in {odb_path}")
        return 1
    print(f"nets with a rule: {len(bound)}, wire by layer (um): "
          + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(length_by_layer.items())))

    # Scale each rule net's capacitors in the SPEF up to its bound, or its coupling capacitors alone
    names = {}
    seen = {}
    coupling_total = 0.0
    section = None
    held = None
    with open(spef_path) as spef, open(out_path, "w") as out:
        for line in spef:
            if held is not None:
                held.append(line)
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = None
                elif line.startswith("*END"):
                    section = None
                    out.writelines(scale_net(held, name, seen, bound, pull_of[name] if pull else None))
                    coupling_total += seen[name][2]
                    held = None
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\.", ".")
            elif line.startswith("*D_NET"):
                section = None
                name = names.get(line.split()[1], line.split()[1])
                if name in bound:
                    held = [line]
                    continue
            out.write(line)

    missing = sorted(name for name, value in bound.items() if name not in seen and value > 0)
    if missing:
        print(f"ERROR: {len(missing)} rule nets with wire are not in {spef_path}, first {missing[0]}")
        return 1
    extracted_total = sum(values[0] for values in seen.values())
    bound_total = sum(values[1] for values in seen.values())
    scaled = sum(1 for values in seen.values() if values[1] > values[0])
    print(f"rule nets' extracted wire capacitance: {extracted_total * 1e3:.1f} fF, of it coupling "
          f"{coupling_total * 1e3:.1f} fF ({100 * coupling_total / extracted_total:.1f}%)")
    print(f"{'pulled in' if pull else 'bound'}: {bound_total * 1e3:.1f} fF (+{(bound_total / extracted_total - 1) * 100:.1f}%), {scaled} nets "
          f"scaled up")
    worst = sorted(seen.items(), key=lambda item: item[1][1] - item[1][0], reverse=True)[:10]
    for name, (extracted, bounded, _) in worst:
        print(f"  {name}: {extracted * 1e3:.2f} fF extracted, {bounded * 1e3:.2f} fF bound")
    print(f"written: {out_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        print("usage: openroad -python -exit clock_coupling_bound.py DATABASE.odb RULES SPEF OUT.spef [MILLER | pull]")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:5], sys.argv[5] if len(sys.argv) == 6 else "1"))
