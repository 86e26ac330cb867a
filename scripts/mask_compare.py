#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_compare.py: layer XOR of two GDS layouts by mask name
# ----------------------------------------------------------------------

import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as kdb

# Routing layers of the kit, which its layer table must name
ROUTING_NAME = re.compile(r"^[MV]\d+$")


# ----------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------

def read_layer_names(tech_path):
    tech = ElementTree.parse(tech_path).getroot()
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise ValueError(f"{tech_path} names no layer properties file")
    properties_path = Path(tech_path).parent / properties_name.strip()

    # Display table: "19   / 0     M1 drawing" from source 19/0@1
    names = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)$", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = (label.group(1), label.group(2).strip())

    # The LEF/DEF layer map gives the router's layers and a few the table leaves unnamed
    layer_map = tech.findtext("reader-options/lefdef/layer-map") or ""
    routing = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
        key = (int(layer), int(datatype))
        if "." not in name:
            names.setdefault(key, (name, "drawing"))
        if ROUTING_NAME.match(name):
            routing[name] = key
    if not routing:
        raise ValueError(f"{tech_path} maps no metal or via layer")
    for name, key in routing.items():
        if names[key][0] != name:
            raise ValueError(f"{tech_path} maps {name} to {key[0]}/{key[1]}, "
                             f"which {properties_path.name} names {names[key][0]}")
    return names, routing, properties_path


def mask_of(names, key):
    if key in names:
        return names[key]
    if (key[0], 0) in names:
        return names[(key[0], 0)][0], f"datatype {key[1]}"
    return f"{key[0]}/{key[1]}", "not in the kit's table"


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def read_top(path, top_name):
    layout = kdb.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path} has no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Both layouts, read once before the workers fork
SIDES = {}


def xor_layer(key):
    store = kdb.DeepShapeStore()
    store.threads = SIDES["threads"]
    regions = []
    for layout, top, indexes in SIDES["layouts"]:
        region = kdb.Region()
        if indexes.get(key) is not None:
            region = kdb.Region(top.begin_shapes_rec(indexes[key]), store)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * SIDES["dbu"] ** 2 if count else 0.0
    return key, count, area


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts mask by mask.")
    parser.add_argument("before", help="GDS of the base release")
    parser.add_argument("after", help="GDS of the metal fix")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--allowed", nargs="*", default=[], help="masks that may change, such as M2 V2")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--top", help="top cell, when a file holds more than one")
    parser.add_argument("--threads", type=int, default=4, help="threads of each worker")
    parser.add_argument("--jobs", type=int, default=1, help="worker processes, each sharing both layouts")
    options = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(status):
        if options.report:
            Path(options.report).parent.mkdir(parents=True, exist_ok=True)
            Path(options.report).write_text("\n".join(lines) + "\n")
        return status

    start = time.time()
    say(f"mask_compare: {options.before} against {options.after}")
    try:
        names, routing, properties_path = read_layer_names(options.tech)
        unknown = sorted(set(options.allowed) - {name for name, _ in names.values()})
        if unknown:
            raise ValueError(f"allowed masks not in the kit's layer table: {' '.join(unknown)}")
        before, before_top = read_top(options.before, options.top)
        after, after_top = read_top(options.after, options.top)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        say(f"mask_compare: FAIL, cannot compare: {error}")
        return finish(1)

    say(f"mask_compare: layer names from {properties_path}")
    say("mask_compare: routing layers " + " ".join(
        f"{name}={key[0]}/{key[1]}" for name, key in sorted(routing.items(), key=lambda item: item[1])))
    say(f"mask_compare: top cells {before_top.name} and {after_top.name}, "
        f"database units {before.dbu} and {after.dbu} um")
    say(f"mask_compare: allowed to change: {' '.join(options.allowed) or 'none'}")
    problems = []
    if before_top.name != after_top.name:
        problems.append(f"top cell {before_top.name} became {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        problems.append("database units differ")

    # Layers by layer and datatype, from both files
    indexes = ({}, {})
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            indexes[side][(info.layer, info.datatype)] = index
    layers = sorted(set(indexes[0]) | set(indexes[1]))
    if not indexes[0] or not indexes[1]:
        problems.append("a layout holds no layer")
    SIDES.update(layouts=((before, before_top, indexes[0]), (after, after_top, indexes[1])),
                 threads=options.threads, dbu=before.dbu)

    # Every layer of both top cells
    changed = []
    outside = []
    say("")
    say(f"{'mask':<10} {'layer':>7}  {'purpose':<22} {'shapes':>9} {'area um2':>12}  result")
    # A worker that dies, such as by running out of memory, ends the
    # comparison with an error rather than leaving it waiting.
    with ProcessPoolExecutor(options.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        for key, count, area in pool.map(xor_layer, layers):
            mask, purpose = mask_of(names, key)
            if count == 0:
                result = "same"
            else:
                result = "changed" if mask in options.allowed else "CHANGED, NOT ALLOWED"
                if mask not in changed:
                    changed.append(mask)
                if mask not in options.allowed and mask not in outside:
                    outside.append(mask)
            say(f"{mask:<10} {key[0]:>4}/{key[1]:<3} {purpose:<22} {count:>9} {area:>12.4f}  {result}")

    # Summary
    say("")
    say(f"mask_compare: {len(layers)} layers compared in {time.time() - start:.0f} s")
    say(f"mask_compare: masks changed: {' '.join(changed) or 'none'}")
    if outside:
        problems.append(f"masks outside the allowed set changed: {' '.join(outside)}")
    for problem in problems:
        say(f"mask_compare: {problem}")
    if problems:
        say("mask_compare: FAIL")
        return finish(1)
    say("mask_compare: PASS")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
