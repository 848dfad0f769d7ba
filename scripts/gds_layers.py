#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Two revisions' GDS compared layer by layer
# ============================================================================

import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

from gds_common import POLYGONS, Failure, is_routing, kit_layer_names, read_top, revision_parser

# KLayout's rotation codes 0 to 7 under their DEF names
ORIENTATIONS = ["N", "W", "S", "E", "FS", "FW", "FN", "FE"]

# GDS attribute that holds the instance name
NAME_ATTRIBUTE = 1


def line(status, name, text):
    print(f"{status:<6} {name:<14} {text}")


# ----------------------------------------------------------------------------
# Placement keys
# ----------------------------------------------------------------------------

def placement_key(instance):
    key = instance.cplx_trans.to_s()
    if instance.is_regular_array():
        key += f"|{instance.a}|{instance.b}|{instance.na}|{instance.nb}"
    return key


def key_transforms(key):
    fields = key.split("|")
    base = db.ICplxTrans.from_s(fields[0])
    if len(fields) == 1:
        return [base]
    step_a, step_b = db.Vector.from_s(fields[1]), db.Vector.from_s(fields[2])
    return [db.ICplxTrans(db.Trans(step_a * column + step_b * row)) * base
            for column in range(int(fields[3])) for row in range(int(fields[4]))]


def key_members(key):
    fields = key.split("|")
    return 1 if len(fields) == 1 else int(fields[3]) * int(fields[4])


def describe_placement(key, dbu):
    fields = key.split("|")
    trans = db.ICplxTrans.from_s(fields[0])
    text = f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f})"
    if trans.is_ortho() and abs(trans.mag - 1) < 1e-9:
        text += " " + ORIENTATIONS[trans.s_trans().rot]
    else:
        text += " " + fields[0]
    if len(fields) > 1:
        text += f" array {fields[3]}x{fields[4]}"
    return text


# ----------------------------------------------------------------------------
# One revision's layout
# ----------------------------------------------------------------------------

class Revision:

    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        self.layout, self.top, self.layers = read_top(label, path, top_name)
        self.dbu = self.layout.dbu

        self.cells = {self.top.name: self.top}
        for index in self.top.called_cells():
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell

        # Placements by parent and child name, and the flat count of each cell
        self.placements = {}
        self.multiplicity = {self.top.name: 1}
        for index in self.layout.each_cell_top_down():
            parent = self.layout.cell(index)
            if parent.name not in self.cells:
                continue
            children = {}
            for instance in parent.each_inst():
                children.setdefault(instance.cell.name, Counter())[placement_key(instance)] += 1
            self.placements[parent.name] = children
            for child, keys in children.items():
                flat = sum(count * key_members(key) for key, count in keys.items())
                self.multiplicity[child] = self.multiplicity.get(child, 0) + self.multiplicity[parent.name] * flat

        self.layer_sets = {}

    def index(self, layer):
        return self.layers.get(layer)

    def has_shapes(self, name, layer):
        cell = self.cells.get(name)
        index = self.index(layer)
        return cell is not None and index is not None and not cell.bbox(index).empty()

    def layer_set(self, name):
        if name not in self.layer_sets:
            self.layer_sets[name] = {layer for layer in self.layers if self.has_shapes(name, layer)}
        return self.layer_sets[name]

    def instance_names(self, parent, wanted):
        names = {}
        for instance in self.cells[parent].each_inst():
            child = instance.cell.name
            if child in wanted:
                key = placement_key(instance)
                if key in wanted[child]:
                    names.setdefault((child, key), []).append(instance.property(NAME_ATTRIBUTE))
        return names


# Local shapes of a cell on one layer, net names left out, and how many are texts
def local_shapes(revision, name, layer):
    cell = revision.cells.get(name)
    index = revision.index(layer)
    shapes = Counter()
    texts = 0
    if cell is None or index is None:
        return shapes, texts
    for shape in cell.shapes(index).each():
        text = shape.to_s()
        cut = text.find(" props=")
        shapes[text if cut < 0 else text[:cut]] += 1
        texts += shape.is_text()
    return shapes, texts


# When one list of shapes is the other taken a whole number of times
def repeats(base, eco):
    for label, few, many in (("ECO", base, eco), ("base", eco, base)):
        key = next(iter(few), None)
        if key is not None and many[key] % few[key] == 0:
            times = many[key] // few[key]
            if times > 1 and all(many[shape] == times * count for shape, count in few.items()) \
                    and len(many) == len(few):
                return f"holds every shape {times} times in {label}"
    return None


def local_boxes(revision, name, layer, wanted, region):
    for shape in revision.cells[name].shapes(revision.index(layer)).each():
        text = shape.to_s()
        cut = text.find(" props=")
        if (text if cut < 0 else text[:cut]) in wanted:
            region.insert(shape.bbox().enlarged(1, 1))


