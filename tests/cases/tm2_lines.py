#!/usr/bin/env python3
"""Writes a GDS of TopMetal2 lines for the check of the space beside a wide line (TM2.bR).

usage: tm2_lines.py OUT.gds

Top cell nandseq, TopMetal2 drawing only:
- the core ring's TopMetal2 lines as release 1.7 drew them, 8 um wide and 2 um apart along the
  south and north core edges: two markers, at (1320.00, 336.76) and (1320.00, 2305.46);
- an 8 um line 3 um from a 2 um line over 200 um: one marker, at (1100.00, 1009.50);
- lines that the rule passes, each pair over 200 um unless said: 8 um lines 5 um apart, 8 um lines
  2 um apart over 50 um exactly, and 5 um lines 2 um apart.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.splitlines()[2])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nandseq")
    metal = top.shapes(layout.layer(134, 0))

    def line(x1, y1, x2, y2):
        metal.insert(db.DBox(x1, y1, x2, y2))

    # release 1.7's ring: outer and inner line of the south and north sides
    line(325.6, 327.76, 2314.4, 335.76)
    line(335.6, 337.76, 2304.4, 345.76)
    line(335.6, 2296.46, 2304.4, 2304.46)
    line(325.6, 2306.46, 2314.4, 2314.46)
    # a wide line beside a narrow one, 3 um apart
    line(1000.0, 1000.0, 1200.0, 1008.0)
    line(1000.0, 1011.0, 1200.0, 1013.0)
    # passed: 5 um apart; 50 um of run; neither line wider than 5 um
    line(1000.0, 1200.0, 1200.0, 1208.0)
    line(1000.0, 1213.0, 1200.0, 1221.0)
    line(1000.0, 1400.0, 1050.0, 1408.0)
    line(1000.0, 1410.0, 1050.0, 1418.0)
    line(1000.0, 1600.0, 1200.0, 1605.0)
    line(1000.0, 1607.0, 1200.0, 1612.0)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
