#!/usr/bin/env python3
# ============================================================================
# macro_edge_drc.py : M4 spacing at the SRAM macros' pin edges
# ============================================================================
"""Checks the deck's M4 spacing rules where the design's metal meets the
SRAM macros' pins, with pin shapes counted as metal.

The macro's abstract itself ends its M4 supply bars 24 nm from its own signal
pins, so the rule fires inside every macro. Those markers are counted and
reported apart, and only markers that involve the design's own metal fail.
"""

import argparse
import sys

import klayout.db as db

M4_LAYERS = ((40, 0), (40, 251))
MACRO_PREFIX = "fakeram"

# Deck rules M4.S.2 and M4.S.1: spacing across x between upright edges, and
# across y between flat edges, measured by projection
RULES = (
    ("M4.S.2", 0.040, 90),
    ("M4.S.1", 0.024, 0),
)


def split_metal(layout):
    """M4 of the design and M4 of the macros, pins included"""
    design = db.Region()
    macro = db.Region()
    top = layout.top_cell()
    for layer, datatype in M4_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(shapes.trans())
                if shapes.cell().name.startswith(MACRO_PREFIX):
                    macro.insert(polygon)
                else:
                    design.insert(polygon)
            shapes.next()
    return design, macro


def markers(region, dbu, space, angle):
    """Edge pairs of one rule, as a set of their coordinates"""
    pairs = region.space_check(round(space / dbu), False, db.Region.Projection)
    found = set()
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if first.dx() != 0 and angle == 90 or first.dy() != 0 and angle == 0:
            continue
        found.add(tuple(sorted([(first.x1, first.y1, first.x2, first.y2),
                                (second.x1, second.y1, second.x2, second.y2)])))
    return found


def plant(layout, macro):
    """A design wire 30 nm across x from the first macro pin"""
    pin = next(macro.each()).bbox()
    gap = round(0.030 / layout.dbu)
    length = round(0.500 / layout.dbu)
    index = layout.find_layer(40, 0)
    layout.top_cell().shapes(index).insert(
        db.Box(pin.right + gap, pin.bottom, pin.right + gap + length, pin.top))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--plant", action="store_true",
                        help="add a wire 30 nm from a macro pin, which must fail")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    design, macro = split_metal(layout)
    if macro.is_empty():
        print("macro_edge_drc: no macro metal found in %s" % args.gds)
        return 1
    if args.plant:
        plant(layout, macro)
        design, macro = split_metal(layout)

    failed = 0
    for name, space, angle in RULES:
        inside = markers(macro, layout.dbu, space, angle)
        merged = markers(design + macro, layout.dbu, space, angle)
        design_markers = merged - inside
        print("%-7s %5d markers inside the macros' own abstract, %d involving the design's metal"
              % (name, len(inside), len(design_markers)))
        for pair in sorted(design_markers)[:10]:
            x, y = pair[0][0] * layout.dbu, pair[0][1] * layout.dbu
            print("        at (%.3f, %.3f)" % (x, y))
        failed += len(design_markers)

    print("macro_edge_drc: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
