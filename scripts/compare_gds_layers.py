#!/usr/bin/env python3
"""GDS layers against a start layout"""

import argparse
import sys

import klayout.db as db


def stop(message):
    print(f"compare_gds_layers: FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="compare every GDS layer but the changed ones")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", required=True,
                        help="GDS layer numbers that the change may alter, every datatype, comma-separated")
    args = parser.parse_args()
    try:
        changed = {int(number) for number in args.changed.split(",")}
    except ValueError:
        stop(f"cannot read the layer list '{args.changed}'")

    start, start_top = read(args.start)
    final, final_top = read(args.final)
    layers = sorted({(info.layer, info.datatype) for layout in (start, final) for info in layout.layer_infos()})
    print(f"compare_gds_layers: {len(layers)} layers in {args.start} and {args.final}")

    # XOR each layer hierarchically, so that the shared cells cancel without flattening
    store = db.DeepShapeStore()
    failures = 0
    for layer, datatype in layers:
        regions = []
        for layout, top in ((start, start_top), (final, final_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).count()
        if layer in changed:
            print(f"  {layer}/{datatype}: {difference} differing shapes, a changed layer")
        elif difference:
            print(f"  {layer}/{datatype}: {difference} differing shapes")
            failures += 1
        else:
            print(f"  {layer}/{datatype}: equal")
    if failures:
        stop(f"{failures} layers that the change leaves alone differ")
    print("compare_gds_layers: PASS every layer outside the changed ones is equal")


if __name__ == "__main__":
    main()
