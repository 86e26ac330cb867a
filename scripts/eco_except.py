#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_except.py: frozen check exceptions of an ECO build
# ----------------------------------------------------------------------
"""Prints the except list of the ECO configuration's [frozen] table from
the ECO build: the gates that the edits removed, the clock drivers that
the clock step resized, the leaf buffers that it added, and the banks
of new flops, which are added sinks of the clock tree."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--removed", required=True, help="removed cells of the edit step")
    parser.add_argument("--clock", required=True, help="clock changes of the clock step")
    parser.add_argument("--flops", required=True, help="new flops of the edit step")
    args = parser.parse_args()

    removed = [line.split()[0] for line in open(args.removed) if line.strip()]
    resized = [line.split()[1] for line in open(args.clock) if line.startswith("resized ")]
    buffers = [line.split()[1] for line in open(args.clock) if line.startswith("buffer ")]
    banks = set()
    for line in open(args.flops):
        if line.strip():
            bank = re.sub(r"(\[[0-9]+\])+", "*", line.split()[0].split("$")[0].replace("\\", ""))
            banks.add(bank if bank.endswith("*") else bank + "*")
    banks = sorted(banks)

    def block(title, names):
        print(f"  # {title}: {len(names)}")
        for index in range(0, len(names), 4):
            print("  " + ", ".join(f'"{name}"' for name in names[index:index + 4]) + ",")

    print("except = [")
    block("gates of the changed registers' old D cones, left without loads", removed)
    block("leaf drivers resized in place for the new sinks", resized)
    block("leaf buffers added for new sinks where a leaf ran out of room", buffers)
    block("banks of new flops, added sinks of the clock tree", banks)
    print("]")


if __name__ == "__main__":
    main()
