#!/usr/bin/env python3
"""Clock gates of the datapath and their clones, from a final DEF"""

import argparse
import re
import sys
from collections import defaultdict

GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
REGISTER_CELL = re.compile(r"sg13g2_s?dfr\w*$")
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+$")


def fail(message):
    print(f"MISS: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} lacks its COMPONENTS or NETS section")
    cells = {}
    for line in components.group(1).splitlines():
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if match:
            cells[match.group(1).replace("\\", "")] = match.group(2)
    # The loads of each gate and buffer output, and the registers behind
    # each gate through buffers
    driven = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))+)", nets.group(1), re.M):
        pins = [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        for name, pin in pins:
            if pin in ("GCLK", "X"):
                driven[name] = [load for load, load_pin in pins if load != name]
    loads = {}
    for name, cell in cells.items():
        if not GATE_CELL.match(cell):
            continue
        count = 0
        queue = list(driven.get(name, []))
        while queue:
            load = queue.pop()
            load_cell = cells.get(load, "")
            if REGISTER_CELL.match(load_cell):
                count += 1
            elif BUFFER_CELL.match(load_cell):
                queue.extend(driven.get(load, []))
        if name in driven:
            loads[name] = count
    return cells, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--pattern", default="u_eq/", help="start of the gates' names")
    arguments = parser.parse_args()
    cells, loads = read_def(arguments.def_file)

    # Each gate instance under its wrapper, the clones under the original's
    # name without their numeric suffix
    families = defaultdict(list)
    for name, cell in cells.items():
        if not GATE_CELL.match(cell) or not name.startswith(arguments.pattern) or "u_cg_" not in name:
            continue
        wrapper = name.rsplit("/", 1)[0]
        original = re.sub(r"_\d+$", "", wrapper)
        if name not in loads:
            fail(f"{name} drives no net")
        families[original].append((wrapper, loads[name]))
    if not families:
        fail(f"no clock gate under {arguments.pattern} in {arguments.def_file}")

    cloned = {gate: members for gate, members in families.items() if len(members) > 1}
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Gate")
    print("     - Instances")
    print("     - Registers of each instance")
    for gate in sorted(cloned):
        members = sorted(cloned[gate], key=lambda item: (len(item[0]), item[0]))
        print(f"   * - {gate}")
        print(f"     - {len(members)}")
        print(f"     - {', '.join(str(count) for _, count in members)}")
    total = sum(len(members) for members in families.values())
    print()
    print(f"{len(families)} gates, {len(cloned)} of them cloned, {total} gate instances, "
          f"{sum(count for members in families.values() for _, count in members)} registers behind them")


if __name__ == "__main__":
    main()
