#!/usr/bin/env python3
"""Routing congestion of a placed design in the corridor and channels of its bank blocks."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_def, read_lef_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="the router's congestion heat map as CSV")
    args = parser.parse_args()

    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_lef_sizes([os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
                            for size in ("256x32", "512x32", "1024x32")])
    design = read_def(args.def_file)
    banks = {(ch, b): box(design, sizes, f"u_core.u_ch{ch}.u_buf.u_bank{b}.u_mem") for ch in (0, 1) for b in range(4)}

    # channel 0 is R0 with banks 0 and 1 above 2 and 3; channel 1 is R270 with banks 0 and 1
    # east of 2 and 3
    block = {ch: (min(banks[ch, b][0] for b in range(4)), min(banks[ch, b][1] for b in range(4)),
                  max(banks[ch, b][2] for b in range(4)), max(banks[ch, b][3] for b in range(4))) for ch in (0, 1)}
    regions = {
        "corridor": (block[0][2], block[1][3], block[1][0], block[0][1]),
        "channel 0, between the rows": (block[0][0], banks[0, 2][3], block[0][2], banks[0, 0][1]),
        "channel 0, between the columns": (banks[0, 2][2], block[0][1], banks[0, 3][0], block[0][3]),
        "channel 1, between the columns": (banks[1, 2][2], block[1][1], banks[1, 0][0], block[1][3]),
        "channel 1, between the rows": (block[1][0], banks[1, 3][3], block[1][2], banks[1, 2][1]),
    }

    cells = [tuple(float(v) for v in row) for row in list(csv.reader(open(args.map)))[1:]]
    for name, (x0, y0, x1, y1) in regions.items():
        values = sorted(v for gx0, gy0, gx1, gy1, v in cells
                        if gx0 >= x0 - 0.05 and gx1 <= x1 + 0.05 and gy0 >= y0 - 0.05 and gy1 <= y1 + 0.05)
        if not values:
            print(f"FAIL congestion: no map cells in the {name}")
            return 1
        print(f"congestion region=\"{name}\" size={x1 - x0:.1f}x{y1 - y0:.1f} cells={len(values)} "
              f"mean={sum(values) / len(values):.1f} p90={values[int(0.9 * (len(values) - 1))]:.1f} "
              f"max={values[-1]:.1f} full={sum(1 for v in values if v >= 100.0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