# ----------------------------------------------------------------------------
# Layer comparison
# ----------------------------------------------------------------------------

# Placements of one child in one parent: base only, ECO only, and both
class PlacementDifferences(dict):

    def __init__(self, base, eco):
        super().__init__()
        self.base = base
        self.eco = eco

    def __missing__(self, pair):
        parent, child = pair
        base_keys = self.base.placements.get(parent, {}).get(child, Counter())
        eco_keys = self.eco.placements.get(parent, {}).get(child, Counter())
        if base_keys == eco_keys:
            value = (Counter(), Counter(), base_keys)
        else:
            value = (base_keys - eco_keys, eco_keys - base_keys, base_keys & eco_keys)
        self[pair] = value
        return value


class LayerComparison:

    def __init__(self, base, eco, layer, differences):
        self.base = base
        self.eco = eco
        self.layer = layer
        self.differences = differences
        self.counts = {base.label: [0, 0], eco.label: [0, 0]}
        self.local = {}
        self.changed_cells = []
        self.dirty_regions = {}

        # Local differences and flat counts
        for name in sorted(set(base.cells) | set(eco.cells)):
            shapes = {}
            for revision in (base, eco):
                found, texts = local_shapes(revision, name, layer)
                shapes[revision.label] = found
                flat = revision.multiplicity.get(name, 0)
                self.counts[revision.label][0] += flat * (sum(found.values()) - texts)
                self.counts[revision.label][1] += flat * texts
            region = db.Region()
            if name in base.cells and name in eco.cells and shapes[base.label] != shapes[eco.label]:
                if not (base.placements.get(name) or eco.placements.get(name)):
                    self.changed_cells.append((name, self.change(name, shapes[base.label], shapes[eco.label])))
                base_only = shapes[base.label] - shapes[eco.label]
                eco_only = shapes[eco.label] - shapes[base.label]
                if base_only:
                    local_boxes(base, name, layer, base_only, region)
                if eco_only:
                    local_boxes(eco, name, layer, eco_only, region)
            self.local[name] = region

    # How a leaf cell's shapes on this layer changed
    def change(self, name, base_shapes, eco_shapes):
        geometry = [db.Region(revision.cells[name].shapes(revision.index(self.layer)))
                    if revision.index(self.layer) is not None else db.Region()
                    for revision in (self.base, self.eco)]
        labels = [{shape for shape in shapes if shape.startswith("text")} for shapes in (base_shapes, eco_shapes)]
        if not (geometry[0] ^ geometry[1]).is_empty() or labels[0] != labels[1]:
            return "differs"
        return repeats(base_shapes, eco_shapes) or "holds other shapes of the same geometry"

    # Area of a cell, in its own coordinates, outside which the two flat
    # layouts are known to be equal on this layer
    def dirty(self, name):
        if name in self.dirty_regions:
            return self.dirty_regions[name]
        region = db.Region()
        base, eco, layer = self.base, self.eco, self.layer
        in_base, in_eco = name in base.cells, name in eco.cells

        if not (in_base and in_eco):
            revision = base if in_base else eco
            if revision.has_shapes(name, layer):
                region.insert(revision.cells[name].bbox(revision.index(layer)).enlarged(1, 1))
        elif base.has_shapes(name, layer) or eco.has_shapes(name, layer):
            region.insert(self.local[name])
            children = set(base.placements.get(name, {})) | set(eco.placements.get(name, {}))
            for child in sorted(children):
                in_base_layer = base.has_shapes(child, layer)
                in_eco_layer = eco.has_shapes(child, layer)
                if not (in_base_layer or in_eco_layer):
                    continue
                base_only, eco_only, common = self.differences[(name, child)]

                # A child drawn on this layer in one file only stands for
                # all of its placements there
                if in_base_layer != in_eco_layer:
                    base_only = base_only + common if in_base_layer else Counter()
                    eco_only = eco_only + common if in_eco_layer else Counter()
                    common = Counter()
                for revision, keys in ((base, base_only), (eco, eco_only)):
                    if keys and revision.has_shapes(child, layer):
                        box = revision.cells[child].bbox(revision.index(layer))
                        for key in keys:
                            for trans in key_transforms(key):
                                region.insert(box.transformed(trans).enlarged(1, 1))

                child_region = self.dirty(child)
                if not child_region.is_empty():
                    for key in common:
                        for trans in key_transforms(key):
                            region.insert(child_region.transformed(trans))
            region.merge()

        self.dirty_regions[name] = region
        return region

    def flat_input(self, revision, region, flags):
        index = revision.index(self.layer)
        if index is None:
            return db.Texts() if flags == db.Shapes.STexts else db.Region()
        iterator = db.RecursiveShapeIterator(revision.layout, revision.top, index, region, False)
        iterator.shape_flags = flags
        return db.Texts(iterator) if flags == db.Shapes.STexts else iterator

    # Flat XOR of the shapes and of the labels that touch the dirty area,
    # tile by tile. A shape that differs lies inside that area and a shape
    # that does not is taken from both files or from neither, so the XOR
    # needs no clip to it. A label becomes a 2 x 2 dbu box that carries its
    # string, so labels compare by string and position.
    def compare(self, threads, tile):
        self.xor_area = 0.0
        self.label_differences = 0
        self.shapes_differ = False
        self.labels_differ = False
        region = self.dirty(self.base.top.name)
        if region.is_empty():
            return

        processor = db.TilingProcessor()
        processor.threads = threads
        processor.tile_size(tile, tile)
        processor.dbu = self.base.dbu
        inputs = {"base": self.flat_input(self.base, region, POLYGONS),
                  "eco": self.flat_input(self.eco, region, POLYGONS),
                  "base_labels": self.flat_input(self.base, region, db.Shapes.STexts),
                  "eco_labels": self.flat_input(self.eco, region, db.Shapes.STexts),
                  "dirty": region}
        for name, source in inputs.items():
            processor.input(name, source)
        shapes, labels = db.Region(), db.Region()
        processor.output("shapes", shapes)
        processor.output("labels", labels)
        if self.counts[self.base.label][0] or self.counts[self.eco.label][0]:
            processor.queue("dirty.is_empty || _output(shapes, base ^ eco)")
        if self.counts[self.base.label][1] or self.counts[self.eco.label][1]:
            processor.queue("dirty.is_empty || _output(labels, "
                            "base_labels.polygons(1, 1).not(eco_labels.polygons(1, 1), Region.SamePropertiesConstraint) + "
                            "eco_labels.polygons(1, 1).not(base_labels.polygons(1, 1), Region.SamePropertiesConstraint))")
        processor.execute(f"layer {self.layer[0]}/{self.layer[1]}")

        dbu = self.base.dbu
        self.xor_area = shapes.area() * dbu * dbu
        self.shapes_differ = not shapes.is_empty()
        self.label_differences = round(labels.area() / 4)
        self.labels_differ = not labels.is_empty()

    @property
    def same(self):
        return not (self.shapes_differ or self.labels_differ)


