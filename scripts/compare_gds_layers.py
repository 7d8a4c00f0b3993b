#!/usr/bin/env python3
# GDS comparison by layer

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

START = time.time()


class CannotCompare(Exception):
    pass


def progress(message):
    print(f"gds-layers: {message} ({time.time() - START:.0f} s)", file=sys.stderr, flush=True)


def read_layer_table(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotCompare(f"cannot read the layer table {path}: {error}")

    # Skip groups, whose source is a wildcard
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = (properties.findtext("source") or "").split("@")[0]
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CannotCompare(f"the layer table {path} names no layer")
    return names


def allowed_layers(table, names):
    layers = set()
    pairs = set()
    for name in names:
        if "." in name:
            found = {pair for pair, entry in table.items() if entry == name}
            pairs |= found
        else:
            found = {pair[0] for pair, entry in table.items() if entry.split(".")[0] == name}
            layers |= found
        if not found:
            raise CannotCompare(f"the layer table has no layer {name}")
    return lambda pair: pair[0] in layers or pair in pairs


def instance_key(instance):
    key = str(instance.dcplx_trans)
    if instance.is_regular_array():
        key += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
    return key


class Side:
    """One GDS file read for comparison"""

    def __init__(self, label, path, top_name, moves=()):
        self.label = label
        self.path = path
        self.moved = []
        self.unmoved = []

        # Read the file and find the top cell
        if not os.path.isfile(path):
            raise CannotCompare(f"{label} GDS {path} does not exist")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotCompare(f"cannot read {label} GDS {path}: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CannotCompare(f"{label} GDS {path} has no cell {top_name}")
        others = [cell.name for cell in self.layout.top_cells() if cell.name != top_name]
        if others:
            print(f"note: {label} GDS holds other top cells, not compared: {' '.join(sorted(others))}")

        # Put each listed moved instance of the top cell back where it stood,
        # so that the comparison sees every other difference
        for cell_name, x, y, dx, dy in moves:
            cell = self.layout.cell(cell_name)
            found = []
            if cell is not None:
                for instance in self.top.each_inst():
                    disp = instance.dcplx_trans.disp
                    if instance.cell_index == cell.cell_index() and abs(disp.x - (x + dx)) < 1e-4 \
                            and abs(disp.y - (y + dy)) < 1e-4:
                        found.append(instance)
            if len(found) != 1:
                self.unmoved.append(f"{cell_name} moved by ({dx:g}, {dy:g}) um from ({x:g}, {y:g}) um: "
                                    f"{len(found)} such instances in the {label} GDS, not one")
                continue
            trans = found[0].dcplx_trans
            found[0].dcplx_trans = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), db.DVector(x, y))
            self.moved.append(f"{cell_name} from ({x:g}, {y:g}) to ({x + dx:g}, {y + dy:g}) um")

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Group every cell's instances by child cell
        self.tree = [self.top.cell_index()] + list(self.top.called_cells())
        self.names = {index: self.layout.cell(index).name for index in self.tree}
        self.cells = {name: index for index, name in self.names.items()}
        self.children = {}
        self.count = {index: 0 for index in self.tree}
        self.count[self.top.cell_index()] = 1
        for parent in self.layout.each_cell_top_down():
            if parent not in self.count:
                continue
            groups = collections.defaultdict(list)
            for instance in self.layout.cell(parent).each_inst():
                child = instance.cell_index
                groups[self.names[child]].append(instance_key(instance))
                self.count[child] += self.count[parent] * instance.size()
            for keys in groups.values():
                keys.sort()
            self.children[parent] = groups

        # Find which cells hold each layer, directly or below
        self.local = {}
        self.holds = {}
        self.texts = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in self.count:
                continue
            cell = self.layout.cell(index)
            for pair, layer in self.layers.items():
                shapes = cell.shapes(layer)
                self.local[(index, pair)] = shapes.size()
                below = any(self.holds.get((self.cells[child], pair)) for child in self.children[index])
                self.holds[(index, pair)] = shapes.size() > 0 or below
                local_texts = any(True for _ in shapes.each(db.Shapes.STexts))
                self.texts[(index, pair)] = local_texts or any(
                    self.texts.get((self.cells[child], pair)) for child in self.children[index])

    def holds_layer(self, name, pair):
        index = self.cells.get(name)
        return index is not None and self.holds.get((index, pair), False)

    def shape_count(self, pair):
        return sum(self.local.get((index, pair), 0) * count for index, count in self.count.items())

    def local_shapes(self, index, pair):
        layer = self.layers.get(pair)
        if layer is None:
            return []
        shapes = []
        for shape in self.layout.cell(index).shapes(layer).each():
            shapes.append(str(shape.text) if shape.is_text() else str(shape.polygon))
        shapes.sort()
        return shapes

    def region(self, pair):
        layer = self.layers.get(pair)
        if layer is None:
            return None
        return self.layout, self.top.cell_index(), layer

    def flat_texts(self, pair):
        layer = self.layers.get(pair)
        if layer is None or not self.texts[(self.top.cell_index(), pair)]:
            return collections.Counter()
        shapes = self.top.begin_shapes_rec(layer)
        shapes.shape_flags = db.Shapes.STexts
        texts = collections.Counter()
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            texts[f"{text.string} {text.trans.rot} {text.x * self.layout.dbu:.4f},{text.y * self.layout.dbu:.4f}"] += 1
            shapes.next()
        return texts


