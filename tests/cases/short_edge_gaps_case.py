#!/usr/bin/env python3
"""Writes two small GDS cases for scripts/short_edge_gaps.py: one with a known set of gaps, one clean.

Each gap in the bad case sits 0.5 nm inside its row's bound, and the clean case moves the same
shapes out to the bound itself.
"""
import sys
from pathlib import Path

import klayout.db as kdb

M1 = (19, 0)
M2 = (20, 0)
M3 = (30, 0)
M8 = (80, 0)
M9 = (90, 0)

# name, layer, spacing (nm), shapes as (x1, y1, x2, y2) in nm given as a function of the gap
CASES = [
    # two long parallel wires
    ("M2.S.1", M2, 18, lambda gap: [(0, 0, 400, 18), (0, 18 + gap, 400, 36 + gap)]),
    # a wire's tip against the side of a crossing wire
    ("M2.S.2", M2, 25, lambda gap: [(1000, 0, 1400, 18), (1400 + gap, -200, 1418 + gap, 200)]),
    # tips of two wires on one track
    ("M3.S.4", M3, 31, lambda gap: [(2000, 0, 2018, 400), (2000, 400 + gap, 2018, 800 + gap)]),
    # tips of two 30 nm stubs
    ("M2.S.3", M2, 27, lambda gap: [(3000, 0, 3200, 30), (3200 + gap, 0, 3400, 30)]),
    # two M8 straps, clean in both cases
    ("M8", M8, 0, lambda gap: [(0, 1000, 4000, 1320), (0, 1810, 4000, 2130)]),
    # a 40 nm M9 tip against a strap
    ("M9.S.2", M9, 43, lambda gap: [(4000, 0, 4600, 40), (4600 + gap, -800, 5400 + gap, 800)]),
]

# A standard cell whose own M1 tips stand 20 nm apart, which is not judged, and a top-level
# M1 rail whose tip stands 20 nm from the cell's M1, which is.
CELL_SHAPES = [(0, 0, 18, 200), (0, 220, 18, 420)]


def write(path, clean):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    scale = 4

    for _, layer, spacing, shapes in CASES:
        gap = spacing if clean else spacing - 0.5
        index = layout.layer(*layer)
        for x1, y1, x2, y2 in shapes(gap):
            top.shapes(index).insert(kdb.Box(*(int(round(value * scale)) for value in (x1, y1, x2, y2))))

    cell = layout.create_cell("cell")
    m1 = layout.layer(*M1)
    for box in CELL_SHAPES:
        cell.shapes(m1).insert(kdb.Box(*(value * scale for value in box)))
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Point(6000 * scale, 0))))
    rail_gap = 31 if clean else 20
    top.shapes(m1).insert(kdb.Box(6000 * scale, (420 + rail_gap) * scale, 6018 * scale, 900 * scale))
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "gaps_bad.gds", clean=False)
    write(folder / "gaps_clean.gds", clean=True)
    # rows that the bad case must report, one marker each, the M1 rail among them
    expected = [case[0] for case in CASES if "." in case[0]] + ["M1.S.4"]
    (folder / "gaps_expected.txt").write_text("".join(f"{name}\n" for name in sorted(expected)))


if __name__ == "__main__":
    main()
