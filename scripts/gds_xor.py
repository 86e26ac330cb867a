#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_xor.py: layer-by-layer XOR of two GDS layouts
# ----------------------------------------------------------------------

"""Exit 0 only when every layer of both top cells has an empty XOR."""

import argparse
import sys

import klayout.db as kdb


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_xor: {path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    first = kdb.Layout()
    first.read(options.first)
    second = kdb.Layout()
    second.read(options.second)
    first_top = top_cell(first, options.first)
    second_top = top_cell(second, options.second)

    # Layers by layer and datatype, from both files
    layers = {}
    for layout, side in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    store = kdb.DeepShapeStore()
    store.threads = options.threads
    differing = 0
    print(f"gds_xor: {options.first} against {options.second}")
    print(f"gds_xor: top cells {first_top.name} and {second_top.name}, {len(layers)} layers")
    for key in sorted(layers):
        first_index, second_index = layers[key]
        first_region = kdb.Region()
        second_region = kdb.Region()
        if first_index is not None:
            first_region = kdb.Region(first_top.begin_shapes_rec(first_index), store)
        if second_index is not None:
            second_region = kdb.Region(second_top.begin_shapes_rec(second_index), store)
        difference = first_region ^ second_region
        count = difference.count()
        status = "same" if count == 0 else "DIFFERENT"
        print(f"layer {key[0]}/{key[1]}: {count} shapes in the XOR, {status}")
        if count:
            differing += 1

    if differing:
        print(f"gds_xor: FAIL, {differing} layers differ")
        return 1
    print("gds_xor: PASS, no difference on any layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
