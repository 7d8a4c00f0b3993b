#!/usr/bin/env python3
# GDS copy with one standard cell moved

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Move one instance of a standard cell in the top cell.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--step", type=float, default=0.48, help="move to the east, um")
    arguments = parser.parse_args()

    print(f"move_one_cell: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    cell = layout.cell(arguments.cell)
    if top is None or cell is None:
        sys.exit(f"move_one_cell: {arguments.gds} has no cell {arguments.top if top is None else arguments.cell}")

    # Take the instance nearest the middle of the layout
    middle = top.dbbox().center()
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not instances:
        sys.exit(f"move_one_cell: {arguments.top} holds no {arguments.cell}")
    instance = min(instances, key=lambda candidate: candidate.dbbox().center().distance(middle))

    before = instance.dcplx_trans
    instance.transform(db.DTrans(arguments.step, 0.0))
    print(f"move_one_cell: {arguments.cell} moved from {before} to {instance.dcplx_trans}", flush=True)
    layout.write(arguments.output)
    print(f"move_one_cell: wrote {arguments.output}")


if __name__ == "__main__":
    main()
