#!/usr/bin/env python3
# Netlist copy with the clamp of one output held open

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gates"))

import netlist


def main():
    parser = argparse.ArgumentParser(description="Tie the enable of the clamp in front of an output port high.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--port", default="pcs_rx_valid")
    arguments = parser.parse_args()

    design, text = netlist.load(arguments.netlist, arguments.models, arguments.top)

    # walk back from the port through buffers to the clamp
    net = design.top_net(arguments.port)
    for _ in range(16):
        driver = design.driver(net)
        if driver is None:
            sys.exit("%s has no single driver" % arguments.port)
        leaf = driver[0]
        if leaf.cell.startswith("sg13g2_and2"):
            break
        if not leaf.cell.startswith("sg13g2_buf"):
            sys.exit("%s is driven by %s, not a clamp" % (arguments.port, leaf.cell))
        net = design.pin_net(leaf, "A")
    else:
        sys.exit("no clamp in front of %s" % arguments.port)

    result = netlist.replace_spans(text, [(leaf.instance.spans["B"], "1'b1")])
    with open(arguments.output, "w") as handle:
        handle.write(result)
    print("tied B of the clamp %s in front of %s high in %s" % (leaf.name(), arguments.port, arguments.output))


if __name__ == "__main__":
    main()
