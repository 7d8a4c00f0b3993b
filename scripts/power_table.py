#!/usr/bin/env python3
# Power by unit and group

import argparse
import fnmatch
import math
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MACRO_CELLS = ["RM_IHPSG13_*"]
PHYSICAL_CELLS = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antenna*", "*tapcell*"]
REGISTER_CELLS = ["sg13g2_sdf*", "sg13g2_df*", "sg13g2_dl[hl]*"]
CLOCK_CELLS = ["sg13g2_slgcp_*"]
CLOCK_NAMES = ["clkbuf*", "clkload*", "clock_macro_*", "clock_gate_*", "clock_trunk*", "clock_column*", "clock_arm_delay*",
               "clock_free_delay*", "clock_buffer*", "*_root_delay*", "*clk_delay*"]
REPAIR_CELLS = ["sg13g2_dlygate*"]
REPAIR_NAMES = ["load_slew*", "fanout*", "rebuffer*", "hold*", "max_cap*", "eco*_load_*"]
ENABLE_NAMES = ["*$_DFFE_*", "*$_SDFFE_*", "*$_SDFFCE_*", "*$_DFFSRE_*"]

# Units of the switched domain, by the instance name below u_eq
UNITS = [
    ("FFE (u_ffe*)", ["u_ffe*"]),
    ("Canceller lanes (u_canc*)", ["u_canc*"]),
    ("DFE lanes (u_dfe*)", ["u_dfe*"]),
    ("Combiners (u_comb*)", ["u_comb*"]),
    ("Monitors (u_mon*)", ["u_mon*"]),
    ("Lane control (u_ctla*, u_ctlb*)", ["u_ctla*", "u_ctlb*"]),
    ("SRAM wrappers (u_ram_*)", ["u_ram_*"]),
    ("Decision history (u_dech)", ["u_dech"]),
    ("Transmit history (u_txh)", ["u_txh"]),
    ("Window control (u_win)", ["u_win"]),
    ("Readback (u_rdbk)", ["u_rdbk"]),
    ("Memory BIST (u_bist)", ["u_bist"]),
    ("Reset synchronizers (u_rst_*)", ["u_rst_*"]),
]
MACRO_UNIT = "SRAM macros"
ALWAYS_ON_UNIT = "Always-on block (u_aon)"
OTHER_UNIT = "Other units of u_eq"
TOP_CLOCK_UNIT = "Top level, clock tree"
TOP_OTHER_UNIT = "Top level, other cells"
UNIT_ORDER = [MACRO_UNIT] + [label for label, _ in UNITS] + \
    [OTHER_UNIT, ALWAYS_ON_UNIT, TOP_CLOCK_UNIT, TOP_OTHER_UNIT]

GROUPS = [
    ("macro", "SRAM macros"),
    ("enable", "Flops loading on an enable"),
    ("every", "Flops loading every cycle"),
    ("clock", "Clock tree"),
    ("logic", "Logic"),
    ("repair", "Repair and hold buffers"),
    ("spare", "Spare cells"),
    ("physical", "Fillers, taps and antenna diodes"),
]

CLOCK_PARTS = [
    ("Leaf buffers (clkbuf_leaf*, clkbuf_*leaf*)", ["clkbuf_leaf*", "clkbuf_*leaf*"]),
    ("Branch buffers (other clkbuf*)", ["clkbuf*"]),
    ("Macro clock buffers (clock_macro_*)", ["clock_macro_*"]),
    ("Load cells (clkload*)", ["clkload*"]),
    ("Trunk and column arms (clock_trunk*, clock_column*, clock_arm_delay*, clock_free_delay*)",
     ["clock_trunk*", "clock_column*", "clock_arm_delay*", "clock_free_delay*"]),
    ("Feed of the gates (clock_gate_feed*, clock_gate_pad*)", ["clock_gate_feed*", "clock_gate_pad*"]),
    ("Delay cells ahead of single gates (clock_gate_delay*)", ["clock_gate_delay*"]),
    ("Buffers behind the gates (clock_buffer*)", ["clock_buffer*"]),
]
GATE_PART = "Clock gates (sg13g2_slgcp_*)"

