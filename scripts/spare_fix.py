#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_fix.py: metal-only fix mapped onto spare cells
# ----------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_patch import Netlist, read_lef_pins  # noqa: E402

SPARE_CELLS = {
    "inv1":  "INVx1_ASAP7_75t_L",
    "inv2":  "INVx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2":  "NOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2":  "XOR2x1_ASAP7_75t_L",
    "buf":   "BUFx2_ASAP7_75t_L",
    "sdff":  "SDFHx1_ASAP7_75t_L",
}
OUTPUT_PINS = {"Y", "QN"}
TAP_WEIGHT = 3.0
NEW_NET = "cause_"

# ----------------------------------------------------------------------
# Fix description
# ----------------------------------------------------------------------


class Fix:
    def __init__(self, path):
        self.gates = {}
        self.functions = {}
        self.rewires = []
        comment = ""
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                comment = ""
                continue
            if words[0] == "#":
                comment = " ".join(words[1:])
                continue
            if words[0] == "gate":
                name, kind = words[1], words[2]
                if kind not in SPARE_CELLS:
                    sys.exit(f"{path}:{number}: unknown spare kind {kind}")
                pins = dict(word.split("=", 1) for word in words[3:])
                self.gates[name] = (kind, pins)
                self.functions[name] = comment
            elif words[0] == "rewire" and len(words) == 4:
                self.rewires.append(tuple(words[1:]))
            else:
                sys.exit(f"{path}:{number}: unparsed line")

    def new_nets(self):
        nets = set()
        for kind, pins in self.gates.values():
            nets.update(net for net in pins.values() if net.startswith(NEW_NET))
        nets.update(net for _, _, net in self.rewires if net.startswith(NEW_NET))
        return nets


# ----------------------------------------------------------------------
# Layout positions
# ----------------------------------------------------------------------

def read_components(def_path):
    places = {}
    inside = False
    pattern = re.compile(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)")
    units = 1000.0
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def spare_names(map_path):
    names = []
    for row in csv.reader(line for line in open(map_path) if not line.startswith("#")):
        if row and row[0] != "group":
            names.extend(row[5].split())
    return names


# ----------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------

