#!/usr/bin/env python3
"""Metal gaps at short edges in a GDS, by the length classes of the ASAP7 PDK Design Rule Manual.

The tables of sections 3.12 (M1 to M3) and 3.18 (M8 and M9) set the spacing of two facing edges
by the lengths of both. The flow's KLayout deck applies the short-edge rows only to polygons
that have no long edge at all, so a wire's tip near another wire is never measured there.

M2, M3, M8 and M9 are judged everywhere. On M1 only a pair that touches metal of the top cell
outside the standard cells is judged, since the kit's cells break these rows among themselves.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as kdb

# GDS layer of each metal, from the platform's layer map: drawing (0) and pin (251) shapes
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}
DATATYPES = (0, 251)

# Each row: rule, spacing (nm), first and second edge class. An edge belongs to a class when
# its length lies in [low, high) nm.
M1_M3_CLASSES = {"tip": (0, 24), "short": (24, 36.5), "long": (36.5, None)}
M1_M3_ROWS = [
    ("S.1", 18, "long", "long"),
    ("S.2", 25, "tip", "long"),
    ("S.2", 25, "short", "long"),
    ("S.3", 27, "short", "short"),
    ("S.4", 31, "tip", "tip"),
    ("S.5", 31, "short", "tip"),
]
M8_M9_CLASSES = {"narrow": (0, 80), "wide": (80, None), "middle": (60, 80)}
M8_M9_ROWS = [
    ("S.2", 43, "narrow", "wide"),
    ("S.3", 46, "narrow", "narrow"),
    ("S.4", 60, "middle", "narrow"),
    ("S.4", 60, "middle", "wide"),
]
TABLES = {
    "M1": (M1_M3_CLASSES, M1_M3_ROWS),
    "M2": (M1_M3_CLASSES, M1_M3_ROWS),
    "M3": (M1_M3_CLASSES, M1_M3_ROWS),
    "M8": (M8_M9_CLASSES, M8_M9_ROWS),
    "M9": (M8_M9_CLASSES, M8_M9_ROWS),
}


class Failure(Exception):
    pass


def edge_class(edges, bounds, dbu):
    low, high = bounds
    low = int(round(low / 1000.0 / dbu))
    high = 2 ** 30 if high is None else int(round(high / 1000.0 / dbu))
    return edges.with_length(low, high, False)


def layer_regions(layout, top, name):
    indexes = [layout.find_layer(LAYERS[name], datatype) for datatype in DATATYPES]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return None, None, []
    everything = kdb.Region()
    own = kdb.Region()
    for index in indexes:
        everything.insert(top.begin_shapes_rec(index))
        own.insert(top.shapes(index))
    # The stream's shapes carry net names as properties, and shapes with different
    # properties would not merge.
    everything.remove_properties()
    own.remove_properties()
    everything.merge()
    return everything, own, indexes


def cell_metal(top, indexes):
    cells = kdb.Region()
    for index in indexes:
        shapes = top.begin_shapes_rec(index)
        shapes.min_depth = 1
        cells.insert(shapes)
    cells.remove_properties()
    cells.merge()
    return cells


def check_layer(layout, top, name, limit_box):
    everything, own, indexes = layer_regions(layout, top, name)
    if everything is None:
        raise Failure(f"{name} (layer {LAYERS[name]}) is not in the stream")
    if limit_box is not None:
        everything = everything & kdb.Region(limit_box)
    dbu = layout.dbu
    classes, rows = TABLES[name]
    edges = everything.edges()
    by_class = {key: edge_class(edges, bounds, dbu) for key, bounds in classes.items()}

    judged = None
    if name == "M1":
        judged = own - cell_metal(top, indexes)

    results = []
    for rule, spacing, first, second in rows:
        distance = int(round(spacing / 1000.0 / dbu))
        if first == second:
            pairs = by_class[first].space_check(distance, False, kdb.Metrics.Projection)
        else:
            pairs = by_class[first].separation_check(by_class[second], distance, False, kdb.Metrics.Projection)
        if judged is not None:
            pairs = pairs.interacting(judged)
        results.append((f"{name}.{rule}", spacing, first, second, pairs))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", required=True, help="text file of every marker")
    parser.add_argument("--layers", default="M1,M2,M3,M8,M9")
    parser.add_argument("--box", help="x1,y1,x2,y2 in um: measure only there")
    parser.add_argument("--show", type=int, default=5, help="markers printed for each row")
    args = parser.parse_args()

    gds = Path(args.gds)
    if not gds.is_file():
        raise Failure(f"{gds} not found")
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    limit_box = None
    if args.box:
        x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
        limit_box = kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu)

    total = 0
    lines = []
    for name in args.layers.split(","):
        for rule, spacing, first, second, pairs in check_layer(layout, top, name, limit_box):
            count = pairs.count()
            total += count
            print(f"SHORT EDGE GAPS: {rule:<6} {spacing:>3} nm  {first:>6} to {second:<6} {count:>7} markers")
            for number, pair in enumerate(pairs.each()):
                box = pair.bbox().to_dtype(layout.dbu)
                gap = pair.distance() * layout.dbu * 1000.0
                line = f"{rule} {gap:.1f} nm at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
                lines.append(line)
                if number < args.show:
                    print(f"  {line}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("".join(f"{line}\n" for line in lines))
    print(f"SHORT EDGE GAPS: {total} markers in {args.gds}; list in {args.report}")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"SHORT EDGE GAPS: cannot run: {error}")
        sys.exit(2)
