#!/usr/bin/env python3
# Cells and area by group

import argparse
import fnmatch
import re
import sys
from collections import Counter

GROUPS = [
    ("flop", "Scan flops"),
    ("logic", "Logic"),
    ("hold", "Hold buffers (leaf name hold*)"),
    ("clock", "Clock tree and delay buffers"),
    ("gate", "Clock gates"),
    ("repair", "Repair and port buffers"),
    ("tie", "Tie cells"),
    ("reset", "Reset tree"),
    ("spare", "Spares"),
    ("antenna", "Antenna diodes"),
]
LEFT_OUT = [("fill", "Fill and decap"), ("tap", "Taps"), ("macro", "Macros")]

# Cells by kind
LEF_CLASSES = {"BLOCK": "macro", "SPACER": "fill", "WELLTAP": "tap", "ENDCAP": "tap", "ANTENNACELL": "antenna"}
TAP_CELLS = ["*tapcell*"]
TIE_CELLS = ["sg13g2_tiehi", "sg13g2_tielo"]
GATE_CELLS = ["sg13g2_slgcp_*"]
FLOP_CELLS = ["sg13g2_sdf*"]
# Registers without scan fit no group, because every flop is on a chain
REGISTER_CELLS = ["sg13g2_df*", "sg13g2_dlh*", "sg13g2_dll*"]
BUFFER_CELLS = ["sg13g2_buf_*", "sg13g2_dlygate*"]

# Leaf names by group
GATE_NAMES = ["u_cg_*"]
ROOT_GATE_WRAPPER = "u_clkgate"
SPARE_NAMES = ["spare_*"]
HOLD_NAMES = ["hold*"]
RESET_NAMES = ["reset_*"]
CLOCK_NAMES = ["clkbuf*", "clkload*", "clock_*", "*clk_delay*", "*clk_root_delay*"]
REPAIR_NAMES = ["load_slew*", "fanout*", "max_cap*", "max_length*", "wire*", "split*", "rebuffer*",
                "port_*", "eco*_load_*"]
# The functional ECO of release 1.1 copies the cells of its synthesized
# patch, buffers included, as eco1_cellN. They count as logic, because
# synthesis made them.
LOGIC_BUFFER_NAMES = ["eco*_cell*"]

# Targets of release 1.3
TARGETS = [
    ("placed", "Placed cells without fill, taps and diodes", 66000),
    ("hold", "Hold buffers", 3400),
    ("tie", "Tie cells", 1000),
]

PLACEMENTS = ("PLACED", "FIXED", "COVER")
REPORTED_PER_FAULT = 10


