#!/usr/bin/env python3
# ============================================================================
# gds_move_instance.py
# Copy of a GDS with one cell instance moved
# ============================================================================

import argparse
import sys

import klayout.db as db

# GDS attribute that holds the instance name
NAME_ATTRIBUTE = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--top", required=True, help="cell that holds the instance")
    parser.add_argument("--master", required=True, help="cell of the instance to move")
    parser.add_argument("--shift", type=float, required=True, help="move to the right in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: gds_move_instance: no cell {args.top} in {args.source}", file=sys.stderr)
        return 2

    # The lowest, then leftmost instance, so that reruns move the same one
    instances = [instance for instance in top.each_inst() if instance.cell.name == args.master]
    if not instances:
        print(f"ERROR: gds_move_instance: no instance of {args.master} in {args.top}", file=sys.stderr)
        return 2
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(db.DVector(args.shift, 0)))
    after = instance.dcplx_trans.disp

    layout.write(args.output)
    print(f"moved {args.top}/{instance.property(NAME_ATTRIBUTE)} {args.master} "
          f"from ({before.x:.3f}, {before.y:.3f}) to ({after.x:.3f}, {after.y:.3f}) in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
