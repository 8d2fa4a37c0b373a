#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_wells.py
# N-wells of a merged GDS reach a tap cell
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db

NWELL = (1, 0)


def tap_region(layout, top, pattern):
    """Outlines of every tap cell instance, at any depth of the hierarchy."""
    taps = db.Region()
    tap_cells = {cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, pattern)}
    if not tap_cells:
        raise SystemExit(f"FAIL wells: no cell matches {pattern}")
    iterator = top.begin_instances_rec()
    iterator.targeted_instances = tap_cells
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() in tap_cells:
            box = iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans())
            taps.insert(box)
        iterator.next()
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--taps", default="TAPCELL*")
    parser.add_argument("--drop-taps", action="store_true", help="remove the taps first, to see the check fail")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"FAIL wells: no cell {args.top} in {args.gds}")
    layer = layout.find_layer(*NWELL)
    if layer is None:
        raise SystemExit(f"FAIL wells: no layer {NWELL[0]}/{NWELL[1]} in {args.gds}")

    if args.drop_taps:
        for cell in layout.each_cell():
            if fnmatch.fnmatch(cell.name, args.taps):
                cell.clear()

    wells = db.Region(top.begin_shapes_rec(layer)).merged()
    taps = tap_region(layout, top, args.taps)
    if args.drop_taps:
        taps = db.Region()
    untapped = wells.not_interacting(taps)

    count = wells.count()
    if count == 0:
        raise SystemExit(f"FAIL wells: no n-well shape in {args.top}")
    print(f"n-wells: {count}, tap cells: {taps.count()}, n-wells without a tap: {untapped.count()}")
    for polygon in list(untapped.each())[:10]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  untapped n-well {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    if untapped.count():
        print("FAIL wells")
        return 1
    print("PASS wells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