# ----------------------------------------------------------------------------
# Cells and placements at every level
# ----------------------------------------------------------------------------

def routing_cell(revision, name, names):
    layers = revision.layer_set(name)
    return bool(layers) and all(is_routing(names.get(layer)) for layer in layers)


# Library cells hold no routing of the design, so they must not change on
# any layer, M1 included. A cell whose shapes differ but cover the same
# area, such as a cell merged into itself with every shape twice, is told
# apart but fails all the same.
def compare_library_cells(base, eco, names, changed_cells):
    counts = Counter()
    for name in sorted(changed_cells):
        if base.placements.get(name) or eco.placements.get(name) or routing_cell(base, name, names):
            continue
        for kind, layers in sorted(changed_cells[name].items()):
            shown = ", ".join(layers) if len(layers) <= 4 else f"{len(layers)} layers ({', '.join(layers[:3])}, ...)"
            line("FAIL", "base_layers", f"cell {name} {kind} on {shown}")
        counts["library cells changed"] += 1
    return counts


def compare_cells(base, eco, names):
    counts = Counter()
    for own, other in ((base, eco), (eco, base)):
        for name in sorted(set(own.cells) - set(other.cells)):
            if routing_cell(own, name, names):
                line("info", "routing_cells", f"{name} only in {own.label}")
            else:
                line("FAIL", "base_layers", f"cell {name} only in {own.label}")
                counts[f"cells only in {own.label}"] += 1

    for parent in sorted(set(base.cells) & set(eco.cells)):
        if routing_cell(base, parent, names):
            continue
        differences = {}
        children = set(base.placements[parent]) | set(eco.placements[parent])
        for child in sorted(children):
            if any(child in revision.cells and routing_cell(revision, child, names) for revision in (base, eco)):
                continue
            base_keys = base.placements[parent].get(child, Counter())
            eco_keys = eco.placements[parent].get(child, Counter())
            if base_keys != eco_keys:
                differences[child] = (base_keys - eco_keys, eco_keys - base_keys)
        if not differences:
            continue

        # Instance names pair a removed placement with an added one
        removed, added = [], []
        base_names = base.instance_names(parent, {child: pair[0] for child, pair in differences.items()})
        eco_names = eco.instance_names(parent, {child: pair[1] for child, pair in differences.items()})
        for (child, key), instances in base_names.items():
            removed += [(instance, child, key) for instance in instances]
        for (child, key), instances in eco_names.items():
            added += [(instance, child, key) for instance in instances]
        added_by_name = {instance: (child, key) for instance, child, key in added if instance is not None}
        paired = set()

        for instance, child, key in sorted(removed, key=lambda item: (item[1], str(item[0]), item[2])):
            where = describe_placement(key, base.dbu)
            if instance is not None and instance in added_by_name:
                paired.add(instance)
                new_child, new_key = added_by_name[instance]
                new_where = describe_placement(new_key, eco.dbu)
                if new_child == child:
                    line("FAIL", "base_layers", f"moved {parent}/{instance} {child} from {where} to {new_where}")
                    counts["instances moved"] += 1
                else:
                    line("FAIL", "base_layers",
                         f"replaced {parent}/{instance} {child} at {where} by {new_child} at {new_where}")
                    counts["instances replaced"] += 1
            else:
                line("FAIL", "base_layers", f"removed {parent}/{instance} {child} at {where}")
                counts["instances removed"] += 1
        for instance, child, key in sorted(added, key=lambda item: (item[1], str(item[0]), item[2])):
            if instance not in paired:
                line("FAIL", "base_layers", f"added {parent}/{instance} {child} at {describe_placement(key, eco.dbu)}")
                counts["instances added"] += 1

    return counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    start = time.time()
    names = kit_layer_names(args.kit)
    base = Revision("base", args.base, args.top)
    eco = Revision("ECO", args.eco, args.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.dbu} in base, {eco.dbu} in ECO")
    loaded = time.time()

    print(f"GDS layers of {args.top}")
    print(f"  base  {args.base}")
    print(f"  ECO   {args.eco}")
    print()

    layers = sorted(set(base.layers) | set(eco.layers))
    unnamed = [f"{layer[0]}/{layer[1]}" for layer in layers if layer not in names]
    for number in unnamed:
        line("FAIL", "layer_names", f"{number} not in the kit's layer map")

    # Per-layer table
    header = (f"{'layer':<17} {'gds':<7} {'class':<7} {'base shapes':>12} {'ECO shapes':>12} {'XOR um2':>12} "
              f"{'base labels':>12} {'ECO labels':>12} {'labels differ':>13}  result")
    print(header)
    print("-" * len(header))
    differences = PlacementDifferences(base, eco)
    routing_differ, cell_differ = [], []
    changed_cells = {}
    for layer in layers:
        name = names.get(layer, "?")
        number = f"{layer[0]}/{layer[1]}"
        routing = is_routing(names.get(layer))
        comparison = LayerComparison(base, eco, layer, differences)
        comparison.compare(args.threads, args.tile)
        counts = comparison.counts
        print(f"{name:<17} {number:<7} {'routing' if routing else 'cell':<7} "
              f"{counts['base'][0]:>12} {counts['ECO'][0]:>12} {comparison.xor_area:>12.6f} "
              f"{counts['base'][1]:>12} {counts['ECO'][1]:>12} {comparison.label_differences:>13}  "
              f"{'same' if comparison.same else 'differs'}")
        if not comparison.same:
            (routing_differ if routing else cell_differ).append(f"{name} {number}")
        for cell, kind in comparison.changed_cells:
            changed_cells.setdefault(cell, {}).setdefault(kind, []).append(f"{name} {number}")
    print()
    compared = time.time()

    # Cells and placements
    placements = compare_library_cells(base, eco, names, changed_cells)
    placements += compare_cells(base, eco, names)
    if cell_differ:
        line("FAIL", "cell_layers", "differ: " + ", ".join(cell_differ))
    line("info", "routing_layers", "differ: " + (", ".join(routing_differ) or "none"))
    line("info", "time", f"{compared - start:.1f} s for layers ({loaded - start:.1f} s to read), "
         f"{time.time() - compared:.1f} s for cells and placements")

    summary = f"{len(cell_differ)} cell layers differ, {len(routing_differ)} routing layers differ"
    if unnamed:
        summary += f", {len(unnamed)} layers without a name"
    if placements:
        summary += ", " + ", ".join(f"{kind} {count}" for kind, count in sorted(placements.items()))
    else:
        summary += ", cells and placements equal"
    # Two equal files would pass above, so a revision that must differ (the
    # ECO left out, or the base merged twice) fails here
    unchanged = args.expect_change and not routing_differ
    if unchanged:
        line("FAIL", "routing_layers", "no routing layer differs, but the revisions must")
    if cell_differ or unnamed or placements or unchanged:
        print(f"LAYERS FAIL {args.top}: {summary}")
        return 1
    print(f"LAYERS PASS {args.top}: {summary}")
    return 0


def main():
    parser = revision_parser()
    parser.add_argument("--tile", type=float, default=50.0, help="tile size of the flat XOR in um")
    parser.add_argument("--expect-change", action="store_true",
                        help="fail also when no routing layer differs")
    args = parser.parse_args()
    try:
        return run(args)
    except (Failure, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"LAYERS FAIL {args.top}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
