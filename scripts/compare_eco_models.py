#!/usr/bin/env python3
"""Timing models of a metal ECO against its base release"""

import argparse
import os
import re
import sys

from compare_models import (LOAD_VARIABLES, TRANSITION_VARIABLES, ParseError, arc_kind, arc_name,
                            interpolate, numbers, parse)

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")
MODEL_NAME = re.compile(r"^bing_olivine_([a-z0-9]+)_([a-z]+)$")
CORNER_ATTRIBUTES = ("nom_process", "nom_temperature", "nom_voltage")


class Table:
    def __init__(self, variables, indices, rows):
        self.variables = variables
        self.indices = indices
        self.rows = rows

        # A table of one variable holds its values in a single row
        if variables[1] is None:
            shape = [1, len(indices[0]) if variables[0] else 1]
        else:
            shape = [len(indices[0]), len(indices[1])]
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise ParseError(f"{len(rows)} by {len(rows[0])} table on an index of {shape[0]} by {shape[1]}")

    def points(self):
        first = self.indices[0] if self.variables[0] else [None]
        second = self.indices[1] if self.variables[1] else [None]
        return [{self.variables[0]: x, self.variables[1]: y} for x in first for y in second]

    def value(self, point, defaults):
        def at(number):
            variable = self.variables[number]
            return point[variable] if point.get(variable) is not None else defaults[variable]

        if self.variables[0] is None:
            return self.rows[0][0]
        if self.variables[1] is None:
            return interpolate(self.indices[0], self.rows[0], at(0))
        column = [interpolate(self.indices[1], row, at(1)) for row in self.rows]
        return interpolate(self.indices[0], column, at(0))


class Model:
    def __init__(self, path, name):
        self.path = path
        with open(path) as file:
            root = parse(file.read())
        libraries = root.children("library")
        if len(libraries) != 1:
            raise ParseError("no library group")
        library = libraries[0]
        if library.args != [name]:
            raise ParseError(f"library {' '.join(library.args)}, not {name}")
        if library.attribute("time_unit", "1ns").replace('"', "") != "1ns":
            raise ParseError("time unit is not 1ns")
        self.corner = {attribute: library.attribute(attribute) for attribute in CORNER_ATTRIBUTES}

        # Read the table templates
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attribute(f"variable_{number}") for number in (1, 2)]
            indices = [(template.attributes.get(f"index_{number}") or [[""]])[0][0] for number in (1, 2)]
            self.templates[template.args[0]] = (variables, indices)

        # Read every pin of the one cell
        cells = library.children("cell")
        if len(cells) != 1:
            raise ParseError(f"{len(cells)} cells, not one")
        self.ports = set()
        self.arcs = {}
        for group in cells[0].groups:
            pins = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
            for pin in pins:
                self.read_pin(pin)
        if not self.arcs:
            raise ParseError("no timing arc")

    def table(self, group):
        rows = [numbers(row) for entry in group.attributes.get("values", []) for row in entry]
        if not rows:
            raise ParseError(f"{group.kind} without values")
        if group.args[0] == "scalar":
            return Table([None, None], [[], []], rows)
        if group.args[0] not in self.templates:
            raise ParseError(f"{group.kind} on unknown template {group.args[0]}")
        variables, indices = self.templates[group.args[0]]
        for variable in variables:
            if variable is not None and variable not in TRANSITION_VARIABLES + LOAD_VARIABLES:
                raise ParseError(f"table variable {variable}")
        indices = [numbers((group.attributes.get(f"index_{number}") or [[indices[number - 1]]])[0][0])
                   for number in (1, 2)]
        return Table(variables, indices, rows)

    def read_pin(self, pin):
        name = pin.args[0]
        self.ports.add(name)
        seen = {}
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type", "combinational")
            side = "early" if timing.attribute("sdf_cond") is not None else "late"
            key = (name, timing.attribute("related_pin", "-"), kind, side)
            seen[key] = seen.get(key, 0) + 1
            tables = {group.kind: self.table(group) for group in timing.groups if group.kind in TABLES}
            if not tables:
                raise ParseError(f"arc {arc_name(key + (seen[key],))} holds no delay or constraint table")
            self.arcs[key + (seen[key],)] = tables


