#!/usr/bin/env python3
"""Nets whose extracted capacitance differs between two SPEF files"""

import argparse
import sys


def read_capacitance(path):
    names = {}
    capacitance = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_changes: FAIL, cannot read '{line.strip()}' in {path}")
                capacitance[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    if not capacitance:
        sys.exit(f"spef_changes: FAIL, {path} holds no net")
    return capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--min-ff", type=float, default=0.5)
    arguments = parser.parse_args()
    old = read_capacitance(arguments.old)
    new = read_capacitance(arguments.new)

    # List each net of both layouts that gained or lost capacitance
    changed = []
    for name in sorted(set(old) & set(new)):
        delta = (new[name] - old[name]) * 1000.0
        if abs(delta) >= arguments.min_ff:
            changed.append((name, delta))
    for name, delta in changed:
        print(f"{name} {delta:+.2f}")
    print(f"spef_changes: {len(changed)} nets of both layouts changed by {arguments.min_ff} fF or more, "
          f"{len(set(new) - set(old))} new, {len(set(old) - set(new))} gone", file=sys.stderr)


if __name__ == "__main__":
    main()