def assign(fix, netlist, places, spares, used_before):
    """Each gate takes a free spare of its kind. A first pass gives each
    gate the nearest one to the existing cells on its nets. Moves to
    another free spare, or swaps between gates of one kind, are then
    taken while they shorten the fix's wire: the half perimeter of each
    new net and, for each existing net that a gate taps, the distance to
    its nearest cell."""
    free = defaultdict(list)
    for name in spares:
        kind = re.match(r"spare_g\d+_([a-z0-9]+)_\d+$", name)
        if kind and name not in used_before:
            free[kind.group(1)].append(name)

    def place(cell):
        return places[cell][1:]

    taps = defaultdict(list)
    new_pins = defaultdict(list)
    for name, (kind, pins) in fix.gates.items():
        for pin, net in pins.items():
            if net.startswith(NEW_NET):
                new_pins[net].append(name)
            else:
                ends = list(netlist.loads.get(net, []))
                if net in netlist.driver:
                    ends.append(netlist.driver[net])
                points = [place(cell) for cell, _ in ends if cell in places and not cell.startswith("spare_")]
                taps[name].append(points)
    fixed_pins = defaultdict(list)
    for cell, pin, net in fix.rewires:
        fixed_pins[net].append(place(cell))

    # A tap loads a driver that the fix may not resize, so its wire
    # counts three times.
    def gate_cost(name, chosen):
        x, y = place(chosen[name])
        return TAP_WEIGHT * sum(min(abs(x - px) + abs(y - py) for px, py in points) for points in taps[name] if points)

    def net_cost(net, chosen):
        points = [place(chosen[gate]) for gate in new_pins[net] if gate in chosen] + fixed_pins[net]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cost(chosen):
        return sum(gate_cost(name, chosen) for name in chosen) + sum(net_cost(net, chosen) for net in new_pins)

    # first pass: nearest to the existing cells, gates with most taps first
    chosen = {}
    order = sorted(fix.gates, key=lambda name: (-len(taps[name]), name))
    for name in order:
        kind = fix.gates[name][0]
        points = [point for group in taps[name] for point in group[:1]] or \
                 [place(chosen[other]) for other in chosen] or [(0.0, 0.0)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if not free[kind]:
            sys.exit(f"no free spare of kind {kind} for {name}")
        best = min(free[kind], key=lambda spare: (abs(place(spare)[0] - x) + abs(place(spare)[1] - y), spare))
        free[kind].remove(best)
        chosen[name] = best

    # moves and swaps while they gain
    total = cost(chosen)
    improved = True
    while improved:
        improved = False
        for name in sorted(chosen):
            kind = fix.gates[name][0]
            here = place(chosen[name])
            candidates = [spare for spare in free[kind]
                          if abs(place(spare)[0] - here[0]) + abs(place(spare)[1] - here[1]) < 60.0]
            others = [other for other in chosen if other != name and fix.gates[other][0] == kind]
            for spare in sorted(candidates):
                trial = dict(chosen)
                trial[name] = spare
                trial_cost = cost(trial)
                if trial_cost < total - 1e-6:
                    free[kind].remove(spare)
                    free[kind].append(chosen[name])
                    chosen, total, improved = trial, trial_cost, True
                    here = place(spare)
            for other in sorted(others):
                trial = dict(chosen)
                trial[name], trial[other] = chosen[other], chosen[name]
                trial_cost = cost(trial)
                if trial_cost < total - 1e-6:
                    chosen, total, improved = trial, trial_cost, True
    print(f"spare_fix: estimated wire of the fix {total:.1f} um")
    return chosen


# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

def read_used(path):
    used = defaultdict(dict)
    functions = {}
    for row in csv.DictReader(line for line in open(path) if not line.startswith("#")):
        used[row["spare"]][row["pin"]] = row["net"]
        functions[row["spare"]] = row["function"]
    return used, functions


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def patch_verilog(source, target, used, rewires, new_nets):
    """Rewrites the pin lists of the used spares and of the rewired cells.
    Every other line is copied as it is."""
    edits = defaultdict(dict)
    for spare, pins in used.items():
        edits[spare] = dict(pins)
        edits[spare]["*"] = "replace"
    for cell, pin, net in rewires:
        edits[cell][pin] = net
    text = open(source).read()
    done = set()
    declared = False
    output = []
    position = 0
    instance = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.M | re.S)
    for match in instance.finditer(text):
        name = match.group(2).strip()
        name = name[1:] if name.startswith("\\") else name
        if name not in edits:
            continue
        output.append(text[position:match.start()])
        cell_edits = edits[name]
        connections = re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))
        pins = {pin: net.strip() for pin, net in connections}
        if cell_edits.get("*") == "replace":
            pins = {pin: escaped(net) for pin, net in cell_edits.items() if pin != "*"}
        else:
            for pin, net in cell_edits.items():
                if pin not in pins:
                    sys.exit(f"{name} has no pin {pin}")
                pins[pin] = escaped(net)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        output.append(f" {match.group(1)} {match.group(2).rstrip()} ({body});\n")
        position = match.end()
        done.add(name)
    output.append(text[position:])
    missing = set(edits) - done
    if missing:
        sys.exit(f"cells not found in {source}: {' '.join(sorted(missing))}")
    patched = "".join(output)
    wires = "".join(f" wire {net};\n" for net in sorted(new_nets))
    patched, count = re.subn(r"(\n wire )", "\n" + wires.rstrip("\n") + r"\1", patched, count=1)
    if count != 1:
        sys.exit("no wire declaration to put the new nets beside")
    Path(target).write_text(patched)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map a fix onto spare cells and apply it to a netlist.")
    parser.add_argument("--fix", required=True)
    parser.add_argument("--netlist", required=True, help="release netlist before the fix")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", help="layout for the spares' places (assignment)")
    parser.add_argument("--spare-map", help="planned spare groups (assignment)")
    parser.add_argument("--assign", help="write the map of used spares here")
    parser.add_argument("--used", help="map of used spares to apply")
    parser.add_argument("--patched", help="write the patched netlist here")
    parser.add_argument("--edits", help="write one 'cell pin net' line for each connection here")
    options = parser.parse_args()

    fix = Fix(options.fix)
    outputs, _ = read_lef_pins(options.lef)
    netlist = Netlist(options.netlist, outputs)

    # every existing net and rewired cell must be in the netlist
    known = set(netlist.driver) | set(netlist.loads)
    for name, (kind, pins) in fix.gates.items():
        for pin, net in pins.items():
            if not net.startswith(NEW_NET) and net not in known:
                sys.exit(f"gate {name}: net {net} is not in {options.netlist}")
    for cell, pin, net in fix.rewires:
        if cell not in netlist.cells or pin not in netlist.pins[cell]:
            sys.exit(f"rewire: {cell} {pin} is not in {options.netlist}")

    if options.assign:
        places = read_components(options.def_path)
        spares = spare_names(options.spare_map)
        chosen = assign(fix, netlist, places, spares, set())
        with open(options.assign, "w", newline="") as out:
            out.write(f"# generated by scripts/spare_fix.py from {options.fix}; do not edit\n")
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["spare", "cell", "function", "pin", "net"])
            for name in fix.gates:
                kind, pins = fix.gates[name]
                spare = chosen[name]
                if places[spare][0] != SPARE_CELLS[kind]:
                    sys.exit(f"{spare} is a {places[spare][0]}, not a {SPARE_CELLS[kind]}")
                for pin, net in pins.items():
                    writer.writerow([spare, SPARE_CELLS[kind], f"{name} ({fix.functions[name]})", pin, net])
        print(f"spare_fix: {len(chosen)} gates on spares, map in {options.assign}")

    if options.used:
        used, _ = read_used(options.used)
        for spare in used:
            if spare not in netlist.cells:
                sys.exit(f"used spare {spare} is not in {options.netlist}")
        if options.patched:
            patch_verilog(options.netlist, options.patched, used, fix.rewires, fix.new_nets())
            print(f"spare_fix: patched netlist in {options.patched}")
        if options.edits:
            with open(options.edits, "w") as out:
                for spare, pins in used.items():
                    for pin, net in pins.items():
                        out.write(f"{spare} {pin} {net}\n")
                for cell, pin, net in fix.rewires:
                    out.write(f"{cell} {pin} {net}\n")
            print(f"spare_fix: connections in {options.edits}")


if __name__ == "__main__":
    main()
