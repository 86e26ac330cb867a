#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_derates.py: derates in the written timing models
# ----------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")

# Ratios are taken of positive values of at least this size (ps).
SMALLEST_PS = 1.0


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def tables(path):
    """Each table of the model, in file order, as (pin, arc kind, table, values)."""
    lines = path.read_text().splitlines()
    found = []
    pin = None
    kind = None
    early = False
    table = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r'pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if line.startswith("timing()"):
            kind = "combinational"
            early = False
        match = re.match(r"timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        if line.startswith("sdf_cond"):
            early = True
        match = re.match(r"(\w+)\(\w+\) \{", line)
        if match and match.group(1) in TABLES:
            table = match.group(1)
        if line.startswith("values("):
            text = line
            while not text.rstrip().endswith(");"):
                index += 1
                text += lines[index].strip()
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text[len("values"):])]
            label = kind + (" (early)" if early else "")
            found.append((pin, label, table, numbers))
        index += 1
    return found


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def compare(derated_path, plain_path):
    derated = tables(derated_path)
    plain = tables(plain_path)
    if len(derated) != len(plain):
        sys.exit(f"liberty_derates: {derated_path.name} has {len(derated)} tables, {plain_path.name} {len(plain)}")
    kinds = {}
    for (pin, kind, table, values), (plain_pin, plain_kind, plain_table, plain_values) in zip(derated, plain):
        if (pin, kind, table) != (plain_pin, plain_kind, plain_table) or len(values) != len(plain_values):
            sys.exit(f"liberty_derates: the models differ in structure at {pin} {kind} {table}")
        entry = kinds.setdefault((kind, table), {"values": 0, "changed": 0, "changes": [], "ratios": []})
        for value, plain_value in zip(values, plain_values):
            entry["values"] += 1
            entry["changes"].append(value - plain_value)
            if abs(value - plain_value) > 0.005:
                entry["changed"] += 1
            if value >= SMALLEST_PS and plain_value >= SMALLEST_PS:
                entry["ratios"].append(value / plain_value)
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Compare timing models written with and without derates.")
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("CORNER", "DERATED", "PLAIN"))
    options = parser.parse_args()

    lines = [
        "Timing models written with the grade's derates against models written",
        "without them, in the same session. 'changed' counts the values that",
        "moved, 'shift' is the median of derated minus plain (ps), and the",
        f"ratios are derated over plain, of positive values of {SMALLEST_PS:.0f} ps and more.",
    ]
    for corner, derated_name, plain_name in options.pair:
        kinds = compare(Path(derated_name), Path(plain_name))
        lines += ["", f"Corner {corner}: {Path(derated_name).name}", "",
                  f"{'arc kind':22s} {'table':16s} {'values':>7s} {'changed':>7s} {'shift':>7s} "
                  f"{'ratio':>7s} {'least':>7s} {'most':>7s}"]
        for (kind, table), entry in sorted(kinds.items()):
            ratios = entry["ratios"]
            figures = (f"{statistics.median(ratios):7.3f} {min(ratios):7.3f} {max(ratios):7.3f}"
                       if ratios else f"{'-':>7s} {'-':>7s} {'-':>7s}")
            lines.append(f"{kind:22s} {table:16s} {entry['values']:7d} {entry['changed']:7d} "
                         f"{statistics.median(entry['changes']):7.1f} {figures}")
        changed = sorted({kind for (kind, table), entry in kinds.items() if entry["changed"]})
        unchanged = sorted({kind for (kind, table), entry in kinds.items() if not entry["changed"]})
        lines += ["", f"Derated arc kinds:   {', '.join(changed) or 'none'}",
                  f"Unchanged arc kinds: {', '.join(unchanged) or 'none'}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
