#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

# Every n-well of the GDS must hold at least one tap cell, the partitions' wells
# included.
NWELL = (1, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--tap-prefix", default="TAPCELL")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*NWELL)
    if layer is None:
        print(f"wells: FAIL (no layer {NWELL[0]}/{NWELL[1]} in {args.gds})")
        return 1

    wells = db.Region(top.begin_shapes_rec(layer))
    wells.merge()

    taps = db.Region()
    tap_count = 0
    instances = db.RecursiveInstanceIterator(layout, top)
    while not instances.at_end():
        cell = instances.inst_cell()
        if cell.name.startswith(args.tap_prefix):
            taps.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
            tap_count += 1
        instances.next()

    if wells.is_empty() or tap_count == 0:
        print(f"wells: FAIL ({wells.count()} n-wells and {tap_count} tap cells found)")
        return 1

    untapped = wells.not_interacting(taps)
    print(f"{wells.count()} n-wells, {tap_count} tap cells, {untapped.count()} n-wells without a tap")
    for polygon in list(untapped.each())[:args.show]:
        print(f"  {polygon.bbox().to_dtype(layout.dbu)}")
    if untapped.count():
        print("wells: FAIL")
        return 1
    print("wells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