def difference(new, old, defaults):
    """Largest change of a table over the index points of both models"""
    worst = 0.0

    # Compare entry by entry where both share an index
    if new.variables == old.variables and new.indices == old.indices:
        for new_row, old_row in zip(new.rows, old.rows):
            for change in (new_value - old_value for new_value, old_value in zip(new_row, old_row)):
                worst = change if abs(change) > abs(worst) else worst
        return round(worst, 6)

    # Interpolate both elsewhere
    for point in old.points() + new.points():
        change = new.value(point, defaults) - old.value(point, defaults)
        if abs(change) > abs(worst):
            worst = change
    return round(worst, 6)


def read_patched(path):
    patterns = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            pattern, _, reason = line.partition("#")
            pattern, reason = pattern.strip(), reason.strip()
            if not pattern:
                continue
            if not reason or " " in pattern:
                raise ParseError(f"line {number} must hold one port or glob and a reason after '#'")

            # Take brackets literally, because bus bits are named with them
            expression = "".join(".*" if character == "*" else "." if character == "?" else re.escape(character)
                                 for character in pattern)
            patterns.append((pattern, re.compile(expression + "$"), reason))
    return patterns


def compare(name, new, old, limit, patterns, defaults, against):
    misses, patched = [], []

    # Check that both models are of one corner
    for attribute in CORNER_ATTRIBUTES:
        if new.corner[attribute] != old.corner[attribute]:
            misses.append(f"MISS: {name}: {attribute} is {new.corner[attribute]}, {against} has "
                          f"{old.corner[attribute]}")

    # Match the ports against the patched list
    excepted = {}
    for port in sorted(new.ports | old.ports):
        for pattern, expression, reason in patterns:
            if expression.match(port):
                excepted.setdefault(port, (pattern, reason))
                break

    # Flag ports that came or went
    for port in sorted(new.ports ^ old.ports):
        if port not in excepted:
            misses.append(f"MISS: {name}: port {port} is {'new' if port in new.ports else 'gone'}")

    # Collect every arc's change, port by port
    changes = {}
    for arc in sorted(set(old.arcs) | set(new.arcs)):
        figures, whole = changes.setdefault(arc[0], ([], []))
        if arc not in old.arcs or arc not in new.arcs:
            whole.append(f"arc {arc_name(arc)} is {'new' if arc in new.arcs else 'gone'}")
            continue
        for table in sorted(set(old.arcs[arc]) | set(new.arcs[arc])):
            if table not in new.arcs[arc] or table not in old.arcs[arc]:
                whole.append(f"{table} of arc {arc_name(arc)} is "
                             f"{'new' if table in new.arcs[arc] else 'gone'}")
                continue
            change = difference(new.arcs[arc][table], old.arcs[arc][table], defaults)
            kind = "output transition" if table.endswith("_transition") else arc_kind(arc[2])
            figures.append((kind, change, arc, table))

    # Hold every port but the patched ones within the limit
    held = beyond = 0
    for port, (figures, whole) in sorted(changes.items()):
        if port in excepted:
            patched.extend(patched_lines(name, port, figures, whole, limit, excepted[port][1]))
            continue
        held += 1
        port_misses = [f"MISS: {name}: {port}: {text}" for text in whole]
        for kind in sorted({figure[0] for figure in figures}):
            _, change, arc, table = max((figure for figure in figures if figure[0] == kind),
                                        key=lambda figure: abs(figure[1]))
            if abs(change) > limit:
                port_misses.append(f"MISS: {name}: {kind} of {port} is {change:+.4f} ns against {against}, "
                                   f"beyond {limit:.3f} ns either way ({arc_name(arc)} {table})")
        beyond += 1 if port_misses else 0
        misses.extend(port_misses)
    for port in sorted(set(excepted) - set(changes)):
        patched.append(f"patched: {name}: {port}: no timing arc in either model; {excepted[port][1]}")
    summary = (f"model arcs: {name}: {len(set(old.arcs) & set(new.arcs))} arcs in both, "
               f"{len(set(old.arcs) - set(new.arcs))} gone, {len(set(new.arcs) - set(old.arcs))} new, "
               f"{held} ports held, {beyond} beyond, {len(excepted)} patched, misses {len(misses)}")
    return misses, patched, summary, {pattern for pattern, _ in excepted.values()}


