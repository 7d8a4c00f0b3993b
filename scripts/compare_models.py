#!/usr/bin/env python3
"""Port arcs of two sets of timing models"""

import argparse
import bisect
import os
import re
import sys

INTERFACES = ("adc_", "pcs_tx_", "pcs_rx_", "s_axi_", "pwr_", "scan_")
INPUT_KINDS = ("setup", "hold", "recovery", "removal")
OUTPUT_KINDS = ("clock to output",)
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
TRANSITION_VARIABLES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition",
                        "input_transition_time")
LOAD_VARIABLES = ("total_output_net_capacitance",)

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class ParseError(Exception):
    pass


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            found.append(token)
    return found


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse(text):
    found = tokens(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(found):
            raise ParseError("the file ends inside a statement")
        position += 1
        return found[position - 1]

    while position < len(found):
        name = take()
        if name == "}":
            if len(stack) == 1:
                raise ParseError("unbalanced }")
            stack.pop()
            continue
        if name == ";":
            continue
        token = take()

        # Simple attribute
        if token == ":":
            value = []
            while found[position] not in (";", "}"):
                value.append(unquote(take()))
            stack[-1].attributes.setdefault(name, []).append(" ".join(value))
            continue
        if token != "(":
            raise ParseError(f"unexpected {token!r} after {name!r}")

        # Group or complex attribute
        args = []
        token = take()
        while token != ")":
            if token != ",":
                args.append(unquote(token))
            token = take()
        if position < len(found) and found[position] == "{":
            take()
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
    if len(stack) != 1:
        raise ParseError("unclosed group at the end of the file")
    return root


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    share = (point - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


class Model:
    def __init__(self, path, transition, load):
        self.path = path
        with open(path) as file:
            root = parse(file.read())
        libraries = root.children("library")
        if len(libraries) != 1:
            raise ParseError("no library group")
        library = libraries[0]
        time_unit = library.attribute("time_unit", "1ns")
        if time_unit.replace('"', "") != "1ns":
            raise ParseError(f"time unit {time_unit}, not 1ns")
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attribute(f"variable_{number}") for number in (1, 2)]
            indices = [(template.attributes.get(f"index_{number}") or [None])[0] for number in (1, 2)]
            self.templates[template.args[0]] = (variables, indices)
        cells = library.children("cell")
        if len(cells) != 1:
            raise ParseError(f"{len(cells)} cells, not one")
        self.transition = transition
        self.load = load
        self.arcs = {}
        for group in cells[0].groups:
            pins = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
            for pin in pins:
                self.read_pin(pin)
        if not self.arcs:
            raise ParseError("no timing arc")

    def point(self, variable):
        if variable in TRANSITION_VARIABLES:
            return self.transition
        if variable in LOAD_VARIABLES:
            return self.load
        raise ParseError(f"table variable {variable}")

    def value(self, table):
        rows = [numbers(row) for entry in table.attributes.get("values", []) for row in entry]
        if not rows:
            raise ParseError(f"{table.kind} without values")
        if table.args[0] == "scalar":
            return rows[0][0]
        variables, indices = self.templates[table.args[0]]
        indices = [(table.attributes.get(f"index_{number}") or [indices[number - 1]])[0] for number in (1, 2)]
        index_1 = numbers(indices[0][0])
        if variables[1] is None:
            return interpolate(index_1, rows[0], self.point(variables[0]))
        index_2 = numbers(indices[1][0])
        column = [interpolate(index_2, row, self.point(variables[1])) for row in rows]
        return interpolate(index_1, column, self.point(variables[0]))

    def read_pin(self, pin):
        name = pin.args[0]
        seen = {}
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type", "combinational")
            side = "early" if timing.attribute("sdf_cond") is not None else "late"
            key = (name, timing.attribute("related_pin", "-"), kind, side)
            seen[key] = seen.get(key, 0) + 1
            figures = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    figures[table.kind] = self.value(table)
            self.arcs[key + (seen[key],)] = figures


def arc_kind(timing_type):
    for prefix in ("setup", "hold", "recovery", "removal"):
        if timing_type.startswith(prefix):
            return prefix
    if timing_type in ("rising_edge", "falling_edge"):
        return "clock to output"
    if timing_type.endswith("clock_tree_path"):
        return "clock tree"
    return timing_type.replace("_", " ")


def interface(pin):
    for prefix in INTERFACES:
        if pin.startswith(prefix):
            return prefix + "*"
    return "other"


def arc_name(arc):
    pin, related, timing_type, side, number = arc
    return f"{pin} from {related} {timing_type} {side}" + (f" #{number}" if number > 1 else "")


def port_figures(name, kind, entries, limit):
    misses, notes = [], []
    highest = max(entries, key=lambda entry: entry[0])
    lowest = min(entries, key=lambda entry: entry[0])
    if kind in INPUT_KINDS:
        if highest[0] > limit:
            misses.append(f"MISS: {name}: {kind} of {highest[2]} is {highest[0]:+.3f} ns against 1.1, "
                          f"beyond +{limit:.3f} ns ({highest[1]})")
        if lowest[0] < -limit:
            notes.append(f"note: {name}: {kind} of {lowest[2]} is {lowest[0]:+.3f} ns against 1.1, "
                         f"lower ({lowest[1]})")
    else:
        worst = max(highest, lowest, key=lambda entry: abs(entry[0]))
        if abs(worst[0]) > limit:
            misses.append(f"MISS: {name}: {kind} of {worst[2]} is {worst[0]:+.3f} ns against 1.1, "
                          f"beyond {limit:.3f} ns either way ({worst[1]})")
    return misses, notes


def compare(name, new, old, limit, shown):
    misses = []
    gone = sorted(set(old.arcs) - set(new.arcs))
    added = sorted(set(new.arcs) - set(old.arcs))
    for arc in gone[:shown]:
        misses.append(f"MISS: {name}: arc {arc_name(arc)} is gone")
    for arc in added[:shown]:
        misses.append(f"MISS: {name}: arc {arc_name(arc)} is new")
    for arcs, word in ((gone, "gone"), (added, "new")):
        if len(arcs) > shown:
            misses.append(f"MISS: {name}: {len(arcs) - shown} more arcs {word}")

    # Collect the differences of every table by port and kind
    ports = {}
    unheld = {}
    for arc in sorted(set(old.arcs) & set(new.arcs)):
        for table in sorted(set(old.arcs[arc]) | set(new.arcs[arc])):
            if table not in new.arcs[arc] or table not in old.arcs[arc]:
                misses.append(f"MISS: {name}: {table} of arc {arc_name(arc)} is "
                              f"{'gone' if table not in new.arcs[arc] else 'new'}")
                continue
            difference = new.arcs[arc][table] - old.arcs[arc][table]
            kind = arc_kind(arc[2])
            entry = (difference, f"{arc_name(arc)} {table}", arc[0])
            if kind in INPUT_KINDS or kind in OUTPUT_KINDS:
                ports.setdefault((arc[0], kind), []).append(entry)
            else:
                unheld.setdefault(kind, []).append(entry)

    # Hold each port on its own
    notes = []
    groups = {}
    for (port, kind), entries in sorted(ports.items()):
        port_misses, port_notes = port_figures(name, kind, entries, limit)
        misses.extend(port_misses)
        notes.extend(port_notes)
        highest = max(entry[0] for entry in entries)
        lowest = min(entry[0] for entry in entries)
        worst = highest if kind in INPUT_KINDS or abs(highest) >= abs(lowest) else lowest
        group = groups.setdefault((interface(port), kind), {"ports": 0, "beyond": 0, "lower": 0,
                                                            "highest": highest, "lowest": lowest,
                                                            "worst": worst, "port": port})
        group["ports"] += 1
        group["beyond"] += 1 if port_misses else 0
        group["lower"] += 1 if port_notes else 0
        group["highest"] = max(group["highest"], highest)
        group["lowest"] = min(group["lowest"], lowest)
        if (worst > group["worst"]) if kind in INPUT_KINDS else (abs(worst) > abs(group["worst"])):
            group["worst"] = worst
            group["port"] = port

    # Report each interface and kind, then the arcs that are not held
    lines = [f"{'interface':<10} {'kind':<16} {'ports':>5} {'beyond':>6} {'lower':>5} {'highest':>8} "
             f"{'lowest':>8}  worst port"]
    for (port_group, kind), group in sorted(groups.items()):
        lines.append(f"{port_group:<10} {kind:<16} {group['ports']:>5} {group['beyond']:>6} "
                     f"{group['lower'] if kind in INPUT_KINDS else '-':>5} {group['highest']:>+8.3f} "
                     f"{group['lowest']:>+8.3f}  {group['port']} {group['worst']:+.3f}")
    for kind, entries in sorted(unheld.items()):
        worst = max(entries, key=lambda entry: abs(entry[0]))
        lines.append(f"{'not held':<10} {kind:<16} {len(entries):>5} {'':>6} {'':>5} "
                     f"{max(entry[0] for entry in entries):>+8.3f} {min(entry[0] for entry in entries):>+8.3f}"
                     f"  {worst[1]} {worst[0]:+.3f}")
    shared = len(set(old.arcs) & set(new.arcs))
    beyond = sum(group["beyond"] for group in groups.values())
    lower = sum(group["lower"] for group in groups.values())
    summary = (f"model arcs: {name}: {shared} arcs in both, {len(gone)} gone, {len(added)} new, "
               f"{len(ports)} port figures, {beyond} beyond, {lower} lower, {len(misses)} misses")
    return lines, misses, notes, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="folder of the new models")
    parser.add_argument("old", help="folder of the models of release 1.1")
    parser.add_argument("models", nargs="+", help="model names, bing_olivine_<mode>_<corner>")
    parser.add_argument("--limit", type=float, default=0.05, help="largest rise of an input constraint and "
                        "largest change of a clock-to-output figure, ns")
    parser.add_argument("--transition", type=float, default=0.1, help="transition the tables are read at, ns")
    parser.add_argument("--load", type=float, default=0.020, help="output load the tables are read at, pF")
    parser.add_argument("--shown", type=int, default=10, help="arcs named when arcs are gone or new")
    args = parser.parse_args()

    print(f"model arcs: {args.new} against {args.old}, tables read at {args.transition} ns and {args.load} pF,"
          f" each port held: input constraints at most {args.limit:.3f} ns higher, clock to output"
          f" within {args.limit:.3f} ns")
    failed = 0
    for name in args.models:
        models = []
        for folder in (args.new, args.old):
            path = os.path.join(folder, name + ".lib")
            print(f"model arcs: reading {path}", flush=True)
            try:
                models.append(Model(path, args.transition, args.load))
            except (OSError, ParseError, KeyError, IndexError, ValueError) as error:
                print(f"MISS: {name}: cannot read {path}: {error}")
                models.append(None)
        if None in models:
            failed += 1
            continue
        lines, misses, notes, summary = compare(name, models[0], models[1], args.limit, args.shown)
        print("\n".join(lines))
        print("\n".join(misses + notes + [summary]))
        print()
        failed += 1 if misses else 0

    print(f"model arcs: {len(args.models)} models, {failed} with misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
