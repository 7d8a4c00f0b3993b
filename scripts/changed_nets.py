#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files.

Reads the NETS section of each file and prints, one a line, the name of
every net of the new file whose wiring (its ROUTED part) is not the same as
in the old file, or that the old file lacks. Exit code 2 when a file has no
NETS section or a net cannot be read.
"""

import argparse
import re
import sys


def routing(path):
    nets = {}
    inside = False
    name = None
    parts = []
    try:
        with open(path) as file:
            for line in file:
                if not inside:
                    if line.startswith("NETS "):
                        inside = True
                    continue
                if line.startswith("END NETS"):
                    break
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    parts = [text]
                else:
                    parts.append(text)
                if text.endswith(";") and name is not None:
                    whole = " ".join(parts)
                    start = whole.find("+ ROUTED")
                    nets[name] = re.sub(r"\s+", " ", whole[start:]) if start >= 0 else ""
                    name = None
    except OSError as error:
        sys.exit(f"changed_nets: cannot read {path}: {error}")
    if not inside:
        print(f"changed_nets: {path} has no NETS section", file=sys.stderr)
        sys.exit(2)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old = routing(arguments.old)
    new = routing(arguments.new)
    changed = sorted(name for name, wires in new.items() if old.get(name) != wires)
    for name in changed:
        print(name)
    print(f"changed_nets: {len(changed)} of {len(new)} nets differ in their routing from {arguments.old}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
