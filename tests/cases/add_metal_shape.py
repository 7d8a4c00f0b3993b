#!/usr/bin/env python3
# GDS copy with one rectangle added

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Add a rectangle on one layer in the middle of the top cell.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--layer", default="30/0", help="layer/datatype, Metal3 drawing by default")
    parser.add_argument("--size", type=float, default=1.0, help="side of the square, um")
    arguments = parser.parse_args()

    print(f"add_metal_shape: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"add_metal_shape: {arguments.gds} has no cell {arguments.top}")

    # Add the square
    layer, datatype = (int(number) for number in arguments.layer.split("/"))
    middle = top.dbbox().center()
    half = arguments.size / 2
    square = db.DBox(middle.x - half, middle.y - half, middle.x + half, middle.y + half)
    top.shapes(layout.layer(layer, datatype)).insert(square)
    print(f"add_metal_shape: added {square} um on {arguments.layer}", flush=True)
    layout.write(arguments.output)
    print(f"add_metal_shape: wrote {arguments.output}")


if __name__ == "__main__":
    main()
