#!/usr/bin/env python3
# ============================================================================
# gds_xor.py
# Whole-chip XOR of two revisions on every layer
# ============================================================================

import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from gds_common import POLYGONS, Failure, is_routing, kit_layer_names, read_top, revision_parser


class Report:

    def __init__(self, path):
        self.file = open(path, "w") if path else None

    def __call__(self, text=""):
        print(text, flush=True)
        if self.file:
            self.file.write(text + "\n")
            self.file.flush()


# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------

class Revision:

    def __init__(self, label, path, top_name):
        self.label = label
        self.layout, self.top, self.layers = read_top(label, path, top_name)

    # A layer missing from this file is an empty input
    def shapes(self, layer):
        index = self.layers.get(layer)
        if index is None:
            return db.Region()
        iterator = self.top.begin_shapes_rec(index)
        iterator.shape_flags = POLYGONS
        return iterator

    def labels(self, layer):
        index = self.layers.get(layer)
        if index is None:
            return db.Texts()
        iterator = self.top.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        return db.Texts(iterator)


# ----------------------------------------------------------------------------
# Flat XOR of one layer
# ----------------------------------------------------------------------------

# Every label becomes a 2 x 2 dbu box that carries its string as its only
# property, so a label counts as equal only with the same string at the
# same point. The script language reads the property key as a float, so the
# string is taken as the box's one property value, not by key. Label boxes
# are written unclipped because a label on a tile edge would otherwise be
# cut in two; the duplicates from both tiles are removed after the run.
def xor_layer(base, eco, layer, frame, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.frame = frame
    processor.dbu = base.layout.dbu

    # Inputs stay referenced until the run ends
    inputs = {"base": base.shapes(layer), "eco": eco.shapes(layer),
              "base_labels": base.labels(layer), "eco_labels": eco.labels(layer)}
    for name, source in inputs.items():
        processor.input(name, source)
    shapes, base_only, eco_only = db.Region(), db.Region(), db.Region()
    processor.output("shapes", shapes)
    processor.output("base_only", base_only)
    processor.output("eco_only", eco_only)
    processor.queue("_output(shapes, base ^ eco)")
    processor.queue("_output(base_only, base_labels.polygons(1, 1).not(eco_labels.polygons(1, 1), "
                    "Region.SamePropertiesConstraint), false)")
    processor.queue("_output(eco_only, eco_labels.polygons(1, 1).not(base_labels.polygons(1, 1), "
                    "Region.SamePropertiesConstraint), false)")
    processor.execute(f"XOR {layer[0]}/{layer[1]}")

    dbu = base.layout.dbu
    labels = set()
    for side, region in (("base", base_only), ("ECO", eco_only)):
        for box in region.each():
            centre = box.bbox().center()
            text = ", ".join(str(value) for value in box.properties().values())
            labels.add((side, text, centre.x * dbu, centre.y * dbu))
    merged = shapes.merged()
    return merged.count(), merged.area() * dbu * dbu, sorted(labels)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args, report):
    start = time.time()
    names = kit_layer_names(args.kit)
    base = Revision("base", args.base, args.top)
    eco = Revision("ECO", args.eco, args.top)
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.layout.dbu} in base, {eco.layout.dbu} in ECO")
    frame = base.top.dbbox() + eco.top.dbbox()

    report(f"Whole-chip XOR of {args.top}")
    report(f"  base  {args.base}")
    report(f"  ECO   {args.eco}")
    report(f"  tiles {args.tile:g} um, {args.threads} threads, read in {time.time() - start:.1f} s")
    report()

    header = f"{'result':<6} {'layer':<17} {'gds':<7} {'polygons':>10} {'XOR um2':>14} {'labels':>8} {'seconds':>8}"
    report(header)
    report("-" * len(header))
    layers = sorted(set(base.layers) | set(eco.layers))
    differ, failed, routing_differ = [], [], []
    label_lines = []
    for layer in layers:
        started = time.time()
        name = names.get(layer, "?")
        number = f"{layer[0]}/{layer[1]}"
        routing = is_routing(names.get(layer))
        polygons, area, labels = xor_layer(base, eco, layer, frame, args.threads, args.tile)
        bad = not routing and (polygons or labels)
        report(f"{'FAIL' if bad else 'pass':<6} {name:<17} {number:<7} {polygons:>10} {area:>14.6f} "
               f"{len(labels):>8} {time.time() - started:>8.1f}")
        if polygons or labels:
            differ.append(number)
        if bad:
            failed.append(number)
        if routing and polygons:
            routing_differ.append(number)
        status = "label" if routing else "FAIL"
        shown = labels[:args.labels_shown]
        label_lines += [f"{status:<6} {name:<17} {number:<7} {side:<4} {text!r} ({x:.4f}, {y:.4f})"
                        for side, text, x, y in shown]
        if len(labels) > len(shown):
            label_lines.append(f"{status:<6} {name:<17} {number:<7} {len(labels) - len(shown)} more")
    report()

    if label_lines:
        for text in label_lines:
            report(text)
        report()

    # Two equal files pass every layer, so a pair with no routing change is
    # one revision twice
    unchanged = not routing_differ
    if unchanged:
        report("FAIL   no routing layer differs, but the revisions must")
    report(f"info   routing layers that differ: {', '.join(routing_differ) or 'none'}")
    report(f"info   other layers that differ: {', '.join(failed) or 'none'}")

    verdict = "FAIL" if failed or unchanged else "PASS"
    report(f"XOR {verdict} {len(layers)} layers, {len(differ)} differ, {time.time() - start:.1f} s")
    return 1 if verdict == "FAIL" else 0


def main():
    parser = revision_parser()
    parser.add_argument("--tile", type=float, default=25.0, help="tile size of the flat XOR in um")
    parser.add_argument("--report", help="file that receives a copy of the output")
    parser.add_argument("--labels-shown", type=int, default=20, help="label differences listed per layer")
    args = parser.parse_args()
    start = time.time()
    report = None
    try:
        report = Report(args.report)
        return run(args, report)
    except (Failure, RuntimeError, OSError, ElementTree.ParseError) as error:
        (report or print)(f"XOR FAIL 0 layers, 0 differ, {time.time() - start:.1f} s: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
