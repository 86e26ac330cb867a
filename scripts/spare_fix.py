#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_fix.py: metal-only fix mapped onto spare cells
# ----------------------------------------------------------------------

import argparse
import csv
import math
import random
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

# Drive reach of finding D2: a net of an x1 spare and a tap on a weak
# driver are held to these lengths, in um; stronger kinds go further.
WEAK_NET_UM   = 15.0
WEAK_TAP_UM   = 10.0
WEAK_DRIVER   = re.compile(r"x(1|p[0-9]+)_ASAP7|^OA331x1|^AO33x1")
STRONG_KINDS  = {"inv2", "buf"}
STRONG_NET_UM = 30.0
RESTARTS      = 6
ANNEAL_STEPS  = 20000
NEW_NET = "cause_"

# ----------------------------------------------------------------------
# Fix description
# ----------------------------------------------------------------------


class Fix:
    def __init__(self, path):
        self.gates = {}
        self.groups = {}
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
                group = pins.pop("group", None)
                if group:
                    self.groups[name] = int(group)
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

    # A gate that the fix gives a group takes a spare of that group.
    def allowed(name, spare):
        return name not in fix.groups or spare.startswith(f"spare_g{fix.groups[name]}_")

    taps = defaultdict(list)
    weak_taps = defaultdict(list)
    new_pins = defaultdict(list)
    drivers = {}
    for name, (kind, pins) in fix.gates.items():
        for pin, net in pins.items():
            if net.startswith(NEW_NET):
                new_pins[net].append(name)
                if pin in OUTPUT_PINS:
                    drivers[net] = kind
            else:
                ends = list(netlist.loads.get(net, []))
                if net in netlist.driver:
                    ends.append(netlist.driver[net])
                points = [place(cell) for cell, _ in ends if cell in places and not cell.startswith("spare_")]
                taps[name].append(points)
                driver = netlist.driver.get(net, ("", ""))[0]
                weak_taps[name].append(bool(WEAK_DRIVER.search(netlist.cells.get(driver, ""))))
    fixed_pins = defaultdict(list)
    for cell, pin, net in fix.rewires:
        fixed_pins[net].append(place(cell))

    # Wire beyond the reach of a weak driver (finding D2) costs ten times.
    def gate_cost(name, chosen):
        x, y = place(chosen[name])
        total = 0.0
        for points, weak in zip(taps[name], weak_taps[name]):
            if points:
                length = min(abs(x - px) + abs(y - py) for px, py in points)
                total += length + (10.0 * max(0.0, length - WEAK_TAP_UM) if weak else 0.0)
        return total

    def net_cost(net, chosen):
        points = [place(chosen[gate]) for gate in new_pins[net] if gate in chosen] + fixed_pins[net]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if drivers.get(net) not in STRONG_KINDS:
            length += 10.0 * max(0.0, length - WEAK_NET_UM)
        else:
            length += 10.0 * max(0.0, length - STRONG_NET_UM)
        return length

    def cost(chosen):
        return sum(gate_cost(name, chosen) for name in chosen) + sum(net_cost(net, chosen) for net in new_pins)

    def improve(chosen, free):
        total = cost(chosen)
        improved = True
        while improved:
            improved = False
            for name in sorted(chosen):
                kind = fix.gates[name][0]
                here = place(chosen[name])
                candidates = [spare for spare in free[kind] if allowed(name, spare)
                              and abs(place(spare)[0] - here[0]) + abs(place(spare)[1] - here[1]) < 60.0]
                others = [other for other in chosen if other != name and fix.gates[other][0] == kind
                          and allowed(name, chosen[other]) and allowed(other, chosen[name])]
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
        return chosen, total

    def anneal(chosen, free, seed):
        rng = random.Random(seed)
        total = cost(chosen)
        names = sorted(chosen)
        temperature = 20.0
        for step in range(ANNEAL_STEPS):
            name = rng.choice(names)
            kind = fix.gates[name][0]
            trial = dict(chosen)
            others = [other for other in names if other != name and fix.gates[other][0] == kind]
            here = place(chosen[name])
            near = [spare for spare in free[kind]
                    if abs(place(spare)[0] - here[0]) + abs(place(spare)[1] - here[1]) < 40.0]
            if others and (not near or rng.random() < 0.3):
                other = rng.choice(others)
                trial[name], trial[other] = chosen[other], chosen[name]
                moved = None
            elif near:
                moved = rng.choice(near)
                trial[name] = moved
            else:
                continue
            trial_cost = cost(trial)
            if trial_cost < total or rng.random() < math.exp((total - trial_cost) / temperature):
                if moved:
                    free[kind].remove(moved)
                    free[kind].append(chosen[name])
                chosen, total = trial, trial_cost
            temperature = max(0.05, temperature * 0.9995)
        return chosen

    # First pass, outward from the fixed cells: the gates that drive a
    # rewired pin go first, then each gate whose nets reach gates already
    # placed. Each takes the nearest free spare of its kind to the drivers
    # of the existing nets that it taps, the rewired pins that it drives
    # and the gates already placed beside it.
    tap_drivers = defaultdict(list)
    for name, (kind, pins) in fix.gates.items():
        for pin, net in pins.items():
            driver = netlist.driver.get(net, ("", ""))[0]
            if not net.startswith(NEW_NET) and driver in places:
                tap_drivers[name].append(place(driver))
    rewired_pins = defaultdict(list)
    for cell, pin, net in fix.rewires:
        rewired_pins[net].append(place(cell))
    drives_rewire = {name for name, (kind, pins) in fix.gates.items()
                     if any(pins[pin] in rewired_pins for pin in pins if pin in OUTPUT_PINS)}

    pool = {kind: list(names) for kind, names in free.items()}
    chosen = {}
    while len(chosen) < len(fix.gates):
        ready = []
        for name, (kind, pins) in fix.gates.items():
            if name in chosen:
                continue
            beside = [place(chosen[other]) for other in chosen
                      if set(pins.values()) & set(fix.gates[other][1].values())]
            fixed = [point for pin in pins if pin in OUTPUT_PINS for point in rewired_pins.get(pins[pin], [])]
            if name in drives_rewire or beside:
                ready.append((0 if name in drives_rewire else 1, -len(beside), name, fixed + beside))
        if not ready:
            ready = [(2, 0, name, []) for name in fix.gates if name not in chosen]
        _, _, name, points = min(ready)
        kind = fix.gates[name][0]
        points = points + tap_drivers[name]
        if not points:
            points = [(0.0, 0.0)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        candidates = [spare for spare in pool[kind] if allowed(name, spare)]
        if not candidates:
            sys.exit(f"no free spare of kind {kind} for {name}")
        nearest = min(candidates, key=lambda spare: (abs(place(spare)[0] - x) + abs(place(spare)[1] - y), spare))
        pool[kind].remove(nearest)
        chosen[name] = nearest
    best = improve(chosen, pool)
    chosen, total = best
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
        used, functions = read_used(options.used)
        for spare in used:
            if spare not in netlist.cells:
                sys.exit(f"used spare {spare} is not in {options.netlist}")

        # the map must give every gate of the fix with its pins and nets
        mapped = {function.split(" (")[0]: spare for spare, function in functions.items()}
        for name, (kind, pins) in fix.gates.items():
            spare = mapped.get(name)
            if spare is None or used[spare] != pins:
                sys.exit(f"gate {name} of {options.fix} differs from its spare in {options.used}")
        if len(mapped) != len(fix.gates):
            sys.exit(f"{options.used} holds spares that {options.fix} does not name")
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