class TableError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_lefs(paths):
    cells = {}
    for path in paths:
        print(f"cell_table: reading {path}", file=sys.stderr)
        macro = None
        with open(path) as lef:
            for number, line in enumerate(lef, start=1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    cells[macro] = {"area": None, "kind": None}
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif words[0] == "CLASS" and len(words) > 1 and cells[macro]["kind"] is None:
                    kind = words[2] if len(words) > 2 and words[2] != ";" else words[1]
                    cells[macro]["kind"] = LEF_CLASSES.get(kind)
                elif words[0] == "SIZE":
                    try:
                        cells[macro]["area"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise TableError(f"{path}:{number}: cannot read the size of {macro}")
    if not cells:
        raise TableError("the LEFs define no cell")
    return cells


def split_path(name):
    parts = re.split(r"(?<!\\)/", name)
    return [part.replace("\\", "") for part in parts]


def read_components(path):
    components = []
    declared = None
    statement = []
    with open(path) as definition:
        for number, line in enumerate(definition, start=1):
            if declared is None:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise TableError(f"{path}:{number}: COMPONENTS gives no count")
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("#"):
                continue
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise TableError(f"{path}:{number}: cannot read the component {' '.join(statement[:3])}")
            placed = any(word in PLACEMENTS for word in statement[3:])
            components.append((statement[1], statement[2], placed))
            statement = []
        else:
            if declared is None:
                raise TableError(f"{path}: no COMPONENTS section")
            raise TableError(f"{path}: COMPONENTS does not end")
    if statement:
        raise TableError(f"{path}: the last component has no ';'")
    if len(components) != declared:
        raise TableError(f"{path}: COMPONENTS declares {declared:,} components and lists {len(components):,}")
    return components


# One group for an instance, or None when it fits none
def classify(name, cell, kind):
    # Take a generate scope off a name (g_tap[3].u_cg_tap)
    parts = [part.rsplit(".", 1)[-1] for part in split_path(name)]
    leaf = parts[-1]
    wrapper = parts[-2] if len(parts) > 1 else ""
    if kind in ("macro", "fill", "tap", "antenna"):
        return kind
    if matches(cell, TAP_CELLS):
        return "tap"
    if matches(cell, TIE_CELLS):
        return "tie"
    if matches(cell, GATE_CELLS):
        if matches(leaf, GATE_NAMES) or matches(wrapper, GATE_NAMES) or wrapper == ROOT_GATE_WRAPPER:
            return "gate"
        return None
    if matches(cell, FLOP_CELLS):
        return "flop"
    if matches(cell, REGISTER_CELLS):
        return None
    if matches(leaf, SPARE_NAMES):
        return "spare"
    if matches(leaf, HOLD_NAMES):
        return "hold"
    if matches(leaf, RESET_NAMES):
        return "reset"
    if matches(leaf, CLOCK_NAMES):
        return "clock"
    if matches(leaf, REPAIR_NAMES):
        return "repair"
    if matches(cell, BUFFER_CELLS):
        return "logic" if matches(leaf, LOGIC_BUFFER_NAMES) else None
    return "logic"


def stem_of(name):
    return re.sub(r"\d+", "N", split_path(name)[-1])


class Layout:
    def __init__(self, label, path, cells):
        self.label = label
        self.path = path
        self.counts = Counter()
        self.areas = Counter()
        self.stems = {}
        self.faults = {}
        print(f"cell_table: reading {path}", file=sys.stderr)
        components = read_components(path)
        for name, cell, placed in components:
            master = cells.get(cell)
            if master is None or not master["area"]:
                self.fault("no area", f"{name} is a {cell}, which no LEF gives an area")
                continue
            if not placed:
                self.fault("unplaced", f"{name} ({cell}) is not placed")
            group = classify(name, cell, master["kind"])
            if group is None:
                self.fault("unclassed", f"{name} ({cell}) fits no group")
                continue
            self.counts[group] += 1
            self.areas[group] += master["area"]
            stem = self.stems.setdefault(group, {}).setdefault(stem_of(name), [0, 0.0, Counter()])
            stem[0] += 1
            stem[1] += master["area"]
            stem[2][cell] += 1
        self.cells = sum(self.counts[key] for key, _ in GROUPS)
        self.area = sum(self.areas[key] for key, _ in GROUPS)
        self.counts["placed"] = self.cells - self.counts["antenna"]
        print(f"cell_table: {label}: {len(components):,} components, {self.cells:,} cells in groups, "
              f"{self.area:,.1f} um2", file=sys.stderr)

    def fault(self, kind, text):
        self.faults.setdefault(kind, []).append(text)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def count(value):
    return f"{value:,}" if value else ""


def area(value):
    return f"{value:,.0f}" if value else ""


def print_tables(layouts):
    header = ["Group"]
    for layout in layouts:
        header += [f"{layout.label} cells", f"{layout.label} area (um2)"]
    rows = []
    for key, label in GROUPS:
        row = [label]
        for layout in layouts:
            row += [count(layout.counts[key]), area(layout.areas[key])]
        rows.append(row)
    row = ["Total"]
    for layout in layouts:
        row += [count(layout.cells), area(layout.area)]
    rows.append(row)
    row = ["Placed cells without fill, taps and diodes"]
    for layout in layouts:
        row += [count(layout.counts["placed"]), area(layout.area - layout.areas["antenna"])]
    rows.append(row)
    print(list_table("Cells and area by group", header, rows))

    header = ["Left out"] + [f"{layout.label} cells" for layout in layouts]
    rows = [[label] + [f"{layout.counts[key]:,}" for layout in layouts] for key, label in LEFT_OUT]
    print(list_table("Cells left out of the groups", header, rows))


def print_stems(layouts, path):
    with open(path, "w") as output:
        output.write("Leaf names and cells of each group\n==================================\n\n")
        for layout in layouts:
            output.write(f"Release {layout.label}, {layout.path}\n\n")
            for key, label in GROUPS + LEFT_OUT:
                stems = layout.stems.get(key)
                if not stems:
                    continue
                rows = []
                for stem, (cells, total, masters) in sorted(stems.items(), key=lambda item: -item[1][0]):
                    used = ", ".join(f"{master} {number:,}" for master, number in masters.most_common(4))
                    if len(masters) > 4:
                        used += f" and {len(masters) - 4} more"
                    rows.append([f"``{stem}``", f"{cells:,}", f"{total:,.1f}", used])
                output.write(list_table(f"{label}, release {layout.label}",
                                        ["Leaf name", "Cells", "Area (um2)", "Cells used"], rows) + "\n")


def check_targets(layout):
    rows = []
    misses = 0
    for key, label, limit in TARGETS:
        value = layout.counts[key]
        met = value <= limit
        rows.append([label, f"at most {limit:,}", f"{value:,}", "met" if met else "missed"])
        if not met:
            misses += 1
            print(f"MISS: {label.lower()} of {layout.label}: {value:,}, target at most {limit:,}", file=sys.stderr)
    print(list_table(f"Targets of release {layout.label}", ["Figure", "Target", layout.label, "Result"], rows))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Cells and area by group of final DEFs, side by side")
    parser.add_argument("definitions", nargs="+", metavar="DEF", help="final DEFs, oldest first")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the cells' sizes; repeat for the standard cells and the macros")
    parser.add_argument("--names", help="column names of the DEFs, with commas between them")
    parser.add_argument("--targets", action="store_true",
                        help="hold the last DEF to the targets of release 1.3")
    parser.add_argument("--stems", metavar="FILE", help="write the leaf names and cells of each group to FILE")
    arguments = parser.parse_args()
    names = arguments.names.split(",") if arguments.names else \
        [str(index) for index in range(1, len(arguments.definitions) + 1)]
    if len(names) != len(arguments.definitions):
        parser.error(f"{len(arguments.definitions)} DEFs and {len(names)} names")

    try:
        cells = read_lefs(arguments.lef)
        layouts = [Layout(name, path, cells) for name, path in zip(names, arguments.definitions)]
    except (OSError, TableError) as error:
        print(f"MISS: {error}", file=sys.stderr)
        return 1

    faults = 0
    for layout in layouts:
        for kind, texts in layout.faults.items():
            faults += len(texts)
            for text in texts[:REPORTED_PER_FAULT]:
                print(f"MISS: {layout.label}: {text}", file=sys.stderr)
            if len(texts) > REPORTED_PER_FAULT:
                print(f"MISS: {layout.label}: {len(texts) - REPORTED_PER_FAULT:,} more instances {kind}",
                      file=sys.stderr)

    print_tables(layouts)
    if arguments.stems:
        print_stems(layouts, arguments.stems)
    misses = check_targets(layouts[-1]) if arguments.targets else 0
    print(f"cell_table: {faults:,} instances not counted, {misses} targets missed", file=sys.stderr)
    return 1 if faults or misses else 0


if __name__ == "__main__":
    sys.exit(main())