TOLERANCE_W = 1e-9


class TableError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def leaf(name):
    return name.rsplit("/", 1)[-1]


def read_table(path):
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise TableError(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise TableError(f"{path}:{number}: empty instance or cell name")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: a power figure is not a number: {fields[2:]}")
            if not all(math.isfinite(value) for value in values):
                raise TableError(f"{path}:{number}: a power figure is not finite: {fields[2:]}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-5 * abs(total):
                raise TableError(f"{path}:{number}: total_w is not the sum of the other three")
            if name in seen:
                raise TableError(f"{path}:{number}: instance {name} is listed twice")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


def classify(name, cell, gated, spare):
    base = leaf(name)
    if matches(cell, PHYSICAL_CELLS):
        return "physical"
    if matches(cell, MACRO_CELLS):
        return "macro"
    if any(matches(part, spare) for part in name.split("/")):
        return "spare"
    if matches(cell, CLOCK_CELLS) or matches(base, CLOCK_NAMES):
        return "clock"
    if matches(cell, REGISTER_CELLS):
        if matches(base, ENABLE_NAMES) or gated(name):
            return "enable"
        return "every"
    if matches(cell, REPAIR_CELLS) or matches(base, REPAIR_NAMES):
        return "repair"
    return "logic"


def unit_of(name, group):
    if group == "macro":
        return MACRO_UNIT
    parts = name.split("/")
    if parts[0] == "u_aon" and len(parts) > 1:
        return ALWAYS_ON_UNIT
    if parts[0] == "u_eq" and len(parts) > 2:
        for label, patterns in UNITS:
            if matches(parts[1], patterns):
                return label
        return OTHER_UNIT
    return TOP_CLOCK_UNIT if group == "clock" else TOP_OTHER_UNIT


def drive_of(cell):
    strength = cell.rsplit("_", 1)[-1]
    return int(strength) if strength.isdigit() else 0


class Summary:
    def __init__(self, path, rows, gated, spare):
        self.path = path
        self.total = sum(row[5] for row in rows)
        self.instances = len(rows)
        self.units = {}
        self.groups = {}
        self.clock = {}
        self.flops = {}
        self.flop_units = {}
        self.other_blocks = set()
        for name, cell, internal, switching, leakage, total in rows:
            group = classify(name, cell, gated, spare)
            unit = unit_of(name, group)
            if unit == OTHER_UNIT:
                self.other_blocks.add(name.split("/")[1])
            add(self.units.setdefault(unit, {}), group, total)
            figures = self.groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
            figures[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), start=1):
                figures[index] += value
            if group == "clock":
                add(self.clock, clock_part(name, cell), total)
            if group in ("enable", "every"):
                add(self.flops, (drive_of(cell), group), total)
                add(self.flop_units, (unit, drive_of(cell)), total)

    def unit_total(self, unit):
        return sum(total for _, total in self.units.get(unit, {}).values())

    def group_total(self, group):
        return self.groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])[4]


def add(table, key, value):
    count, total = table.get(key, (0, 0.0))
    table[key] = (count + 1, total + value)


def clock_part(name, cell):
    if matches(cell, CLOCK_CELLS):
        return GATE_PART
    base = leaf(name)
    for label, patterns in CLOCK_PARTS:
        if matches(base, patterns):
            return label
    return "Other clock cells"


def mw(value):
    return f"{value * 1e3:.2f}"


