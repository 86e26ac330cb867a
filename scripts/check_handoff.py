#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py: contents of the hand-off views
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = ("SS", "FF")
MODES = ("func", "shift")

REPORT_SECTIONS = ("Corner", "Derates", "Clock uncertainty", "Constraints read", "Summary by path group",
                   "Clock insertion", "Transition, capacitance and fanout")


class Checks:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def expect(self, name, passed, detail=""):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
        if not passed:
            self.failures += 1
        return passed


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(msb) <= int(lsb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ----------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------

def die_size(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"check_handoff: no DIEAREA in {def_path}")


def netlist_ports(path, design):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                for bit in bus_bits(name, msb, lsb):
                    ports[bit] = direction
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+[\w$\\])", line) and ports:
                break
    return ports


def gds_has_cell(path, design):
    name = design.encode()
    if len(name) % 2:
        name += b"\0"
    record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    with open(path, "rb") as handle:
        head = handle.read(4)
        data = head + handle.read()
    return head[2:4] == b"\x00\x02", record in data


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path, design):
    macro = {"pins": {}, "obs": defaultdict(int), "size": None, "class": None}
    pin = None
    layer = None
    in_obs = False
    in_macro = False
    for raw in path.read_text().splitlines():
        line = raw.strip()
        if line.startswith(f"MACRO {design}"):
            in_macro = True
            continue
        if not in_macro:
            continue
        match = re.match(r"SIZE ([\d.]+) BY ([\d.]+) ;", line)
        if match:
            macro["size"] = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"CLASS (\w+)", line)
        if match and pin is None and not in_obs:
            macro["class"] = match.group(1)
        match = re.match(r"PIN (\S+)", line)
        if match:
            pin = match.group(1)
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            continue
        if pin is not None:
            match = re.match(r"DIRECTION (\w+)", line)
            if match:
                macro["pins"][pin]["direction"] = match.group(1)
            match = re.match(r"USE (\w+)", line)
            if match:
                macro["pins"][pin]["use"] = match.group(1)
            if line == f"END {pin}":
                pin = None
        if line == "OBS":
            in_obs = True
        match = re.match(r"LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match:
            box = tuple(float(value) for value in match.groups())
            if pin is not None:
                macro["pins"][pin]["shapes"].append((layer, box))
            elif in_obs:
                macro["obs"][layer] += 1
        if in_obs and line == "END":
            in_obs = False
        if line == f"END {design}":
            break
    return macro


def pin_edge(box, width, height):
    x0, y0, x1, y1 = box
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    return edge, ((y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2)


def pin_map(macro):
    width, height = macro["size"]
    rows = defaultdict(lambda: {"count": 0, "layers": set(), "low": None, "high": None})
    for name, pin in macro["pins"].items():
        if name in SUPPLY_PINS or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        edge, place = pin_edge(box, width, height)
        row = rows[(edge, port_group(name))]
        row["count"] += 1
        row["layers"].add(layer)
        row["low"] = place if row["low"] is None else min(row["low"], place)
        row["high"] = place if row["high"] is None else max(row["high"], place)
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    lines = [f"{'edge':6s} {'port group':14s} {'pins':>5s} {'layer':6s} {'from (um)':>10s} {'to (um)':>10s}"]
    for (edge, group), row in sorted(rows.items(), key=lambda item: (order[item[0][0]], item[1]["low"])):
        lines.append(f"{edge:6s} {group:14s} {row['count']:5d} {','.join(sorted(row['layers'])):6s} "
                     f"{row['low']:10.3f} {row['high']:10.3f}")
    lines.append("Positions are pin centres along the edge: y on the west and east edges, x on the south edge.")
    return lines


def supply_summary(macro):
    lines = []
    for name in SUPPLY_PINS:
        shapes = macro["pins"].get(name, {}).get("shapes", [])
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for layer, box in shapes})
        centres = sorted((box[0] + box[2]) / 2 for layer, box in shapes)
        pitches = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
        lines.append(f"{name}: {len(shapes)} straps on {','.join(sorted({layer for layer, box in shapes}))}, "
                     f"width {widths} um, pitch {pitches} um, first at x = {centres[0] if centres else '-'} um")
    return lines


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def read_liberty(path, design):
    text = path.read_text()
    model = {
        "cell": re.search(rf'cell \("{re.escape(design)}"\)', text) is not None,
        "voltage": float(re.search(r"nom_voltage : ([\d.]+);", text).group(1)) if "nom_voltage" in text else None,
        "temperature": float(re.search(r"nom_temperature : ([-\d.]+);", text).group(1)) if "nom_temperature" in text else None,
        "pins": {},
    }
    pin = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            model["pins"][pin] = [None, None]
        elif pin and model["pins"][pin][0] is None and line.startswith("direction :"):
            model["pins"][pin][0] = line.split(":")[1].strip(" ;")
        elif pin and model["pins"][pin][1] is None and line.startswith("capacitance :"):
            model["pins"][pin][1] = float(line.split(":")[1].strip(" ;"))
    model["kinds"] = set(re.findall(r"timing_type : (\w+);", text))
    return model


