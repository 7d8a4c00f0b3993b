#!/usr/bin/env python3
# Netlist copy with the reset of some registers taken away

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gates"))

import netlist


def main():
    parser = argparse.ArgumentParser(description="Tie RESET_B high on every register whose name holds a text.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--name", default="u_seq.state")
    arguments = parser.parse_args()

    design, text = netlist.load(arguments.netlist, arguments.models, arguments.top)
    picked = [leaf for leaf in design.leaves if arguments.name in leaf.name() and "RESET_B" in leaf.instance.spans]
    if not picked:
        sys.exit("no register with a reset matches %s" % arguments.name)

    result = netlist.replace_spans(text, [(leaf.instance.spans["RESET_B"], "1'b1") for leaf in picked])
    with open(arguments.output, "w") as handle:
        handle.write(result)
    print("tied RESET_B high on %d registers, such as %s, in %s" % (len(picked), picked[0].name(), arguments.output))


if __name__ == "__main__":
    main()
