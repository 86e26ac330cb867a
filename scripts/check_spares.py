#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py: spare cell groups against their map and the layout
# ----------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Group mix, in the order that the cells abut in their row
GROUP_MIX = [
    ("inv1",  "INVx1_ASAP7_75t_L",   2),
    ("inv2",  "INVx2_ASAP7_75t_L",   2),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2",  "NOR2x1_ASAP7_75t_L",  2),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("xor2",  "XOR2x1_ASAP7_75t_L",  1),
    ("buf",   "BUFx2_ASAP7_75t_L",   1),
    ("sdff",  "SDFHx1_ASAP7_75t_L",  2),
    ("icg",   "ICGx1_ASAP7_75t_R",   1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
]

GROUP_AREA_UM2    = 2.172
GROUP_COUNT       = 108
GRID_GROUP_COUNT  = 86
DENSE_GROUP_COUNT = 22
GRID_PITCH_UM     = 17.28
GRID_PITCH_ROWS   = 64
SHARE_PCT         = 1.0
SHARE_TOLERANCE   = 0.5

# A group stands within this window of its grid point or square centre
WINDOW_UM   = 2.0
WINDOW_ROWS = 1

# Pins that a clock reaches in the design's own registers and gates
CLOCKED = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and len(words) > 1:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "", "use": "SIGNAL"}
                macros[name]["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
    return macros


def read_def(path):
    design = {"components": {}, "nets": {}, "net_use": {}, "rows": []}
    section = None
    statement = None
    connections = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), words[5],
                                           int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                status, x, y, orient = (match.group(1), int(match.group(2)), int(match.group(3)),
                                        match.group(4)) if match else ("UNPLACED", 0, 0, "N")
                design["components"][words[1]] = (words[2], status, x, y, orient)
            elif section == "NETS":
                if words[0] == "-":
                    statement = [words[1], []]
                    connections = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif statement is None:
                    continue
                else:
                    text = line
                if connections:
                    option = re.search(r"(^|\s)\+\s", text)
                    head = text[:option.start()] if option else text
                    statement[1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    connections = option is None
                use = re.search(r"\+ USE (\S+)", text)
                if use:
                    design["net_use"][statement[0]] = use.group(1)
                if text.rstrip().endswith(";"):
                    design["nets"][statement[0]] = statement[1]
                    statement = None
    return design


def read_used(path):
    used = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("spare,"):
            continue
        fields = [field.strip() for field in next(csv.reader([line]))]
        if len(fields) != 5 or not all(fields):
            raise ValueError(f"used map line without five fields: {line}")
        spare, cell, function, pin, net = fields
        entry = used.setdefault(spare, {"cell": cell, "function": function, "pins": {}})
        if (entry["cell"], entry["function"]) != (cell, function):
            raise ValueError(f"used map gives {spare} two cells or functions")
        if pin in entry["pins"]:
            raise ValueError(f"used map lists {spare}/{pin} twice")
        entry["pins"][pin] = unescape(net)
    return used


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_map(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("group,"):
            continue
        fields = line.split(",")
        if len(fields) != 6:
            raise ValueError(f"map line without six fields: {line}")
        groups.append({"group": int(fields[0]), "x": float(fields[1]), "y": float(fields[2]),
                       "orient": fields[3], "placement": fields[4], "cells": fields[5].split()})
    return groups


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the spare cell groups to their map and the layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="the committed spare map")
    parser.add_argument("--chains", required=True, help="the stitching report of the scan chains")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--used", help="spares that a metal fix uses, one row per pin")
    options = parser.parse_args()

    failures = []
    notes = []
    details = []

    def check(ok, text):
        (notes if ok else failures).append(text)

    try:
        macros = read_lefs(options.lef)
        design = read_def(options.def_file)
        groups = read_map(options.map)
        chain_text = Path(options.chains).read_text()
        used = read_used(options.used) if options.used else {}
        dbu = design["dbu"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  inputs unreadable: {error}")
        print("check_spares: 1 failures")
        return 1
    if not design["rows"] or not design["components"] or not groups or not chain_text.strip():
        print("FAIL  inputs hold no rows, components, groups or chains")
        print("check_spares: 1 failures")
        return 1

    components = design["components"]
    masters = {kind: master for kind, master, _ in GROUP_MIX}
    unknown = sorted({master for kind, master, _ in GROUP_MIX if not (macros.get(master) or {}).get("size")})
    if unknown:
        print(f"FAIL  spare masters without a LEF size: {', '.join(unknown)}")
        print("check_spares: 1 failures")
        return 1

    def area(master):
        width, height = macros[master]["size"]
        return width * height

    def width_dbu(master):
        return round(macros[master]["size"][0] * dbu)

    # Grid from the rows
    row_ys = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    site_width = min(row[4] for row in design["rows"])
    pitch = GRID_PITCH_ROWS * row_height
    check(abs(pitch / dbu - GRID_PITCH_UM) < 1e-6 and pitch % site_width == 0,
          f"grid pitch {pitch / dbu:.3f} um, {GRID_PITCH_ROWS} rows of {row_height / dbu:.3f} um, "
          f"{pitch / site_width:.0f} sites (specification {GRID_PITCH_UM:.3f} um)")
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    grid_x0 = core_x0 + pitch / 2
    grid_y0 = core_y0 + pitch / 2
    rows_at = {}
    for x, y, orient, count, step in design["rows"]:
        rows_at.setdefault(y, []).append((x, x + count * step, orient, step))

    # Group mix and area
    mix_area = sum(count * area(master) for _, master, count in GROUP_MIX)
    group_width = sum(count * width_dbu(master) for _, master, count in GROUP_MIX)
    check(round(mix_area, 3) == GROUP_AREA_UM2,
          f"group area by LEF {mix_area:.3f} um2, {group_width / dbu:.3f} um of row "
          f"(specification {GROUP_AREA_UM2:.3f} um2)")

    # Map against the specification
    numbers = [group["group"] for group in groups]
    grid_groups = sum(1 for group in groups if group["placement"] == "grid")
    dense_groups = sum(1 for group in groups if group["placement"] == "dense")
    check(numbers == list(range(1, len(groups) + 1)), f"map groups numbered 1 to {len(groups)}")
    check(len(groups) == GROUP_COUNT and grid_groups == GRID_GROUP_COUNT and dense_groups == DENSE_GROUP_COUNT
          and grid_groups + dense_groups == len(groups),
          f"groups {len(groups)} ({grid_groups} grid, {dense_groups} dense; specification {GROUP_COUNT}, "
          f"{GRID_GROUP_COUNT} and {DENSE_GROUP_COUNT})")

    # Placement of every group
    spares = {}
    misplaced = []
    off_grid = []
    for group in groups:
        number = group["group"]
        expected = [f"spare_g{number}_{kind}_{k}" for kind, _, count in GROUP_MIX for k in range(1, count + 1)]
        if group["cells"] != expected:
            misplaced.append(f"group {number} lists {len(group['cells'])} cells not in the mix's names and order")
            continue
        x = round(group["x"] * dbu)
        y = round(group["y"] * dbu)
        for name in expected:
            kind = name.split("_")[2]
            spares[name] = (number, kind)
            component = components.get(name)
            if component is None:
                misplaced.append(f"{name} is missing")
            elif component[0] != masters[kind]:
                misplaced.append(f"{name} is a {component[0]}, not a {masters[kind]}")
            elif component[1] != "FIXED":
                misplaced.append(f"{name} is {component[1]}")
            elif (component[2], component[3], component[4]) != (x, y, group["orient"]):
                misplaced.append(f"{name} stands at ({component[2] / dbu:.3f}, {component[3] / dbu:.3f}) "
                                 f"{component[4]}, the map says ({x / dbu:.3f}, {y / dbu:.3f}) {group['orient']}")
            if component is not None:
                x += width_dbu(masters[kind])
        start = round(group["x"] * dbu)
        in_row = [row for row in rows_at.get(round(group["y"] * dbu), [])
                  if row[0] <= start and start + group_width <= row[1] and row[2] == group["orient"]
                  and (start - row[0]) % row[3] == 0]
        if not in_row:
            misplaced.append(f"group {number} is not on the sites of a row of orientation {group['orient']}")

        # Nearest grid point, or nearest square centre
        offset = 0 if group["placement"] == "grid" else pitch / 2
        centre_x = start + group_width / 2
        column = round((centre_x - grid_x0 - offset) / pitch)
        line = round((round(group["y"] * dbu) - grid_y0 - offset) / pitch)
        point_x = grid_x0 + offset + column * pitch
        point_y = grid_y0 + offset + line * pitch
        if abs(centre_x - point_x) > WINDOW_UM * dbu + site_width or \
                abs(round(group["y"] * dbu) - point_y) >= (WINDOW_ROWS + 1) * row_height:
            off_grid.append(f"group {number} ({group['placement']}) lies "
                            f"{(centre_x - point_x) / dbu:+.3f}, {(round(group['y'] * dbu) - point_y) / dbu:+.3f} um "
                            f"from its point")
    check(not misplaced, f"groups where the map says, FIXED, names and masters of the mix: "
          f"{len(misplaced)} misses" + (f", such as {misplaced[0]}" if misplaced else ""))
    check(not off_grid, f"groups within {WINDOW_UM:.1f} um and {WINDOW_ROWS} row of their grid point or "
          f"square centre: {len(off_grid)} outside" + (f", such as {off_grid[0]}" if off_grid else ""))
    strays = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    check(not strays, f"spare cells outside the map: {len(strays)}" + (f", such as {strays[0]}" if strays else ""))

    # Connections of every spare pin
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in spares:
                pin_net[(inst, pin)] = net
    tied = []
    open_outputs = []
    for name, (number, kind) in spares.items():
        if name not in components or name in used:
            continue
        tie = f"spare_g{number}_tie_low"
        for pin, info in macros[masters[kind]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT" and net != tie:
                tied.append(f"{name}/{pin} on {net or 'no net'}")
            elif info["direction"] == "OUTPUT" and kind == "tielo" and net != tie:
                tied.append(f"{name}/{pin} drives {net or 'no net'}")
            elif info["direction"] == "OUTPUT" and kind != "tielo" and net is not None:
                open_outputs.append(f"{name}/{pin} on {net}")
    check(not tied, f"spare inputs on their group's tie-low net: {len(tied)} misses"
          + (f", such as {tied[0]}" if tied else ""))
    check(not open_outputs, f"spare outputs unconnected: {len(open_outputs)} connected"
          + (f", such as {open_outputs[0]}" if open_outputs else ""))

    foreign = []
    for group in groups:
        tie = f"spare_g{group['group']}_tie_low"
        pins = design["nets"].get(tie)
        if pins is None:
            foreign.append(f"{tie} is missing")
            continue
        drivers = [(inst, pin) for inst, pin in pins if inst in components
                   and macros.get(components[inst][0], {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT"]
        others = [f"{inst}/{pin}" for inst, pin in pins
                  if inst not in spares or spares[inst][0] != group["group"]]
        if drivers != [(f"spare_g{group['group']}_tielo_1", "L")] or others:
            foreign.append(f"{tie} has drivers {drivers} and {len(others)} pins of other cells")
    check(not foreign, f"tie-low nets driven by their group's tie-low cell alone: {len(foreign)} misses"
          + (f", such as {foreign[0]}" if foreign else ""))

    # Clock trees and scan chains
    clock_nets = set(net for net, use in design["net_use"].items() if use == "CLOCK")
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            component = components.get(inst)
            if component and inst not in spares and CLOCKED.match(component[0]) and pin in ("CLK", "CLKN"):
                clock_nets.add(net)
                break
    clocked = sorted(f"{inst}/{pin}" for (inst, pin), net in pin_net.items()
                     if net in clock_nets and inst not in used)
    apart = f", apart from {len(used)} used" if used else ""
    check(not clocked, f"spare pins on clock nets: {len(clocked)} of {len(clock_nets)} clock nets{apart}"
          + (f", such as {clocked[0]}" if clocked else ""))
    listed = sorted(set(re.findall(r"\bspare_g\d+_\w+", chain_text)) - set(used))
    check(not listed, f"spares in the scan chain list: {len(listed)}{apart}"
          + (f", such as {listed[0]}" if listed else ""))

    # Spares that a metal fix uses
    if options.used:
        unplanned = []
        wrong = []
        for name, entry in sorted(used.items()):
            component = components.get(name)
            if name not in spares or component is None:
                unplanned.append(f"{name} is not a placed spare of the map")
                continue
            if component[0] != entry["cell"]:
                unplanned.append(f"{name} is a {component[0]}, the used map says {entry['cell']}")
                continue
            tie = f"spare_g{spares[name][0]}_tie_low"
            for pin, info in macros[component[0]]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                net = unescape(net) if net else None
                if pin in entry["pins"]:
                    if net != entry["pins"][pin]:
                        wrong.append(f"{name}/{pin} on {net or 'no net'}, the used map says {entry['pins'][pin]}")
                elif net == tie:
                    wrong.append(f"{name}/{pin} is still on its tie net and not in the used map")
                elif net is not None:
                    wrong.append(f"{name}/{pin} on {net}, not in the used map")
                elif info["direction"] == "INPUT":
                    wrong.append(f"{name}/{pin} is an open input, not in the used map")
            unknown = sorted(set(entry["pins"]) - set(macros[component[0]]["pins"]))
            if unknown:
                wrong.append(f"{name} has no pin {', '.join(unknown)}")
        pin_count = sum(len(entry["pins"]) for entry in used.values())
        check(not unplanned, f"used spares placed and of the cell that the used map names: {len(used)} spares, "
              f"{len(unplanned)} misses" + (f", such as {unplanned[0]}" if unplanned else ""))
        check(not wrong, f"used spares connected as the used map says: {pin_count} pins, {len(wrong)} misses"
              + (f", such as {wrong[0]}" if wrong else ""))
        details.extend(wrong[1:])

    # Area and share of the placed cells
    logic_area = sum(area(c[0]) for name, c in components.items()
                     if c[0] in macros and macros[c[0]]["class"] != "BLOCK" and c[1] != "UNPLACED"
                     and not NOT_LOGIC.match(c[0]) and not name.startswith("PHY_EDGE"))
    spare_area = sum(area(components[name][0]) for name in spares if name in components)
    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    group_areas = {round(sum(area(masters[kind]) for n, (g, kind) in spares.items() if g == group["group"]), 3)
                   for group in groups}
    check(group_areas == {GROUP_AREA_UM2}, f"area of each placed group {', '.join(f'{a:.3f}' for a in sorted(group_areas))} um2")
    check(abs(spare_area - GROUP_COUNT * GROUP_AREA_UM2) < 0.001 * max(1, GROUP_COUNT)
          and abs(share - SHARE_PCT) <= SHARE_TOLERANCE,
          f"spare area {spare_area:.2f} um2 (specification {GROUP_COUNT * GROUP_AREA_UM2:.2f}), "
          f"{share:.2f}% of {logic_area:.0f} um2 of placed cells "
          f"(specification {SHARE_PCT:.1f} +- {SHARE_TOLERANCE:.1f}%)")

    for text in notes:
        print(f"ok    {text}")
    for text in failures:
        print(f"FAIL  {text}")
    for text in details:
        print(f"      {text}")
    print(f"check_spares: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