def uw(value):
    return f"{value * 1e6:.2f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def unit_rows(summary):
    rows = []
    for unit in UNIT_ORDER:
        groups = summary.units.get(unit)
        if not groups:
            continue
        cells = sum(count for key, (count, _) in groups.items() if key != "physical")
        flops = sum(groups.get(key, (0, 0.0))[0] for key in ("enable", "every"))
        total = summary.unit_total(unit)
        rows.append([unit, f"{cells:,}", f"{flops:,}"]
                    + [mw(groups.get(key, (0, 0.0))[1]) for key in ("enable", "every", "clock", "logic", "repair")]
                    + [mw(total), f"{100 * total / summary.total:.1f}"])
    return rows


def print_single(summary):
    header = ["Unit", "Cells", "Flops", "Enable flops (mW)", "Other flops (mW)", "Clock (mW)",
              "Logic (mW)", "Buffers (mW)", "Total (mW)", "Share (%)"]
    rows = unit_rows(summary)
    rows.append(["Total", "", "", "", "", "", "", "", mw(summary.total), "100.0"])
    print(list_table("Power by unit", header, rows))

    header = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    rows = []
    for key, label in GROUPS:
        count, internal, switching, leakage, total = summary.groups.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([label, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100 * total / summary.total:.1f}"])
    sums = [sum(summary.groups.get(key, [0, 0.0, 0.0, 0.0, 0.0])[index] for key, _ in GROUPS)
            for index in range(5)]
    rows.append(["Total", f"{sums[0]:,}"] + [mw(value) for value in sums[1:]] + ["100.0"])
    print(list_table("Power by group", header, rows))

    header = ["Clock cells", "Cells", "Total (mW)", "Mean (uW)"]
    rows = [[label, f"{count:,}", mw(total), uw(total / count)]
            for label, (count, total) in sorted(summary.clock.items(), key=lambda item: -item[1][1])]
    print(list_table("Clock tree by kind of cell", header, rows))

    header = ["Drive", "Loads", "Flops", "Total (mW)", "Mean (uW)"]
    rows = []
    for (drive, group), (count, total) in sorted(summary.flops.items()):
        loads = "on an enable" if group == "enable" else "every cycle"
        rows.append([str(drive), loads, f"{count:,}", mw(total), uw(total / count)])
    for drive in sorted({drive for drive, _ in summary.flops}):
        count = sum(summary.flops.get((drive, group), (0, 0.0))[0] for group in ("enable", "every"))
        total = sum(summary.flops.get((drive, group), (0, 0.0))[1] for group in ("enable", "every"))
        rows.append([str(drive), "all", f"{count:,}", mw(total), uw(total / count)])
    print(list_table("Flops by drive strength", header, rows))

    sized = sorted({unit for unit, drive in summary.flop_units if drive > 1}, key=UNIT_ORDER.index)
    if sized:
        header = ["Unit", "Drive-2 flops", "Mean (uW)", "Drive-1 flops", "Mean (uW)"]
        rows = []
        for unit in sized:
            count_2, total_2 = summary.flop_units.get((unit, 2), (0, 0.0))
            count_1, total_1 = summary.flop_units.get((unit, 1), (0, 0.0))
            rows.append([unit, f"{count_2:,}", uw(total_2 / count_2) if count_2 else "",
                         f"{count_1:,}", uw(total_1 / count_1) if count_1 else ""])
        print(list_table("Flops sized up, by unit", header, rows))


def difference_rows(labels, before, after):
    rows = []
    for label, first, second in zip(labels, before, after):
        if abs(first) < 1e-6 and abs(second) < 1e-6:
            continue
        change = f"{100 * (second - first) / first:+.1f}" if first else ""
        rows.append([label, mw(first), mw(second), f"{(second - first) * 1e3:+.2f}", change])
    return rows


def print_pair(before, after, names):
    header = ["Unit", f"{names[0]} (mW)", f"{names[1]} (mW)", "Difference (mW)", "Difference (%)"]
    units = [unit for unit in UNIT_ORDER if unit in before.units or unit in after.units]
    rows = difference_rows(units, [before.unit_total(unit) for unit in units],
                           [after.unit_total(unit) for unit in units])
    rows += difference_rows(["Total"], [before.total], [after.total])
    print(list_table("Power by unit", header, rows))

    header = ["Group", f"{names[0]} cells", f"{names[1]} cells", f"{names[0]} (mW)", f"{names[1]} (mW)",
              "Difference (mW)", "Difference (%)"]
    rows = []
    for key, label in GROUPS:
        first = before.groups.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        second = after.groups.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        for row in difference_rows([label], [first[4]], [second[4]]):
            rows.append([row[0], f"{first[0]:,}", f"{second[0]:,}"] + row[1:])
    for row in difference_rows(["Total"], [before.total], [after.total]):
        rows.append([row[0], f"{before.instances:,}", f"{after.instances:,}"] + row[1:])
    print(list_table("Power by group", header, rows))


def check_sums(summary):
    units = sum(summary.unit_total(unit) for unit in summary.units)
    groups = sum(summary.group_total(key) for key, _ in GROUPS)
    print(f"The units add up to {units * 1e3:.3f} mW and the groups to {groups * 1e3:.3f} mW, "
          f"against {summary.total * 1e3:.3f} mW in {summary.path}.\n")
    if abs(units - summary.total) > TOLERANCE_W or abs(groups - summary.total) > TOLERANCE_W:
        raise TableError(f"{summary.path}: the units or groups do not add up to the table's total")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off instance table by unit and group")
    parser.add_argument("tables", nargs="+", metavar="TABLE",
                        help="power/instances.tsv of a power check; a second one gives before and after")
    parser.add_argument("--gated", metavar="FILE",
                        help="register instance names behind a clock gate, one a line")
    parser.add_argument("--gated-pattern", metavar="GLOB", action="append", default=[],
                        help="instance names of registers behind a clock gate")
    parser.add_argument("--spare", metavar="GLOB", action="append", default=None,
                        help="name of a spare cell or of its group (default spare*)")
    parser.add_argument("--names", default="Before,After",
                        help="column names of the two tables, with a comma between them")
    arguments = parser.parse_args()
    if len(arguments.tables) > 2:
        parser.error("give one table, or two to compare")
    spare = arguments.spare or ["spare*"]

    gated_names = set()
    if arguments.gated:
        with open(arguments.gated) as listing:
            gated_names = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
        if not gated_names:
            parser.error(f"{arguments.gated} lists no register")
    found = set()
    hits = dict.fromkeys(arguments.gated_pattern, 0)

    def gated(name):
        if name in gated_names:
            found.add(name)
            return True
        for pattern in hits:
            if fnmatch.fnmatchcase(name, pattern):
                hits[pattern] += 1
                return True
        return False

    try:
        summaries = []
        for path in arguments.tables:
            print(f"power_table: reading {path}", file=sys.stderr)
            rows = read_table(path)
            summary = Summary(path, rows, gated, spare)
            print(f"power_table: {summary.instances:,} instances, {summary.total * 1e3:.3f} mW",
                  file=sys.stderr)
            if summary.other_blocks:
                print(f"power_table: {path}: units of u_eq outside the unit list: "
                      f"{', '.join(sorted(summary.other_blocks))}", file=sys.stderr)
            summaries.append(summary)
        missing = gated_names - found
        if missing:
            raise TableError(f"{len(missing)} gated registers are in no table, such as {sorted(missing)[0]}")
        for pattern, count in hits.items():
            if not count:
                raise TableError(f"--gated-pattern {pattern} matches no register")

        if len(summaries) == 1:
            print_single(summaries[0])
        else:
            names = arguments.names.split(",")
            if len(names) != 2:
                parser.error("--names takes two names")
            print_pair(summaries[0], summaries[1], names)
        for summary in summaries:
            check_sums(summary)
    except (OSError, TableError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    print("power_table: done", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