def corner_conditions(path):
    text = read_text(path)
    return (float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1)),
            float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)))


# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

def mode_settings(text):
    clocks = {name: float(period) for name, period in
              re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text)}
    cases = {port: int(value) for value, port in
             re.findall(r"set_case_analysis (\d) \[get_ports \{?([\w\[\]]+)\}?\]", text)}
    return clocks, cases


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the contents of the hand-off views.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the mode constraints")
    parser.add_argument("--constraint-name", help="name of the mode constraints before _MODE.sdc (default: the design)")
    parser.add_argument("--corner-lib", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    options = parser.parse_args()

    folder = Path(options.dir)
    design = options.design
    checks = Checks()

    # Files
    names = [f"{design}.gds", f"{design}.v", f"{design}.lef",
             *[f"{design}_{corner}.lib" for corner in CORNERS],
             *[f"{design}_{corner}.spef" for corner in CORNERS],
             *[f"{design}_{mode}.sdc" for mode in MODES],
             "grade/grade.tcl", "grade/grade.mk", "grade/grade_setup.py", "grade/liberty_limits.txt",
             "clock_layers.txt", "liberty_derates.txt",
             *[f"timing/{mode}_{corner}.rpt" for mode in MODES for corner in CORNERS]]
    present = {}
    for name in names:
        path = folder / name
        present[name] = checks.expect(f"{name} written", path.is_file() and path.stat().st_size > 0,
                                      f"{path.stat().st_size:,} bytes" if path.is_file() else "missing")

    # GDS
    if present[f"{design}.gds"]:
        header, cell = gds_has_cell(folder / f"{design}.gds", design)
        checks.expect("GDS starts with a HEADER record", header)
        checks.expect(f"GDS holds the cell {design}", cell)

    # Netlist
    ports = netlist_ports(folder / f"{design}.v", design) if present[f"{design}.v"] else {}
    checks.expect(f"netlist declares module {design} with its ports", len(ports) > 0, f"{len(ports)} port bits")

    # LEF
    width, height = die_size(options.def_file)
    pin_lines = []
    supply_lines = []
    if present[f"{design}.lef"]:
        macro = read_lef(folder / f"{design}.lef", design)
        checks.expect("LEF macro is a BLOCK", macro["class"] == "BLOCK", str(macro["class"]))
        checks.expect("LEF size is the die", macro["size"] is not None
                      and abs(macro["size"][0] - width) < 0.001 and abs(macro["size"][1] - height) < 0.001,
                      f"{macro['size']} against {width} x {height} um")
        signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
        bare = [name for name, pin in signals.items() if not pin["shapes"]]
        off_layer = [name for name, pin in signals.items()
                     if any(layer not in SIGNAL_LAYERS for layer, box in pin["shapes"])]
        checks.expect("LEF signal pins each have a shape", not bare, ", ".join(bare[:5]))
        checks.expect("LEF signal pins on M1 to M7 only", not off_layer, ", ".join(off_layer[:5]))
        checks.expect("LEF signal pins are the netlist's ports", set(signals) == set(ports),
                      f"{len(signals)} pins, {len(set(signals) ^ set(ports))} differ")
        for name, use in SUPPLY_PINS.items():
            pin = macro["pins"].get(name)
            layers = {layer for layer, box in pin["shapes"]} if pin else set()
            checks.expect(f"LEF {name} pin is USE {use} on {SUPPLY_LAYER}",
                          pin is not None and pin["use"] == use and layers == {SUPPLY_LAYER},
                          f"{len(pin['shapes'])} shapes on {','.join(sorted(layers))}" if pin else "missing")
        missing = [layer for layer in SIGNAL_LAYERS if macro["obs"].get(layer, 0) == 0]
        checks.expect("LEF obstructions on M1 to M7", not missing,
                      "missing on " + ", ".join(missing) if missing else
                      "layers " + ", ".join(sorted(macro["obs"])))
        pin_lines = pin_map(macro)
        supply_lines = supply_summary(macro)

    # Liberty
    conditions = {corner: corner_conditions(Path(path)) for corner, path in options.corner_lib}
    port_lines = []
    for corner in CORNERS:
        name = f"{design}_{corner}.lib"
        if not present[name]:
            continue
        model = read_liberty(folder / name, design)
        voltage, temperature = conditions[corner]
        checks.expect(f"{name} holds cell {design}", model["cell"])
        checks.expect(f"{name} is at {voltage} V, {temperature:.0f} C",
                      model["voltage"] == voltage and model["temperature"] == temperature,
                      f"{model['voltage']} V, {model['temperature']} C")
        checks.expect(f"{name} has a pin for every port", set(model["pins"]) >= set(ports),
                      f"{len(set(ports) - set(model['pins']))} missing")
        needed = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
        checks.expect(f"{name} has setup, hold, clock-to-output and clock tree arcs", needed <= model["kinds"],
                      ", ".join(sorted(needed - model["kinds"])))
        if corner == CORNERS[0]:
            capacitance = defaultdict(list)
            for pin, (direction, value) in model["pins"].items():
                if pin in ports:
                    capacitance[(port_group(pin), direction)].append(value)
            port_lines.append(f"{'port group':14s} {'direction':9s} {'pins':>5s} {'pin cap fF':>16s}")
            for (group, direction), values in sorted(capacitance.items()):
                port_lines.append(f"{group:14s} {direction:9s} {len(values):5d} "
                                  f"{min(values):7.3f} - {max(values):6.3f}")

    # Parasitics
    for corner in CORNERS:
        name = f"{design}_{corner}.spef"
        if not present[name]:
            continue
        with open(folder / name) as handle:
            head = handle.read(2000)
        nets = 0
        with open(folder / name) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
        checks.expect(f"{name} is SPEF of {design}", head.startswith("*SPEF") and f'*DESIGN "{design}"' in head)
        checks.expect(f"{name} holds nets", nets > 0, f"{nets:,} nets")

    # Constraints
    for mode in MODES:
        name = f"{design}_{mode}.sdc"
        if not present[name]:
            continue
        written = (folder / name).read_text()
        committed = (Path(options.constraints) / f"{options.constraint_name or design}_{mode}.sdc").read_text()
        clocks, cases = mode_settings(written)
        expected_clocks, expected_cases = mode_settings(committed)
        checks.expect(f"{name} has the mode's clocks", clocks == expected_clocks, str(clocks))
        checks.expect(f"{name} has the mode's case analysis", cases == expected_cases, str(cases))
        checks.expect(f"{name} has clock uncertainty", "set_clock_uncertainty" in written)
        checks.expect(f"{name} leaves the derates to the grade set-up", "set_timing_derate" not in written)

    # Grade and clock layers
    if present["grade/grade.tcl"]:
        text = (folder / "grade/grade.tcl").read_text()
        checks.expect("grade.tcl sets derates by role", "switch -- $grade_role" in text and "set_timing_derate" in text)
    if present["grade/grade.mk"]:
        checks.expect("grade.mk gives the clock trunk layers",
                      "GRADE_CLOCK_TRUNK_LAYERS" in (folder / "grade/grade.mk").read_text())
    if present["clock_layers.txt"]:
        match = re.search(r"Non-leaf clock wire on (\S+): ([\d.]+) %", (folder / "clock_layers.txt").read_text())
        checks.expect("clock-layer report gives the non-leaf share", match is not None,
                      f"{match.group(2)} % on {match.group(1)}" if match else "")

    # Timing reports
    for mode in MODES:
        for corner in CORNERS:
            name = f"timing/{mode}_{corner}.rpt"
            if not present[name]:
                continue
            text = (folder / name).read_text()
            missing = [section for section in REPORT_SECTIONS if not re.search(rf"^\d+ {re.escape(section)}", text, re.M)]
            checks.expect(f"{name} has every section", not missing, ", ".join(missing))
            wanted = ("setup", "hold") if corner == "SS" else ("hold",)
            rows = {check: re.findall(rf"^{check}\s+\S", text, re.M) for check in wanted}
            checks.expect(f"{name} gives {' and '.join(wanted)} by path group", all(rows.values()))
            checks.expect(f"{name} gives measured derates", "Measured as each arc's delay" in text)

    if present["liberty_derates.txt"]:
        text = (folder / "liberty_derates.txt").read_text()
        checks.expect("liberty_derates.txt compares both corners",
                      all(f"Corner {corner}:" in text for corner in CORNERS))

    print("Hand-off view checks")
    print("\n".join(checks.lines))
    print("\nPins by edge (LEF)")
    print("\n".join(pin_lines))
    print("\nSupply pins (LEF)")
    print("\n".join(supply_lines))
    print(f"\nPort capacitance ({design}_{CORNERS[0]}.lib)")
    print("\n".join(port_lines))
    print(f"\nhand-off views: {'PASS' if checks.failures == 0 else f'FAIL ({checks.failures})'}")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
