#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_size.py: cells, flip-flops and area of each unit
# ----------------------------------------------------------------------

"""Sizes each top-level instance of a flat synthesized netlist.

Registers, clock gates and macros keep their instance path, and give
their unit by its first part (g_lane[1], u_config). Other cells have
no path. Such a cell belongs to the unit of the registers and macros
that drive it through logic alone, so that a read select between two
units counts with the unit that it selects from. Where those lie in
more than one unit, or only ports drive the cell, it belongs to the
unit of the registers and macros that it drives. A cell left with
more than one unit either way is counted as shared. Areas are the
Liberty areas that synthesis used.
"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)[,]?\s*$")
TOP_LEVEL = "(top level)"
SHARED = "(shared)"
PORTS = "(ports)"


# ----------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------

def read_directions(paths):
    """Returns the output pins of every LEF macro, buses by their name."""
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    base = pin.split("[")[0]
                elif words[0] == "DIRECTION" and pin and words[1].upper().startswith("OUTPUT"):
                    outputs[macro].add(base)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def bits_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression] if expression else []


def read_netlist(path):
    """Returns the ports by direction and the instances as
    (name, master, {pin: [nets]})."""
    ports = {"input": set(), "output": set()}
    instances = []
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                words = stripped.rstrip(";").split()
                if words and words[0] in ports:
                    width = None
                    if len(words) == 3:
                        high, low = words[1][1:-1].split(":")
                        width = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    for name in words[-1].split(","):
                        if width is None:
                            ports[words[0]].add(name)
                        else:
                            ports[words[0]].update(f"{name}[{index}]" for index in width)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (match.group(2).lstrip("\\"), match.group(1), {})
                continue
            if stripped == ");":
                instances.append(current)
                current = None
                continue
            match = CONNECTION.match(stripped)
            if match:
                current[2][match.group(1)] = bits_of(match.group(2))
    return ports, instances


def unit_of(name, split=()):
    if "." not in name:
        return TOP_LEVEL
    parts = name.split(".")
    if parts[0].split("[")[0] in split and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# ----------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------

def attribute(ports, instances, outputs, split=()):
    units = sorted({unit_of(name, split) for name, master, pins in instances if not name.startswith("_")})
    units.append(PORTS)
    bit = {unit: 1 << index for index, unit in enumerate(units)}

    drivers = {}
    loads = defaultdict(list)
    for index, (name, master, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    named = [not name.startswith("_") for name, master, pins in instances]
    seed = [bit[unit_of(name, split)] if named[index] else 0 for index, (name, _, _) in enumerate(instances)]

    # Units reached through unnamed cells only, downstream and upstream
    def output_nets(index):
        name, master, pins = instances[index]
        return [net for pin, nets in pins.items() if pin in outputs[master] for net in nets]

    def input_nets(index):
        name, master, pins = instances[index]
        return [net for pin, nets in pins.items() if pin not in outputs[master] for net in nets]

    def next_downstream(index):
        return [load for net in output_nets(index) for load in loads[net] if not named[load]]

    def next_upstream(index):
        return [drivers[net] for net in input_nets(index) if net in drivers and not named[drivers[net]]]

    def mask_downstream(index, masks):
        mask = 0
        for net in output_nets(index):
            if net in ports["output"]:
                mask |= bit[PORTS]
            for load in loads[net]:
                mask |= seed[load] if named[load] else masks[load]
        return mask

    def mask_upstream(index, masks):
        mask = 0
        for net in input_nets(index):
            if net in ports["input"]:
                mask |= bit[PORTS]
            source = drivers.get(net)
            if source is not None:
                mask |= seed[source] if named[source] else masks[source]
        return mask

    # Iterative depth-first search; a loop through logic, if any, is
    # cut where it closes.
    def reach(follow, combine):
        masks = [0] * len(instances)
        state = [0] * len(instances)
        for start in range(len(instances)):
            if named[start] or state[start]:
                continue
            stack = [(start, iter(follow(start)))]
            state[start] = 1
            while stack:
                index, pending = stack[-1]
                advanced = False
                for following in pending:
                    if state[following] == 0:
                        state[following] = 1
                        stack.append((following, iter(follow(following))))
                        advanced = True
                        break
                if not advanced:
                    masks[index] = combine(index, masks)
                    state[index] = 2
                    stack.pop()
        return masks

    forward = reach(next_downstream, mask_downstream)
    backward = reach(next_upstream, mask_upstream)

    owner = []
    between = defaultdict(int)
    for index, (name, master, pins) in enumerate(instances):
        if named[index]:
            owner.append(unit_of(name, split))
            continue
        choices = []
        for mask in (backward[index] & ~bit[PORTS], forward[index] & ~bit[PORTS]):
            choices.append([unit for unit in units if mask & bit[unit]])
        owner.append(SHARED)
        for found in choices:
            if len(found) == 1:
                owner[-1] = found[0]
                break
        if all(len(found) == 1 for found in choices) and choices[0] != choices[1]:
            between[(choices[0][0], choices[1][0])] += 1
    return owner, between


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
    parser.add_argument("--split", nargs="*", default=[],
                        help="instances (g_lane) whose units are taken one level down")
    arguments = parser.parse_args()

    ports, instances = read_netlist(arguments.netlist)
    macros = sorted({master for _, master, _ in instances if master.startswith("fakeram")})

    # Slow-corner views of the three threshold flavours, as synthesis read them
    lefs = [os.path.join(arguments.kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in "L R SL".split()]
    lefs += [os.path.join(arguments.kit, "lef", f"{macro}.lef") for macro in macros]
    libraries = sorted(glob.glob(os.path.join(arguments.kit, "lib", "NLDM", "asap7sc7p5t_*_*VT_SS_nldm_2*.lib*")))
    libraries += [os.path.join(arguments.kit, "lib", "NLDM", f"{macro}.lib") for macro in macros]
    outputs = read_directions(lefs)
    areas = read_areas(libraries)
    missing = sorted({master for _, master, _ in instances if master not in areas})
    if missing:
        sys.exit(f"no Liberty area for {', '.join(missing)}")
    owner, between = attribute(ports, instances, outputs, arguments.split)

    columns = ("cells", "flops", "gates", "macros", "cell_um2", "macro_um2")
    table = defaultdict(lambda: dict.fromkeys(columns, 0))
    for (name, master, pins), unit in zip(instances, owner):
        row = table[unit]
        if master.startswith("fakeram"):
            row["macros"] += 1
            row["macro_um2"] += areas[master]
            continue
        row["cells"] += 1
        row["cell_um2"] += areas[master]
        if REGISTER.match(master):
            row["flops"] += 1
        elif CLOCK_GATE.match(master):
            row["gates"] += 1

    print(f"{'unit':<26}{'cells':>8}{'flops':>8}{'gates':>7}{'cell um2':>11}{'macros':>8}{'macro um2':>11}")
    total = dict.fromkeys(columns, 0)
    for unit in sorted(table):
        row = table[unit]
        for column in columns:
            total[column] += row[column]
        print(f"{unit:<26}{row['cells']:>8}{row['flops']:>8}{row['gates']:>7}{row['cell_um2']:>11.1f}"
              f"{row['macros']:>8}{row['macro_um2']:>11.1f}")
    print(f"{'total':<26}{total['cells']:>8}{total['flops']:>8}{total['gates']:>7}{total['cell_um2']:>11.1f}"
          f"{total['macros']:>8}{total['macro_um2']:>11.1f}")
    print(f"cells and macros {total['cells'] + total['macros']}, area {total['cell_um2'] + total['macro_um2']:.1f} um2")

    # Flip-flops, and the inverters that their inverted output needs
    drivers = {}
    for name, master, pins in instances:
        for pin, nets in pins.items():
            if pin in outputs[master]:
                for net in nets:
                    drivers[net] = master
    flop_area = sum(areas[master] for _, master, _ in instances if REGISTER.match(master))
    inverters = [master for _, master, pins in instances
                 if master.startswith("INV") and REGISTER.match(drivers.get(pins["A"][0], ""))]
    print(f"flip-flops {total['flops']}, {flop_area:.1f} um2 ({flop_area / total['cell_um2'] * 100:.1f}% of the cell area)")
    print(f"inverters on a flip-flop output {len(inverters)}, {sum(areas[master] for master in inverters):.1f} um2")

    print("cells between two units, counted with the driving one (100 or more)")
    for (source, sink), count in sorted(between.items(), key=lambda item: -item[1]):
        if count >= 100:
            print(f"  {source} to {sink}: {count}")


if __name__ == "__main__":
    main()
