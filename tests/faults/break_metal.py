"""Write a layout that breaks the short-edge rules that scripts/upper_metal_gaps.py measures.

--source LAYOUT.gds: a copy of the layout, with an M8 pad of 188 x 40 nm standing 26 nm out of
the west end of the first M8 strap (two 26 nm edges, M8.L.1) and another 20 nm beyond the east
end of the second (M8.S.2), and on M2 and M3, 2 um west of the die, a line end 20 nm from a
wide wire (S.2).
Without --source: those shapes alone, on an empty die, with two M8 pads 44 nm tip to tip (M8.S.3),
two M2 line ends 28 nm apart (M2.S.4) and two M2 line ends 40 nm apart that break nothing.
"""

import argparse

import klayout.db as db

M2, M3, M8, M9 = (20, 0), (30, 0), (80, 0), (90, 0)


def add(layout, cell, spec, x0, y0, x1, y1):
    cell.shapes(layout.layer(*spec)).insert(db.DBox(x0, y0, x1, y1))


def line_end_beside_wire(layout, cell, spec, x, y):
    """An 18 nm wide line end 20 nm from the side of a 180 nm wide wire"""
    add(layout, cell, spec, x, y, x + 1.0, y + 0.018)
    add(layout, cell, spec, x + 1.02, y - 0.1, x + 1.2, y + 0.2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    if args.source:
        layout.read(args.source)
        (top,) = layout.top_cells()
        straps = [polygon.bbox() for polygon in db.Region(top.begin_shapes_rec(layout.layer(*M8))).merged().each()
                  if polygon.bbox().width() * layout.dbu > 2.0 and abs(polygon.bbox().height() * layout.dbu - 0.32) < 1e-6]
        if len(straps) < 2:
            raise SystemExit(f"found {len(straps)} M8 straps in {args.source}, not two or more")
        straps.sort(key=lambda box: (box.bottom, box.left))
        first, second = (box.to_dtype(layout.dbu) for box in straps[:2])
        middle = (first.bottom + first.top) / 2
        add(layout, top, M8, first.left - 0.026, middle - 0.02, first.left + 0.162, middle + 0.02)
        middle = (second.bottom + second.top) / 2
        add(layout, top, M8, second.right + 0.02, middle - 0.02, second.right + 0.208, middle + 0.02)
        west = top.dbbox().left - 2.0
        line_end_beside_wire(layout, top, M2, west - 1.2, 1.0)
        line_end_beside_wire(layout, top, M3, west - 1.2, 2.0)
        print(f"M8 pads at the west end of the strap {first} and 20 nm beyond the east end of {second}")
    else:
        layout.dbu = 0.00025
        top = layout.create_cell("tx_dpd")
        for spec in (M2, M3, M8, M9):
            add(layout, top, spec, 0, 50, 100, 50.4)
        add(layout, top, M8, 10, 0, 20, 0.32)
        add(layout, top, M8, 9.974, 0.14, 10.162, 0.18)
        add(layout, top, M8, 30, 0, 40, 0.32)
        add(layout, top, M8, 40.02, 0.14, 40.208, 0.18)
        add(layout, top, M8, 50, 0.14, 50.188, 0.18)
        add(layout, top, M8, 50.232, 0.14, 50.42, 0.18)
        line_end_beside_wire(layout, top, M2, 0, 0)
        line_end_beside_wire(layout, top, M3, 0, 0)
        add(layout, top, M2, 2, 1, 3, 1.018)
        add(layout, top, M2, 3.028, 1, 4, 1.018)
        add(layout, top, M2, 5, 1, 6, 1.018)
        add(layout, top, M2, 6.04, 1, 7, 1.018)
    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
