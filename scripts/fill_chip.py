"""Fill that the kit's metal fill leaves to do on the sealed chip, inside the seal ring.

Activ and GatPoly fill go only into the top cell and never over a cell's outline, so that the
layout of every cell stays as the kit drew it. Activ fill is kept 1.5 um from each outline, which
covers the kit's spacings to Activ, GatPoly, Cont, NWell and PWell:block inside the cells;
GatPoly fill is kept as far from the outlines and 1.1 um from the Activ fill.

Metal1 to Metal5 are filled here too: the kit's metal fill keeps 1.5 to 2 um between its squares
and left the core's 800 um windows near 23%, against 25%. TopMetal1 and TopMetal2 stay with the
kit's fill.
"""

import argparse

import klayout.db as db

ACTIV_FILL = (1, 22)
METALS = [8, 10, 30, 50, 67]
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
GATPOLY_FILL = (5, 22)
EDGESEAL = (39, 0)


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="nandseq")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--outline-space", type=float, default=1.5)
    parser.add_argument("--poly-rows", action="store_true",
                        help="a row of GatPoly bars between rows of Activ squares, for a die whose macros hold little GatPoly")
    parser.add_argument("--metal5-over-macros", action="store_true",
                        help="Metal5 fill over the SRAMs, which draw no Metal5")
    return parser.parse_args()


def square_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.DBox(0, 0, width, height))
    return cell


def main():
    args = parse()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.input}")
    dbu = layout.dbu

    # inside the seal ring: the hole of its EdgeSeal ring
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGESEAL)))
    if seal.is_empty():
        raise SystemExit(f"no EdgeSeal shapes in {args.input}: the seal ring is missing")
    inside = seal.merged().holes().merged()

    # the seal ring's own rings, on every drawn layer, keep 3 um of every fill
    ring_cells = [cell for cell in layout.each_cell() if cell.name.startswith("sealring")]
    ring_shapes = db.Region()
    for cell in ring_cells:
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                for layer in layout.layer_indexes():
                    if layout.get_info(layer).datatype != 0:
                        continue
                    ring_shapes.insert(db.Region(cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
    inside -= ring_shapes.merged().sized(round(3.0 / dbu))

    # keep-out: the outline of every instance but the seal ring's own and the metal fill's
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.bbox().contains(seal.bbox().center()) and instance.bbox().width() >= seal.bbox().width():
            continue
        if instance.cell.name.endswith("_FILL_CELL"):
            continue
        outlines.insert(instance.bbox())
    outlines.merge()
    space = round(args.outline_space / dbu)
    free = inside - outlines.sized(space)

    # Activ squares of 3.4 um at a 5 um pitch; GatPoly bars of 5 x 1.4 um, 5 um apart along a row
    # and 1.1 um between rows, where the Activ squares leave room. With --poly-rows the Activ rows
    # are 7 um apart, their pieces 4.5 um wide and 0.5 um apart (0.42 um is the least), and a row
    # of bars 0.8 um apart runs 1.1 um from each, which gives ten times the GatPoly fill for about
    # the same Activ fill
    activ_width = 4.5 if args.poly_rows else 3.4
    activ = square_cell(layout, "nsq_fill_activ", ACTIV_FILL, activ_width, 3.4)
    activ_row = 7.0 if args.poly_rows else 5.0
    free.fill(top, activ.cell_index(), activ.bbox(), db.Vector(round(5.0 / dbu), 0),
              db.Vector(0, round(activ_row / dbu)), db.Point(0, 0))
    activ_shapes = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL)))
    poly_free = free - activ_shapes.sized(round(1.1 / dbu))
    poly = square_cell(layout, "nsq_fill_gatpoly", GATPOLY_FILL, 5.0, 1.4)
    if args.poly_rows:
        poly_free.fill(top, poly.cell_index(), poly.bbox(), db.Vector(round(5.8 / dbu), 0),
                       db.Vector(0, round(activ_row / dbu)), db.Point(0, round(4.5 / dbu)))
        poly_shapes = db.Region(top.begin_shapes_rec(layout.layer(*GATPOLY_FILL)))
        poly_free -= poly_shapes.sized(round(0.8 / dbu))
    poly_free.fill(top, poly.cell_index(), poly.bbox(), db.Vector(round(10.0 / dbu), 0),
                   db.Vector(0, round(2.5 / dbu)), db.Point(0, 0))

    # Metal1 to Metal5: 2 um squares where they fit, 1 um squares in what is left, 0.6 um from all
    # metal and from each other, over the standard cells and never into macros or pads. Each piece
    # of free room gets its own grid origin, because one chip-wide grid left most of the narrow
    # room between routed wires empty and the core's centre window short of its 25%.
    blocks = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            blocks.insert(instance.bbox())
    blocks.merge()
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
    macros.merge()
    # the insides of macros, pads and the seal ring are kept out whole, so their shapes are not read
    skipped = [cell.cell_index() for cell in layout.each_cell()
               if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner",
                                        "bondpad", "sealring"))]
    trans = db.Region(top.begin_shapes_rec(layout.layer(*TRANS)))
    half = round(0.3 / dbu)
    metal_added = {}
    for number in METALS:
        keep = db.Region()
        for datatype in (0, 2, 22, 23, 24):
            iterator = top.begin_shapes_rec(layout.layer(number, datatype))
            iterator.unselect_cells(skipped)
            keep.insert(iterator)
        keep = keep.merged().sized(half)
        blocked = blocks
        if args.metal5_over_macros and number == 67:
            blocked = blocks - macros
        keep += blocked.sized(round(2.0 / dbu)) + trans.sized(round(1.0 / dbu))
        keep += db.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
        room = inside - keep
        left = db.Region()
        for size in (2.0, 1.0):
            square = square_cell(layout, f"nsq_fill_metal{number}_{size:.0f}", (number, 22), size, size)
            footprint = square.bbox().enlarged(half, half)
            step = footprint.width()
            room.fill(top, square.cell_index(), footprint, db.Vector(step, 0), db.Vector(0, step),
                      None, left)
            room, left = left, db.Region()
        metal_added[number] = db.Region(top.begin_shapes_rec(layout.layer(number, 22))).area() * dbu * dbu
    print("metal fill: " + ", ".join(f"layer {number} {area:.0f} um2" for number, area in metal_added.items()))

    activ_area = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL))).area() * dbu * dbu
    poly_area = db.Region(top.begin_shapes_rec(layout.layer(*GATPOLY_FILL))).area() * dbu * dbu
    print(f"free area {free.area() * dbu * dbu:.0f} um2, Activ fill {activ_area:.0f} um2, "
          f"GatPoly fill {poly_area:.0f} um2")

    layout.write(args.output)


if __name__ == "__main__":
    main()
