#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py: placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.03
UTILIZATION_TOLERANCE = 1.5
# Starting utilization of the specification, in percent of the core.
UTILIZATION_TARGET = 52.0
SLVT_SHARE_MAX = 28.0
# Scan chains: count, balance against the mean, and the one chain that
# carries the clk_host flops ahead of its lockup latch.
SCAN_CHAINS = 16
SCAN_BALANCE_PCT = 10.0
MIXED_CHAIN = 15
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_PIN_LAYER = "M9"

# Orientations that keep a macro's M4 pin edge vertical, facing west
# (N, FS) or east (FN, S).
PIN_EDGE_WEST = {"N", "FS"}
PIN_EDGE_EAST = {"FN", "S"}

# Port groups, the die edge of each and the stretch of that edge as
# shares of its length, counted from the south or the west end.
PORT_RULES = [
    ("input stream", r"s_axis_", "W", 0.25, 0.75),
    ("output stream", r"m_axis_", "E", 0.00, 0.50),
    ("scan", r"(scan_|test_mode)", "S", 0.00, 1.00),
    ("clocks and resets", r"(clk_|rst_)", "S", 0.00, 0.10),
]


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        # A build's settings may include the release's, from the same folder
        included = re.match(r"\s*include\s+\$\(CDEC_ROOT\)/(\S+)\s*$", line)
        if included:
            settings.update(read_make_settings(Path(path).resolve().parents[1] / included.group(1)))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "rows": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(line)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                status = match.group(1) if match else "UNPLACED"
                x, y, orient = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else (0, 0, "N")
                design["components"].append((words[1], words[2], status, x, y, orient))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layers": [], "use": "SIGNAL"}
                    design["pins"][words[1]] = pin
                    if "USE" in words:
                        pin["use"] = words[words.index("USE") + 1]
                if pin is not None:
                    if "USE" in words and words[0] != "-":
                        pin["use"] = words[words.index("USE") + 1]
                    if "LAYER" in words:
                        pin["layers"].append(words[words.index("LAYER") + 1])
                    match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        pin["location"] = (int(match.group(2)), int(match.group(3)))
    return design


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def footprint(component, sizes, dbu):
    name, master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0].isdigit() and words[1].startswith("clk_"):
            chains[int(words[0])] = (words[1], int(words[2]))
    return chains


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the layout flow's settings")
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--grade", required=True, help="the grade set-up's make settings")
    parser.add_argument("--netlist", help="the synthesized netlist, whose area sets the starting utilization")
    parser.add_argument("--chains", required=True, help="the stitching report of the scan chains")
    parser.add_argument("--used", help="a metal fix's map of used spares, whose flops are chained")
    options = parser.parse_args()

    settings = read_make_settings(options.config)
    grade = read_make_settings(options.grade)
    kit = Path(options.kit)
    lefs = sorted((kit / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted((kit / "lef").glob("fakeram*.lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(options.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    failures = []
    notes = []

    def check(ok, text):
        (notes if ok else failures).append(text)

    macros = [c for c in design["components"] if sizes.get(c[1]) and c[1].startswith("fakeram")]
    cells = [c for c in design["components"] if c not in macros]
    unknown = sorted({c[1] for c in design["components"] if c[1] not in sizes})
    check(not unknown, f"masters without a LEF size: {', '.join(unknown[:5]) or 'none'}")

    # Outline
    ratio = die_width / die_height
    check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
          f"outline {die_width:.1f} x {die_height:.1f} um, {ratio:.3f}:1 (target {ASPECT_RATIO}:1)")

    # Utilization
    core_box = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    macro_area = sum(sizes[m[1]][0] * sizes[m[1]][1] for m in macros)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells if c[1] in sizes)
    target = UTILIZATION_TARGET
    if options.netlist:
        instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?\S+\s*\(")
        synth_area = 0.0
        with open(options.netlist) as handle:
            for line in handle:
                match = instance.match(line)
                if match and match.group(1) in sizes:
                    width, height = sizes[match.group(1)]
                    synth_area += width * height
        start = 100.0 * synth_area / core_area
        check(abs(start - target) <= UTILIZATION_TOLERANCE,
              f"starting utilization {start:.1f}% of the core (target {target:.0f}%)")
    notes.append(f"placed utilization {100.0 * (cell_area + macro_area) / core_area:.1f}% "
                 f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros)")

    # Macros: orientation, keep-outs, pin edges facing cells
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    boxes = [(c, footprint(c, sizes, dbu)) for c in cells if c[1] in sizes and c[2] != "UNPLACED"]
    for macro in macros:
        name, master, status, x, y, orient = macro
        box = footprint(macro, sizes, dbu)
        check(status in ("FIXED", "COVER"), f"macro {name} is {status}")
        if orient in PIN_EDGE_WEST:
            side = "west"
            strip = (box[0] - 2 * halo_x, box[1], box[0], box[3])
        elif orient in PIN_EDGE_EAST:
            side = "east"
            strip = (box[2], box[1], box[2] + 2 * halo_x, box[3])
        else:
            failures.append(f"macro {name} is turned {orient}, so its M4 pin edge is not vertical")
            continue
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders = [c[0] for c, b in boxes if overlaps(b, keep_out)]
        check(not intruders, f"macro {name} keep-out holds {len(intruders)} cells"
              + (f", such as {intruders[0]}" if intruders else ""))
        facing = [c for c, b in boxes if overlaps(b, strip)]
        facing_die = strip[0] < die[0] + 1e-6 or strip[2] > die[2] - 1e-6
        check(facing and not facing_die, f"macro {name} ({orient}) pin edge faces {side}, "
              f"{len(facing)} cells within {2 * halo_x:.2f} um of it")
        for other in macros:
            if other is not macro and overlaps(footprint(other, sizes, dbu), strip):
                failures.append(f"macro {name} pin edge faces macro {other[0]}")

    # Pin sides
    tolerance = 0.5
    edges = {
        "W": lambda p: abs(p[0] - die[0]) < tolerance,
        "E": lambda p: abs(p[0] - die[2]) < tolerance,
        "S": lambda p: abs(p[1] - die[1]) < tolerance,
        "N": lambda p: abs(p[1] - die[3]) < tolerance,
    }
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for label, pattern, edge, low, high in PORT_RULES:
        group = [pin for name, pin in signal_pins.items() if re.match(pattern, name)]
        misplaced = []
        for pin in group:
            if "location" not in pin:
                misplaced.append(pin["name"])
                continue
            location = (pin["location"][0] / dbu, pin["location"][1] / dbu)
            along = (location[1] - die[1]) / die_height if edge in ("W", "E") else (location[0] - die[0]) / die_width
            if not edges[edge](location) or not low - 1e-6 <= along <= high + 1e-6:
                misplaced.append(pin["name"])
        check(group and not misplaced, f"{label}: {len(group)} pins on the {edge} edge within "
              f"{low:.0%} to {high:.0%} of it, {len(misplaced)} elsewhere"
              + (f", such as {misplaced[0]}" if misplaced else ""))

    # Routing layers
    wrong_layers = sorted({name for name, pin in signal_pins.items()
                           if any(layer not in SIGNAL_LAYERS for layer in pin["layers"])})
    check(not wrong_layers, f"signal pins outside M1 to M7: {len(wrong_layers)}")
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}"
          f" (target {SUPPLY_PIN_LAYER})")
    check(settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} (target up to M7)")
    check(grade.get("GRADE_CLOCK_TRUNK_LAYERS") == "M5-M7",
          f"non-leaf clock layers {grade.get('GRADE_CLOCK_TRUNK_LAYERS')} (target M5-M7)")
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        check(settings.get(key) in SIGNAL_LAYERS, f"{key} {settings.get(key)}")

    # Scan flops: every flop but the asynchronous ones of the reset
    # synchronizers is a scan flop. Spare flops (spare_ prefix) are left
    # out, since they are scan flops kept out of every chain until a
    # metal fix stitches them in; those that a fix's map of used spares
    # names are counted.
    used = set()
    if options.used:
        with open(options.used) as listing:
            used = {row.split(",")[0] for row in listing if row.startswith("spare_")}
    masters = Counter(c[1] for c in cells if not c[0].startswith("spare_") or c[0] in used)
    scan = sum(count for master, count in masters.items() if master.startswith("SDF"))
    plain = sum(count for master, count in masters.items() if re.match(r"DFF[HL]Q", master))
    asynchronous = sum(count for master, count in masters.items() if master.startswith("DFFASR"))
    share = 100.0 * scan / max(1, scan + plain + asynchronous)
    check(plain == 0 and scan > 0, f"scan flops {scan}, plain flops {plain}, asynchronous flops {asynchronous} "
          f"({share:.2f}% scan)")

    # Scan chains
    chains = read_chains(options.chains)
    check(len(chains) == SCAN_CHAINS and sorted(chains) == list(range(SCAN_CHAINS)),
          f"scan chains {len(chains)} (target {SCAN_CHAINS}, numbered 0 to {SCAN_CHAINS - 1})")
    if chains:
        mean = sum(length for _, length in chains.values()) / len(chains)
        worst = max(chains, key=lambda index: abs(chains[index][1] - mean))
        spread = 100.0 * abs(chains[worst][1] - mean) / mean
        check(spread <= SCAN_BALANCE_PCT,
              f"scan chain balance: {min(length for _, length in chains.values())} to "
              f"{max(length for _, length in chains.values())} flops, mean {mean:.1f}, chain {worst} "
              f"{spread:.1f}% off (at most {SCAN_BALANCE_PCT:.0f}%)")
        check(sum(length for _, length in chains.values()) == scan,
              f"scan flops in chains {sum(length for _, length in chains.values())} of {scan}")
        domains = {index: domain for index, (domain, _) in chains.items()}
        mixed = [index for index, domain in domains.items() if domain != "clk_core"]
        check(mixed == [MIXED_CHAIN] and domains[MIXED_CHAIN] == "clk_host+clk_core",
              f"chains with clk_host flops: {', '.join(f'{i} ({domains[i]})' for i in mixed) or 'none'} "
              f"(target chain {MIXED_CHAIN}, clk_host then clk_core)")
        lockups = sum(count for master, count in masters.items() if master.startswith(("DLL", "DHL")))
        check(lockups == 1, f"lockup latches {lockups} (target 1)")

    # Threshold flavours
    logic = [c for c in cells if not c[1].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for c in logic if c[1].endswith("_SL"))
    slvt_share = 100.0 * slvt / max(1, len(logic))
    check(slvt_share <= SLVT_SHARE_MAX, f"SLVT {slvt_share:.1f}% of {len(logic)} instances (at most {SLVT_SHARE_MAX:.0f}%)")

    for text in notes:
        print(f"ok    {text}")
    for text in failures:
        print(f"FAIL  {text}")
    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
