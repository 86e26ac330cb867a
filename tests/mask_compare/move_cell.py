#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_cell.py: copy of a GDS with one cell moved
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb

# One placement site of the kit's standard-cell rows
SITE_UM = 0.054

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description="Move one standard cell of a GDS by one site.")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    layout = kdb.Layout()
    layout.read(options.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"move_cell: {options.source} has {len(tops)} top cells")
    top = tops[0]

    # Lowest, then leftmost logic cell of the top cell
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not STANDARD_CELL.search(name) or NOT_LOGIC.match(name):
            continue
        place = instance.trans.disp
        if chosen is None or (place.y, place.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
            chosen = instance
    if chosen is None:
        sys.exit(f"move_cell: no standard cell in {top.name}")

    step = round(SITE_UM / layout.dbu)
    origin = chosen.trans.disp
    chosen.transform(kdb.Trans(kdb.Vector(step, 0)))
    print(f"move_cell: {chosen.cell.name} at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f}) um "
          f"moved {step * layout.dbu:.3f} um east")
    layout.write(options.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
