# Partition utilization and channel width

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="partition database to report")
parser.add_argument("--floorplan", required=True, help="partition database after floorplan")
parser.add_argument("--top", required=True, help="top database with the partitions placed")
parser.add_argument("--config", required=True, help="partition flow settings, for the macro halo")
parser.add_argument("--start", type=float, default=0.54, help="starting utilization")
parser.add_argument("--tolerance", type=float, default=0.03)
parser.add_argument("--channel-limit", type=float, default=12.0, help="widest channel in um")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# Read the macro halo from the flow settings
halo = {"MACRO_ROWS_HALO_X": None, "MACRO_ROWS_HALO_Y": None}
with open(arguments.config) as handle:
    for line in handle:
        match = re.match(r"\s*export\s+(MACRO_ROWS_HALO_[XY])\s*[?:]?=\s*([0-9.]+)", line)
        if match:
            halo[match.group(1)] = float(match.group(2))
if None in halo.values():
    raise SystemExit(f"FAIL: {arguments.config} sets no MACRO_ROWS_HALO_X and _Y")


def union_area(boxes):
    # Sum the union of rectangles on a grid of their own edges, because halos of abutted macros overlap.
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def utilization(path):
    block = cells.read_block(path)
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units

    # Expand each macro by its halo and clip it to the core
    halo_x = int(round(halo["MACRO_ROWS_HALO_X"] * units))
    halo_y = int(round(halo["MACRO_ROWS_HALO_Y"] * units))
    boxes = []
    for instance in block.getInsts():
        if cells.is_macro(instance):
            box = instance.getBBox()
            boxes.append((max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                          min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax())))
    blocked = union_area(boxes) / units / units

    # Count every standard cell but fillers and decaps
    macro_area = sum(cells.area_um2(instance, units) for instance in block.getInsts() if cells.is_macro(instance))
    cell_area = 0.0
    count = 0
    spacers = 0
    for instance in block.getInsts():
        if cells.is_macro(instance):
            continue
        if instance.getMaster().getType() in cells.SPACER_TYPES:
            spacers += 1
            continue
        cell_area += cells.area_um2(instance, units)
        count += 1
    row_area = sum(row.getBBox().area() for row in block.getRows()) / units / units
    available = core_area - blocked
    value = cell_area / available
    print(f"{path}")
    print(f"  core {core_area:.1f} um2, macros with {halo['MACRO_ROWS_HALO_X']} x "
          f"{halo['MACRO_ROWS_HALO_Y']} um halo {blocked:.1f} um2, left {available:.1f} um2 "
          f"(rows {row_area:.1f} um2)")
    print(f"  {count} cells of {cell_area:.1f} um2, {spacers} fillers left out, "
          f"utilization {100 * value:.2f}%")
    print(f"  with the macros counted as cells over the whole core: "
          f"{100 * (cell_area + macro_area) / core_area:.2f}%")
    return {"database": path, "core_um2": round(core_area, 2), "macros_and_halos_um2": round(blocked, 2),
            "row_um2": round(row_area, 2), "cells": count, "cell_um2": round(cell_area, 2),
            "fillers": spacers, "utilization": round(value, 5),
            "with_macros_over_core": round((cell_area + macro_area) / core_area, 5)}


# Measure the partition at floorplan and at the given database
start = utilization(arguments.floorplan)
placed = utilization(arguments.partition)
check(abs(start["utilization"] - arguments.start) <= arguments.tolerance,
      f"starting utilization {100 * start['utilization']:.2f}% is {100 * arguments.start:g}% "
      f"within {100 * arguments.tolerance:g} points")

# Measure the channels between neighbouring partitions
top = cells.read_block(arguments.top)
units = top.getDbUnitsPerMicron()
partition = cells.read_block(arguments.floorplan)
boxes = sorted((instance.getName(), instance.getBBox())
               for instance in cells.partition_instances(top, partition))
print(f"{arguments.top}: {len(boxes)} placed instances of {partition.getName()}")
check(len(boxes) > 1, f"{len(boxes)} partitions, so there are channels to measure")


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) > max(low_a, low_b)


channels = []
for name_a, a in boxes:
    for name_b, b in boxes:
        # East neighbour: y spans overlap and no partition lies in between
        if b.xMin() >= a.xMax() and overlap(a.yMin(), a.yMax(), b.yMin(), b.yMax()):
            between = [c for _, c in boxes if c.xMin() >= a.xMax() and c.xMax() <= b.xMin()
                       and overlap(a.yMin(), a.yMax(), c.yMin(), c.yMax())]
            if not between:
                channels.append((name_a, name_b, "vertical", (b.xMin() - a.xMax()) / units))
        # North neighbour
        if b.yMin() >= a.yMax() and overlap(a.xMin(), a.xMax(), b.xMin(), b.xMax()):
            between = [c for _, c in boxes if c.yMin() >= a.yMax() and c.yMax() <= b.yMin()
                       and overlap(a.xMin(), a.xMax(), c.xMin(), c.xMax())]
            if not between:
                channels.append((name_a, name_b, "horizontal", (b.yMin() - a.yMax()) / units))
for name_a, name_b, direction, width in channels:
    print(f"  channel {name_a} to {name_b}: {direction}, {width:.3f} um")
widest = max((channel[3] for channel in channels), default=None)
check(widest is not None, f"{len(channels)} channels found between partitions")
if widest is not None:
    check(widest <= arguments.channel_limit,
          f"widest channel {widest:.3f} um is at most {arguments.channel_limit} um")

cells.write_figures(arguments.out, {
    "floorplan": start, "partition": placed, "start_target": arguments.start,
    "tolerance": arguments.tolerance, "channel_limit_um": arguments.channel_limit,
    "channels": [{"from": a, "to": b, "direction": d, "width_um": round(w, 3)} for a, b, d, w in channels],
    "widest_channel_um": widest, "result": "FAIL" if failures else "PASS"})
print(f"UTILIZATION {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