def patched_lines(name, port, figures, whole, limit, reason):
    largest = max((change for _, change, _, _ in figures), key=abs, default=0.0)
    if not whole and abs(largest) <= limit:
        return [f"patched: {name}: {port}: unchanged, every arc within {limit:.3f} ns "
                f"(largest {largest:+.4f} ns); {reason}"]

    # List each arc with the change of each of its tables
    lines = [f"patched: {name}: {port}: changed, largest {largest:+.4f} ns; {reason}"]
    lines.extend(f"patched: {name}: {port}: {text}" for text in whole)
    arcs = {}
    for kind, change, arc, table in figures:
        arcs.setdefault(arc, []).append(f"{table} {change:+.4f}")
    for arc, tables in arcs.items():
        lines.append(f"patched: {name}: {port}: {arc_kind(arc[2])} {arc_name(arc)}: {', '.join(tables)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="folder of the models of the ECO")
    parser.add_argument("old", help="folder of the models of the base release")
    parser.add_argument("models", nargs="+", help="model names, bing_olivine_<mode>_<corner>")
    parser.add_argument("--patched", required=True, help="ports that the ECO changes, one port or glob a line, "
                        "with the reason after '#'")
    parser.add_argument("--against", default="1.3", help="name of the base release in the report")
    parser.add_argument("--limit", type=float, default=0.01, help="largest change of any arc, either way, ns")
    parser.add_argument("--corners", default="slow,fast", help="corners that every mode must be compared at")
    parser.add_argument("--transition", type=float, default=0.1, help="transition for a table variable "
                        "that the other model's table lacks, ns")
    parser.add_argument("--load", type=float, default=0.020, help="load for a table variable that the "
                        "other model's table lacks, pF")
    args = parser.parse_args()

    print(f"model arcs: {args.new} against {args.old} ({args.against}), every arc within {args.limit:.3f} ns "
          f"either way over the index points of both tables, ports in {args.patched} excepted")
    failed = 0

    # Check that every mode is compared at the required corners
    modes = {}
    for name in args.models:
        match = MODEL_NAME.match(name)
        if not match:
            print(f"MISS: {name} is not a model name bing_olivine_<mode>_<corner>")
            failed += 1
            continue
        modes.setdefault(match.group(1), set()).add(match.group(2))
    for mode, corners in sorted(modes.items()):
        for corner in args.corners.split(","):
            if corner not in corners:
                print(f"MISS: mode {mode} is not compared at the {corner} corner")
                failed += 1

    # Read the patched ports
    try:
        patterns = read_patched(args.patched)
        print(f"model arcs: {len(patterns)} patched ports or globs in {args.patched}")
    except (OSError, ParseError) as error:
        print(f"MISS: cannot read patched ports {args.patched}: {error}")
        patterns = None
        failed += 1

    defaults = {variable: args.transition for variable in TRANSITION_VARIABLES}
    defaults.update({variable: args.load for variable in LOAD_VARIABLES})

    # Compare model by model
    matched = set()
    compared = 0
    for name in args.models:
        models = []
        for folder in (args.new, args.old):
            path = os.path.join(folder, name + ".lib")
            print(f"model arcs: reading {path}", flush=True)
            try:
                models.append(Model(path, name))
            except (OSError, ParseError, KeyError, IndexError, ValueError, ZeroDivisionError) as error:
                print(f"MISS: {name}: cannot read {path}: {error}")
                models.append(None)
        if None in models or patterns is None:
            failed += 1
            continue
        misses, patched, summary, used = compare(name, models[0], models[1], args.limit, patterns, defaults,
                                                 args.against)
        matched.update(used)
        compared += 1
        print("\n".join(misses + patched + [summary]), flush=True)
        failed += 1 if misses else 0

    # Stop on a patched port that names nothing, as a misspelt name would
    for pattern, _, _ in patterns if compared == len(args.models) else []:
        if pattern not in matched:
            print(f"MISS: patched port {pattern} matches no port of the models")
            failed += 1

    print(f"model arcs: {len(args.models)} models, {'failed' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
