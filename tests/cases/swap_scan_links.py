#!/usr/bin/env python3
# Netlist copy with two scan chain links swapped

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gates"))

import netlist
import scan_chains


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops on different chains.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--chains", default="0-17")
    arguments = parser.parse_args()

    chains = []
    for part in arguments.chains.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))
    design, text = netlist.load(arguments.netlist, arguments.models, arguments.top)
    found, _, _ = scan_chains.trace(design, chains, {})
    by_name = {leaf.name(): leaf for leaf in design.leaves}

    # The two flops must sit in one module, so that each link's net is
    # known on the other side.
    picked = None
    for first in found:
        for second in found:
            if second["chain"] <= first["chain"] or first["length"] < 3 or second["length"] < 3:
                continue
            one = by_name[first["flops"][first["length"] // 2]]
            other = by_name[second["flops"][second["length"] // 3]]
            if one.module is other.module:
                picked = (first["chain"], one, second["chain"], other)
                break
        if picked:
            break
    if picked is None:
        sys.exit("no two chains of three flops or more share a module")

    # swap the two SCD expressions in the text
    chain_one, one, chain_other, other = picked
    one_span = one.instance.spans["SCD"]
    other_span = other.instance.spans["SCD"]
    result = netlist.replace_spans(text, [(one_span, text[other_span[0]:other_span[1]]),
                                          (other_span, text[one_span[0]:one_span[1]])])
    with open(arguments.output, "w") as handle:
        handle.write(result)
    print("swapped the scan inputs of %s (chain %d) and %s (chain %d) into %s"
          % (one.name(), chain_one, other.name(), chain_other, arguments.output))


if __name__ == "__main__":
    main()
