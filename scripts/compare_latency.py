#!/usr/bin/env python3
"""Port register latency against release 1.1"""

import argparse
import re
import sys

CLOCKS = ("eq_clk", "cfg_clk")
CORNER_LINE = re.compile(r"^clock report: (\S+) corner")
LATENCY_LINE = re.compile(r"^port latency: (\S+) (\d+) registers, mean (-?[0-9.]+) ns")


def read_report(path):
    corner = None
    latency = {}
    try:
        with open(path) as report:
            for line in report:
                match = CORNER_LINE.match(line)
                if match and corner is None:
                    corner = match.group(1)
                match = LATENCY_LINE.match(line)
                if match:
                    latency[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    except OSError as error:
        print(f"MISS: cannot read {path}: {error.strerror}")
        return None, {}
    return corner, latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="clock report of the new layout")
    parser.add_argument("old", help="clock report of release 1.1 at the same corner")
    parser.add_argument("--limit", type=float, default=0.05, help="largest difference of a mean, ns")
    args = parser.parse_args()

    new_corner, new = read_report(args.new)
    old_corner, old = read_report(args.old)
    misses = 0

    # Check that both reports are of one corner
    if new_corner is None or old_corner is None:
        print(f"MISS: no corner in {args.new if new_corner is None else args.old}")
        return 1
    if new_corner != old_corner:
        print(f"MISS: {args.new} is at the {new_corner} corner, {args.old} at the {old_corner} corner")
        return 1

    # Compare the mean of each clock
    print(f"port latency at the {new_corner} corner: {args.new} against {args.old}, limit {args.limit:.3f} ns")
    print(f"{'clock':<10} {'registers':>9} {'mean':>8} {'1.1 regs':>9} {'1.1 mean':>9} {'difference':>11}")
    for clock in CLOCKS:
        for figures, path in ((new, args.new), (old, args.old)):
            if clock not in figures:
                print(f"MISS: {path} gives no port latency of {clock}")
                misses += 1
        if clock not in new or clock not in old:
            continue
        difference = new[clock][1] - old[clock][1]
        print(f"{clock:<10} {new[clock][0]:>9} {new[clock][1]:>8.3f} {old[clock][0]:>9} {old[clock][1]:>9.3f}"
              f" {difference:>+11.3f}")
        if abs(difference) > args.limit:
            print(f"MISS: mean port latency of {clock} moved {difference:+.3f} ns, beyond {args.limit:.3f} ns")
            misses += 1

    print(f"port latency: {new_corner} corner, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
