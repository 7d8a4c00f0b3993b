#!/usr/bin/env python3
# GDS copy with instances of the top cell moved

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Move instances of a cell in the top cell by a step.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--cell", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--at", action="append", required=True, metavar="X,Y",
                        help="origin of an instance to move, um")
    parser.add_argument("--step", default="0,0.63", metavar="DX,DY", help="move, um")
    arguments = parser.parse_args()
    dx, dy = (float(value) for value in arguments.step.split(","))

    print(f"move_macros: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    cell = layout.cell(arguments.cell)
    if top is None or cell is None:
        sys.exit(f"move_macros: {arguments.gds} has no cell {arguments.top if top is None else arguments.cell}")
    for text in arguments.at:
        x, y = (float(value) for value in text.split(","))
        found = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()
                 and abs(instance.dcplx_trans.disp.x - x) < 1e-4 and abs(instance.dcplx_trans.disp.y - y) < 1e-4]
        if len(found) != 1:
            sys.exit(f"move_macros: {len(found)} instances of {arguments.cell} at ({x:g}, {y:g}), not one")
        found[0].transform(db.DTrans(dx, dy))
        print(f"move_macros: {arguments.cell} moved from ({x:g}, {y:g}) to {found[0].dcplx_trans}", flush=True)
    layout.write(arguments.output)
    print(f"move_macros: wrote {arguments.output}")


if __name__ == "__main__":
    main()
