"""Holds a GDS's TopMetal2 to the kit's space beside a wide line (main rule TM2.bR).

The rule: two TopMetal2 lines that run side by side for more than 50 um, at least one of them
wider than 5 um, stand at least 5 um apart; it is not checked inside IND regions. The wide parts
are what an opening by half the width leaves of the drawn TopMetal2 (fill is another datatype and
is not read). Every space or notch under 5 um whose two edges project onto each other over more
than 50 um, with either edge on a wide part, is a marker at the centre of its edge pair. Any
marker fails, and so does a layout without the top cell or without TopMetal2 drawing.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
RULE = "TM2.bR"


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="nandseq")
    parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run beyond which the rule holds (um)")
    parser.add_argument("--space", type=float, default=5.0, help="the space that the rule asks for (um)")
    return parser.parse_args()


def on_wide(edge, wide):
    """True when the edge's middle lies on the outline of a wide part."""
    middle = edge.p1 + (edge.p2 - edge.p1) * 0.5
    probe = db.Box(middle.x - 1, middle.y - 1, middle.x + 1, middle.y + 1)
    return not wide.interacting(db.Region(probe)).is_empty()


def main():
    args = parse()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL tm2 wide space: {args.gds} can't be read: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL tm2 wide space: {args.gds} has no cell {args.top}")
        return 1
    dbu = layout.dbu
    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        print(f"FAIL tm2 wide space: {args.gds} has no TopMetal2 drawing ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
        return 1
    metal = db.Region(top.begin_shapes_rec(metal_index)).merged()
    ind_index = layout.find_layer(*IND)
    if ind_index is not None:
        metal -= db.Region(top.begin_shapes_rec(ind_index))
    if metal.is_empty():
        print(f"FAIL tm2 wide space: {args.gds} has no TopMetal2 drawing in {args.top}")
        return 1

    half = round(args.width / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(args.space / dbu), False, db.Metrics.Projection, None,
                              round(args.run / dbu) + 1, None)
    markers = []
    for pair in pairs.each():
        if on_wide(pair.first, wide) or on_wide(pair.second, wide):
            box = pair.bbox()
            markers.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu,
                            pair.distance() * dbu))
    rule = (f"'Min. space beside a line wider than {args.width:.1f} um, over a run of more than "
            f"{args.run:.1f} um, is {args.space:.1f} um'")
    print(f"tm2 wide space: {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"{pairs.count()} spaces under {args.space:.1f} um over more than {args.run:.1f} um")
    if markers:
        markers.sort()
        places = ", ".join(f"({x:.2f}, {y:.2f})" for x, y, _ in markers)
        for x, y, distance in markers:
            print(f"  {RULE} at ({x:.2f}, {y:.2f}) in {args.top}: space {distance:.2f} um")
        print(f"FAIL tm2 wide space: rule/{RULE}: {len(markers)} of {rule} at {places} in {args.top}")
        return 1
    print(f"PASS tm2 wide space: rule/{RULE}: no marker of {rule} in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
