#!/usr/bin/env python3
"""Port arcs of two sets of timing models"""

import argparse
import bisect
import os
import re
import sys

INTERFACES = ("adc_", "pcs_tx_", "pcs_rx_", "s_axi_", "pwr_", "scan_")
HELD_KINDS = ("setup", "hold", "recovery", "removal", "clock to output")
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

    # Collect the differences by interface and kind
    differences = {}
    for arc in sorted(set(old.arcs) & set(new.arcs)):
        for table in sorted(set(old.arcs[arc]) | set(new.arcs[arc])):
            if table not in new.arcs[arc] or table not in old.arcs[arc]:
                misses.append(f"MISS: {name}: {table} of arc {arc_name(arc)} is "
                              f"{'gone' if table not in new.arcs[arc] else 'new'}")
                continue
            difference = new.arcs[arc][table] - old.arcs[arc][table]
            group = (interface(arc[0]), arc_kind(arc[2]))
            differences.setdefault(group, []).append((difference, f"{arc_name(arc)} {table}"))

    # Report each interface and kind
    lines = [f"{'interface':<10} {'kind':<16} {'figures':>7} {'mean':>8} {'worst':>8}  worst arc"]
    for (port_group, kind), entries in sorted(differences.items()):
        mean = sum(entry[0] for entry in entries) / len(entries)
        worst = max(entries, key=lambda entry: abs(entry[0]))
        held = port_group != "other" and kind in HELD_KINDS
        lines.append(f"{port_group:<10} {kind:<16} {len(entries):>7} {mean:>+8.3f} {worst[0]:>+8.3f}  {worst[1]}"
                     + ("" if held else "  (not held)"))
        if held and abs(mean) > limit:
            misses.append(f"MISS: {name}: mean {kind} difference of {port_group} is {mean:+.3f} ns, "
                          f"beyond {limit:.3f} ns")
    shared = len(set(old.arcs) & set(new.arcs))
    summary = f"model arcs: {name}: {shared} arcs in both, {len(gone)} gone, {len(added)} new, {len(misses)} misses"
    return lines, misses, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="folder of the new models")
    parser.add_argument("old", help="folder of the models of release 1.1")
    parser.add_argument("models", nargs="+", help="model names, bing_olivine_<mode>_<corner>")
    parser.add_argument("--limit", type=float, default=0.05, help="largest mean difference of a kind, ns")
    parser.add_argument("--transition", type=float, default=0.1, help="transition the tables are read at, ns")
    parser.add_argument("--load", type=float, default=0.020, help="output load the tables are read at, pF")
    parser.add_argument("--shown", type=int, default=10, help="arcs named when arcs are gone or new")
    args = parser.parse_args()

    print(f"model arcs: {args.new} against {args.old}, tables read at {args.transition} ns and {args.load} pF,"
          f" limit {args.limit:.3f} ns on the mean")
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
        lines, misses, summary = compare(name, models[0], models[1], args.limit, args.shown)
        print("\n".join(lines))
        print("\n".join(misses + [summary]))
        print()
        failed += 1 if misses else 0

    print(f"model arcs: {len(args.models)} models, {failed} with misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