def same_structure(old, new, pair, name, known):
    """True when the cell's tree holds exactly the same shapes on the layer in both files"""
    if (pair, name) in known:
        return known[(pair, name)]
    old_index = old.cells.get(name)
    new_index = new.cells.get(name)
    same = old_index is not None and new_index is not None
    if same:
        same = old.local_shapes(old_index, pair) == new.local_shapes(new_index, pair)
    if same:
        old_groups = old.children[old_index]
        new_groups = new.children[new_index]
        for child in set(old_groups) | set(new_groups):
            if not (old.holds_layer(child, pair) or new.holds_layer(child, pair)):
                continue
            if old_groups.get(child) != new_groups.get(child) or not same_structure(old, new, pair, child, known):
                same = False
                break
    known[(pair, name)] = same
    return same


def xor_layer(old, new, pair, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(250.0, 250.0)
    processor.dbu = old.layout.dbu
    for name, side in (("old", old), ("new", new)):
        source = side.region(pair)
        if source is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, *source)
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, old ^ new)")
    processor.execute(f"XOR of {pair[0]}/{pair[1]}")
    return difference


def placement_text(key):
    orientation, magnification, rest = key.split(" ", 2)
    if magnification != "*1":
        orientation += " " + magnification
    return f"{rest} um ({orientation})"


def compare_placement(old, new, base_cell):
    """Instances of cells that hold base layers, found in one file only"""
    misses = []
    for parent in sorted(set(old.cells) | set(new.cells)):
        old_groups = old.children.get(old.cells.get(parent), {})
        new_groups = new.children.get(new.cells.get(parent), {})
        for child in sorted(set(old_groups) | set(new_groups)):
            if not base_cell(child):
                continue
            old_keys = old_groups.get(child, [])
            new_keys = new_groups.get(child, [])
            if old_keys == new_keys:
                continue
            old_counts = collections.Counter(old_keys)
            new_counts = collections.Counter(new_keys)
            for key in sorted((old_counts - new_counts).elements()):
                misses.append(f"{child} at {placement_text(key)} in {parent} is in the old GDS only")
            for key in sorted((new_counts - old_counts).elements()):
                misses.append(f"{child} at {placement_text(key)} in {parent} is in the new GDS only")
    return misses


