#!/usr/bin/env python3
# Netlist copy with the test enable of one clock gate tied low

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gates"))

import netlist
import scan_chains


def main():
    parser = argparse.ArgumentParser(description="Tie the SCE pin of a register group's clock gate low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--gate", default="u_cg_", help="part of the gate's name; the first match is tied")
    arguments = parser.parse_args()

    design, text = netlist.load(arguments.netlist, arguments.models, arguments.top)
    gates = sorted((leaf for leaf in design.leaves if scan_chains.CLOCK_GATE.fullmatch(leaf.cell)
                    and "u_cg_" in leaf.name() and arguments.gate in leaf.name()), key=lambda leaf: leaf.name())
    if not gates:
        sys.exit("no clock gate matches %s" % arguments.gate)
    gate = gates[0]
    if "SCE" not in gate.instance.spans:
        sys.exit("%s has no SCE connection" % gate.name())

    # replace the SCE expression in the text
    result = netlist.replace_spans(text, [(gate.instance.spans["SCE"], "1'b0")])
    with open(arguments.output, "w") as handle:
        handle.write(result)
    print("tied the SCE of %s low into %s" % (gate.name(), arguments.output))


if __name__ == "__main__":
    main()
