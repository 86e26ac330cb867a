# ----------------------------------------------------------------------
# floorplan_use.py: unused core, macro pin reach and local density
# ----------------------------------------------------------------------

# Runs as `openroad -python scripts/floorplan_use.py --def FILE --kit DIR`
# on a placed or routed DEF. Units are um and um2, from the die's
# south-west corner.

import argparse
import os
import re
from collections import defaultdict, deque

import numpy
from openroad import Design, Tech

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|max_length)\d")
HOLD_BUFFER = re.compile(r"^hold\d")
CONE_LIMIT = 20000

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
parser.add_argument("--macros", nargs="+", default=["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"])
parser.add_argument("--grid", type=float, default=0.5, help="raster step for the unused core")
parser.add_argument("--halo", type=float, nargs=2, default=(4.32, 1.08), help="row halo of a macro, x and y, as in flow/config.mk")
parser.add_argument("--bin", type=float, default=10.0, help="edge of a density bin")
parser.add_argument("--map", type=int, nargs=2, default=(10, 7), help="columns and rows of the density map")
arguments = parser.parse_args()

tech = Tech()
lefs = [os.path.join(arguments.kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(arguments.kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in "L R SL".split()]
lefs += [os.path.join(arguments.kit, "lef", f"{macro}.lef") for macro in arguments.macros]
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
rows = [box_um(row.getBBox()) for row in block.getRows()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# ----------------------------------------------------------------------
# Unused core
# ----------------------------------------------------------------------

# Raster of the core: each point is a macro with its row halo, a row or
# neither. Points that are neither form the keep-outs, reported by
# connected piece with its box.
step = arguments.grid
columns = int((core[2] - core[0]) / step)
lines = int((core[3] - core[1]) / step)
xs = core[0] + (numpy.arange(columns) + 0.5) * step
ys = core[1] + (numpy.arange(lines) + 0.5) * step
covered = numpy.zeros((lines, columns), dtype=bool)


def mark(mask, box):
    x0, y0, x1, y1 = box
    mask[numpy.ix_((ys >= y0) & (ys <= y1), (xs >= x0) & (xs <= x1))] = True


for box in rows:
    mark(covered, box)
in_macro = numpy.zeros_like(covered)
halo_x, halo_y = arguments.halo
for inst in macros:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    mark(in_macro, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
empty = ~covered & ~in_macro

label = numpy.zeros(empty.shape, dtype=numpy.int32)
pieces = []
for start in zip(*numpy.nonzero(empty)):
    if label[start]:
        continue
    number = len(pieces) + 1
    label[start] = number
    queue = deque([start])
    points = []
    while queue:
        line, column = queue.popleft()
        points.append((line, column))
        for next_line, next_column in ((line + 1, column), (line - 1, column), (line, column + 1), (line, column - 1)):
            if 0 <= next_line < lines and 0 <= next_column < columns \
                    and empty[next_line, next_column] and not label[next_line, next_column]:
                label[next_line, next_column] = number
                queue.append((next_line, next_column))
    pieces.append(points)
pieces.sort(key=len, reverse=True)

print("Unused core (neither rows nor macros with their halos)")
print(f"  core {core[0]:.3f} to {core[2]:.3f} by {core[1]:.3f} to {core[3]:.3f}, "
      f"{(core[2] - core[0]) * (core[3] - core[1]):.0f} um2")
row_total = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rows)
print(f"  rows {row_total:.0f} um2, macros and halos {(in_macro & ~covered).sum() * step * step:.0f} um2, "
      f"neither {empty.sum() * step * step:.0f} um2 in {len(pieces)} pieces")
for points in [points for points in pieces if len(points) * step * step >= 10.0]:
    line_indices = [point[0] for point in points]
    column_indices = [point[1] for point in points]
    x0 = core[0] + min(column_indices) * step
    x1 = core[0] + (max(column_indices) + 1) * step
    y0 = core[1] + min(line_indices) * step
    y1 = core[1] + (max(line_indices) + 1) * step
    reach, line, column = min((xs[column] - die[0] + ys[line] - die[1], line, column) for line, column in points)
    print(f"  piece of {len(points) * step * step:6.0f} um2, box {x0:.1f} to {x1:.1f} by {y0:.1f} to {y1:.1f}, "
          f"nearest point ({xs[column]:.1f}, {ys[line]:.1f}), {reach:.0f} um from the corner")

# ----------------------------------------------------------------------
# Register to macro pin distance
# ----------------------------------------------------------------------

# Every register that reaches a macro signal pin through logic alone,
# upstream of an input pin and downstream of an output pin, with its
# Manhattan distance to that pin.
def is_register(inst):
    return REGISTER.match(inst.getMaster().getName()) is not None


def center(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def cone(iterm):
    found = set()
    seen = set()
    nets = deque([iterm.getNet()])
    upstream = iterm.isInputSignal()
    while nets and len(seen) < CONE_LIMIT:
        net = nets.popleft()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for other in net.getITerms():
            if upstream != other.isOutputSignal():
                continue
            inst = other.getInst()
            if inst.getMaster().isBlock():
                continue
            if is_register(inst):
                found.add(inst)
                continue
            for pin in inst.getITerms():
                if (pin.isInputSignal() if upstream else pin.isOutputSignal()):
                    nets.append(pin.getNet())
    return found


def plain(name):
    return name.replace("\\", "")


def group_of(inst):
    name = plain(inst.getName())
    master = inst.getMaster().getName()
    if master == "fakeram7_64x256":
        return "tables of " + name.split(".")[0]
    return master


distances = defaultdict(list)
for macro in macros:
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        if iterm.getNet().getSigType() == "CLOCK":
            continue
        pin_x, pin_y = center(iterm.getBBox())
        direction = "in" if iterm.isInputSignal() else "out"
        for register in cone(iterm):
            register_x, register_y = center(register.getBBox())
            distance = abs(register_x - pin_x) + abs(register_y - pin_y)
            distances[(group_of(macro), direction)].append(
                (distance, plain(register.getName()), plain(macro.getName()) + "/" + iterm.getMTerm().getName()))

print("Register to macro pin distance (Manhattan, um)")
print(f"  {'macro group, pins':<28}{'pins':>6}{'pairs':>8}{'median':>8}{'95%':>8}{'largest':>9}  farthest register")
for key in sorted(distances):
    pairs = sorted(distances[key])
    values = [pair[0] for pair in pairs]
    largest = pairs[-1]
    pins = len({pair[2] for pair in pairs})
    print(f"  {key[0] + ' ' + key[1]:<28}{pins:>6}{len(values):>8}{numpy.median(values):>8.1f}"
          f"{numpy.percentile(values, 95):>8.1f}{largest[0]:>9.1f}  {largest[1]} to {largest[2]}")

# ----------------------------------------------------------------------
# Cell utilization by bin
# ----------------------------------------------------------------------

# Utilization is the area of the cells, fillers and decaps excluded,
# over the row area of the bin.
def bin_figures(x_edges, y_edges):
    row_area = numpy.zeros((len(y_edges) - 1, len(x_edges) - 1))
    cell_area = numpy.zeros_like(row_area)
    repair = numpy.zeros_like(row_area)
    hold = numpy.zeros_like(row_area)
    for x0, y0, x1, y1 in rows:
        for j in range(len(y_edges) - 1):
            height = min(y1, y_edges[j + 1]) - max(y0, y_edges[j])
            if height <= 0:
                continue
            for i in range(len(x_edges) - 1):
                width = min(x1, x_edges[i + 1]) - max(x0, x_edges[i])
                if width > 0:
                    row_area[j, i] += width * height
    for inst in cells:
        master = inst.getMaster()
        if PHYSICAL.match(master.getName()):
            continue
        x, y = center(inst.getBBox())
        i = min(max(numpy.searchsorted(x_edges, x) - 1, 0), len(x_edges) - 2)
        j = min(max(numpy.searchsorted(y_edges, y) - 1, 0), len(y_edges) - 2)
        cell_area[j, i] += master.getWidth() * master.getHeight() / dbu / dbu
        if REPAIR_BUFFER.match(inst.getName()):
            repair[j, i] += 1
        elif HOLD_BUFFER.match(inst.getName()):
            hold[j, i] += 1
    return row_area, cell_area, repair, hold


x_edges = numpy.append(numpy.arange(core[0], core[2] - 1e-6, arguments.bin), core[2])
y_edges = numpy.append(numpy.arange(core[1], core[3] - 1e-6, arguments.bin), core[3])
row_area, cell_area, repair, hold = bin_figures(x_edges, y_edges)
full = row_area >= 0.5 * arguments.bin * arguments.bin
ratio = cell_area[full] / row_area[full]
print(f"Cell utilization in {arguments.bin:.0f} um bins with rows over half their area ({full.sum()} bins)")
print(f"  whole core {cell_area.sum() / row_area.sum() * 100:.1f}%, median {numpy.median(ratio) * 100:.1f}%, "
      f"95% {numpy.percentile(ratio, 95) * 100:.1f}%, largest {ratio.max() * 100:.1f}%, "
      f"bins above 80% {(ratio > 0.8).sum()}, above 90% {(ratio > 0.9).sum()}")
print(f"  repair buffers {int(repair.sum())}, hold buffers {int(hold.sum())}")

# Bins within one bin edge of the largest unused piece, against the rest
near = numpy.zeros_like(full)
if pieces:
    piece_x = numpy.array([xs[column] for line, column in pieces[0]])
    piece_y = numpy.array([ys[line] for line, column in pieces[0]])
    for j in range(len(y_edges) - 1):
        for i in range(len(x_edges) - 1):
            dx = numpy.maximum(numpy.maximum(x_edges[i] - piece_x, piece_x - x_edges[i + 1]), 0)
            dy = numpy.maximum(numpy.maximum(y_edges[j] - piece_y, piece_y - y_edges[j + 1]), 0)
            near[j, i] = (dx + dy).min() <= arguments.bin
for title, chosen in (("beside the largest unused piece", full & near), ("elsewhere", full & ~near)):
    values = cell_area[chosen] / row_area[chosen]
    print(f"  {title}: {chosen.sum()} bins, median {numpy.median(values) * 100:.1f}%, "
          f"largest {values.max() * 100:.1f}%, repair buffers {repair[chosen].sum() / row_area[chosen].sum() * 100:.1f} "
          f"and hold buffers {hold[chosen].sum() / row_area[chosen].sum() * 100:.1f} per 100 um2 of rows")
order = numpy.argsort(numpy.where(full, cell_area / numpy.maximum(row_area, 1e-9), 0), axis=None)[::-1]
print("  densest bins:")
for flat in order[:5]:
    j, i = numpy.unravel_index(flat, full.shape)
    print(f"    {x_edges[i]:6.1f} to {x_edges[i + 1]:6.1f} by {y_edges[j]:6.1f} to {y_edges[j + 1]:6.1f}"
          f"  {cell_area[j, i] / row_area[j, i] * 100:5.1f}%")

map_columns, map_rows = arguments.map
x_edges = numpy.linspace(core[0], core[2], map_columns + 1)
y_edges = numpy.linspace(core[1], core[3], map_rows + 1)
row_area, cell_area, repair, hold = bin_figures(x_edges, y_edges)
bin_area = (x_edges[1] - x_edges[0]) * (y_edges[1] - y_edges[0])
for title, values in (("utilization, %", None), ("repair buffers", repair), ("hold buffers", hold)):
    print(f"Map of {title}, {x_edges[1] - x_edges[0]:.1f} x {y_edges[1] - y_edges[0]:.1f} um bins, north at the top"
          f" ('-': rows on less than a quarter of the bin)")
    print("  " + " " * 9 + "".join(f"{x:>7.0f}" for x in x_edges[:-1]))
    for j in reversed(range(map_rows)):
        entries = []
        for i in range(map_columns):
            if row_area[j, i] < 0.25 * bin_area:
                entries.append("-")
            elif values is None:
                entries.append(f"{cell_area[j, i] / row_area[j, i] * 100:.0f}")
            else:
                entries.append(f"{int(values[j, i])}")
        print(f"  {y_edges[j]:>7.0f}  " + "".join(f"{entry:>7}" for entry in entries))