def compare(arguments):
    table = read_layer_table(arguments.layer_table)
    allowed = allowed_layers(table, arguments.allow)
    progress(f"may differ: {' '.join(arguments.allow)}")

    # Read both files
    old = Side("old", arguments.old, arguments.top)
    progress(f"read old GDS {arguments.old}: {len(old.tree)} cells")
    new = Side("new", arguments.new, arguments.top, arguments.moved)
    progress(f"read new GDS {arguments.new}: {len(new.tree)} cells")
    if abs(old.layout.dbu - new.layout.dbu) > 1e-9:
        print(f"note: database units differ, {old.layout.dbu} um old and {new.layout.dbu} um new")

    # List the layers that hold shapes in either file
    pairs = sorted(pair for pair in set(old.layers) | set(new.layers)
                   if old.holds_layer(arguments.top, pair) or new.holds_layer(arguments.top, pair))

    # Compare cell placement
    def base_cell(name):
        return any((old.holds_layer(name, pair) or new.holds_layer(name, pair)) and not allowed(pair) for pair in pairs)

    placement = compare_placement(old, new, base_cell)
    base_instances = [sum(count for index, count in side.count.items()
                          if index != side.top.cell_index() and base_cell(side.names[index])) for side in (old, new)]
    progress(f"compared the placement of {base_instances[0]} instances of cells with base layers")

    # Compare each layer, by hierarchy first and by XOR where that differs
    rows = []
    misses = []
    known = {}
    for pair in pairs:
        name = table.get(pair, "-")
        counts = (old.shape_count(pair), new.shape_count(pair))
        if not arguments.flat and same_structure(old, new, pair, arguments.top, known):
            method = "hierarchy"
            equal = True
        else:
            method = "XOR"
            difference = xor_layer(old, new, pair, arguments.threads)
            old_texts = old.flat_texts(pair)
            new_texts = new.flat_texts(pair)
            texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
            equal = difference.is_empty() and texts == 0
            if not equal and not allowed(pair):
                found = []
                if not difference.is_empty():
                    found.append(f"{difference.count()} polygons of {difference.area() * old.layout.dbu ** 2:.3f} um2 "
                                 f"within {difference.bbox().to_dtype(old.layout.dbu)} um")
                if texts:
                    found.append(f"{texts} labels")
                misses.append(f"{name} {pair[0]}/{pair[1]} differs: {', '.join(found)}")
        result = "equal" if equal else "differs"
        rows.append((name, f"{pair[0]}/{pair[1]}", counts[0], counts[1], method, result,
                     "yes" if allowed(pair) else "no"))
        progress(f"{name} {pair[0]}/{pair[1]}: {result} by {method}")

    # Report
    print(f"GDS layers of {arguments.top}: {arguments.new} (new) against {arguments.old} (old)")
    print()
    heading = ("Layer", "GDS", "Shapes old", "Shapes new", "Compared", "Result", "May differ")
    print(f"{heading[0]:<20} {heading[1]:>7} {heading[2]:>11} {heading[3]:>11}  {heading[4]:<9}  {heading[5]:<7}  {heading[6]}")
    for row in rows:
        print(f"{row[0]:<20} {row[1]:>7} {row[2]:>11} {row[3]:>11}  {row[4]:<9}  {row[5]:<7}  {row[6]}")
    result = "equal" if not placement else "differs"
    print(f"{'cell instances':<20} {'-':>7} {base_instances[0]:>11} {base_instances[1]:>11}  {'hierarchy':<9}  {result:<7}  no")
    print()

    for line in new.moved:
        print(f"moved as listed: {line}")
    misses = new.unmoved + misses
    for line in misses:
        print(f"MISS: {line}")
    for line in placement[:arguments.listed]:
        print(f"MISS: {line}")
    if len(placement) > arguments.listed:
        print(f"MISS: {len(placement) - arguments.listed} more instances differ")

    differing = [row for row in rows if row[5] == "differs"]
    base = [row for row in differing if row[6] == "no"]
    if misses or placement:
        print(f"gds-layers: FAIL {len(base)} of {len(rows)} layers outside the metal change differ, "
              f"{len(placement)} instances of base cells moved, added or removed")
        return 1
    moved = f", {len(new.moved)} of them where the listed moves put them" if new.moved else ""
    print(f"gds-layers: PASS {len(rows)} layers, {len(differing)} differ, all within "
          f"{' '.join(arguments.allow)}; {base_instances[0]} instances of base cells in place{moved}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("old", help="GDS of the release that it changes")
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--allow", required=True,
                        help="layers that may differ, comma-separated, by name (Metal3) or with purpose (Metal3.pin)")
    parser.add_argument("--layer-table", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--flat", action="store_true", help="compare every layer by XOR")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--listed", type=int, default=20, help="instances listed at most")
    parser.add_argument("--moved", action="append", default=[], metavar="CELL:X,Y:DX,DY",
                        help="an instance of CELL in the top cell that the new GDS moves from X,Y by DX,DY (um)")
    arguments = parser.parse_args()
    arguments.allow = [name for name in arguments.allow.split(",") if name]
    moves = []
    for text in arguments.moved:
        try:
            cell_name, origin, shift = text.split(":")
            x, y = (float(value) for value in origin.split(","))
            dx, dy = (float(value) for value in shift.split(","))
        except ValueError:
            print(f"MISS: cannot read the move {text}, which wants CELL:X,Y:DX,DY")
            print("gds-layers: FAIL the comparison could not run")
            return 2
        moves.append((cell_name, x, y, dx, dy))
    arguments.moved = moves

    # Fail, never pass, when the comparison cannot run
    try:
        status = compare(arguments)
    except CannotCompare as error:
        print(f"MISS: {error}")
        print("gds-layers: FAIL the comparison could not run")
        return 2
    except Exception as error:
        print(f"MISS: the comparison stopped: {type(error).__name__}: {error}")
        print("gds-layers: FAIL the comparison could not run")
        return 2
    progress("done")
    return status


if __name__ == "__main__":
    sys.exit(main())
