"""Short edges and the gaps at short edges on M2, M3, M8 and M9, over the whole die.

Measures these rules of the ASAP7 design rule manual on the merged metal of each layer, in the
layout's top cell and every cell below it. Lengths are the edges' own, in nm.

  M2, M3 (section M1-M3 design rules)
    S.2  an edge of 36 or less stands at least 25 from an edge over 36 (tip to side)
    S.3  two edges of 24 to 36 stand at least 27 apart (tip to tip)
    S.4  two edges under 24 stand at least 31 apart (tip to tip)
    S.5  an edge of 24 to 36 stands at least 31 from an edge under 24 (tip to tip)
  M8, M9 (section M8-M9 design rules)
    L.1  every edge is at least 40 long
    S.2  an edge under 80 stands at least 43 from an edge of 80 or more (tip to side)
    S.3  two edges under 80 stand at least 46 apart (tip to tip)
    S.4  an edge of 60 to under 80 stands at least 60 from any other edge

A gap is measured between two facing edges, of two shapes or of one, with the projection metric;
edges that meet at a right angle are not compared. The flow's KLayout deck flags its tip-to-side
rules only where neither edge of the gap is long, and so passes a line end or a pad facing a
wire or a strap. Not measured here: the corner-to-corner rule of M2 and M3 (S.6) and the wide-metal
spacings of M8 and M9 (S.5 to S.8). M1 is left out, since the kit's cells break its tip rules
where they abut.

Usage: python upper_metal_gaps.py LAYOUT.gds REPORT.txt
Exits 0 with no marker, 1 with markers, 2 when the layout can't be read or a layer holds no metal.
"""

import sys

import klayout.db as db

# (GDS layer, datatype), then each rule: (name, first edges, second edges or None for the same
# set, least gap), with edge sets as [shortest, longest) in nm, None for no bound
LAYERS = {
    "M2": ((20, 0), [("S.2", (0, 36.25), (36.25, None), 25), ("S.3", (24, 36.25), None, 27),
                     ("S.4", (0, 24), None, 31), ("S.5", (24, 36.25), (0, 24), 31)]),
    "M3": ((30, 0), [("S.2", (0, 36.25), (36.25, None), 25), ("S.3", (24, 36.25), None, 27),
                     ("S.4", (0, 24), None, 31), ("S.5", (24, 36.25), (0, 24), 31)]),
    "M8": ((80, 0), [("L.1", (0, 40), "length", 0), ("S.2", (0, 80), (80, None), 43),
                     ("S.3", (0, 80), None, 46), ("S.4", (60, 80), (0, 60), 60), ("S.4", (60, 80), (80, None), 60),
                     ("S.4", (60, 80), None, 60)]),
    "M9": ((90, 0), [("L.1", (0, 40), "length", 0), ("S.2", (0, 80), (80, None), 43),
                     ("S.3", (0, 80), None, 46), ("S.4", (60, 80), (0, 60), 60), ("S.4", (60, 80), (80, None), 60),
                     ("S.4", (60, 80), None, 60)]),
}
SHOWN = 20


def dbu(layout, nm):
    return None if nm is None else int(round(nm / 1000 / layout.dbu))


def select(layout, edges, bounds):
    return edges.with_length(dbu(layout, bounds[0]), dbu(layout, bounds[1]), False)


def at(layout, box):
    centre = box.center()
    return f"({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f})"


def measure(layout, top, name, spec, rules):
    index = layout.find_layer(*spec)
    if index is None:
        raise ValueError(f"{name} ({spec[0]}/{spec[1]}) is not in the layout")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise ValueError(f"{name} holds no shape")
    edges = db.Edges()
    edges.merged_semantics = False
    for polygon in metal.each():
        for edge in polygon.each_edge():
            edges.insert(edge)
    found = {}
    for rule, first, second, gap in rules:
        markers = found.setdefault(f"{name}.{rule}", [])
        one = select(layout, edges, first)
        if second == "length":
            markers += [f"edge of {edge.length() * layout.dbu * 1000:.1f} nm at {at(layout, edge.bbox())}" for edge in one.each()]
        elif second is None:
            markers += [f"gap of {pair.distance() * layout.dbu * 1000:.1f} nm at {at(layout, pair.bbox())}"
                        for pair in one.space_check(dbu(layout, gap), False, db.Metrics.Projection).each()]
        else:
            other = select(layout, edges, second)
            markers += [f"gap of {pair.distance() * layout.dbu * 1000:.1f} nm at {at(layout, pair.bbox())}"
                        for pair in one.separation_check(other, dbu(layout, gap), False, db.Metrics.Projection).each()]
    lines = [f"{name}: {metal.count()} merged shapes, {edges.count()} edges"]
    for rule, markers in found.items():
        lines.append(f"  {rule}: {len(markers)} markers")
        lines += [f"    {marker}" for marker in markers[:SHOWN]]
        if len(markers) > SHOWN:
            lines.append(f"    and {len(markers) - SHOWN} more")
    return sum(len(markers) for markers in found.values()), lines


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, report = sys.argv[1:]
    lines = [f"Short edges and gaps at short edges on M2, M3, M8 and M9 of {source}"]
    status = 0
    try:
        layout = db.Layout()
        layout.read(source)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"the layout has {len(tops)} top cells, not one")
        lines.append(f"Top cell {tops[0].name}")
        total = 0
        for name, (spec, rules) in LAYERS.items():
            count, found = measure(layout, tops[0], name, spec, rules)
            total += count
            lines += found
        lines.append(f"{total} markers: " + ("PASS" if total == 0 else "FAIL"))
        status = 0 if total == 0 else 1
    except (RuntimeError, ValueError) as error:
        lines.append(f"cannot measure: {error}")
        lines.append("ERROR")
        status = 2
    print("\n".join(lines))
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
