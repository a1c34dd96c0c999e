# Hold buffer area

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, default=0.10, help="largest share of cell area")
parser.add_argument("--pattern", default=r"^hold[0-9]+$", help="names that repair_timing -hold gives")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

pattern = re.compile(arguments.pattern)
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def measure(path):
    block = cells.read_block(path)
    units = block.getDbUnitsPerMicron()
    total = 0.0
    hold = 0.0
    count = 0
    masters = {}
    for instance in cells.logic_cells(block):
        area = cells.area_um2(instance, units)
        total += area
        if pattern.match(instance.getName()):
            hold += area
            count += 1
            name = instance.getMaster().getName()
            masters[name] = masters.get(name, 0) + 1
    print(f"{path}: {count} hold cells of {hold:.2f} um2 in {total:.2f} um2 of logic cells")
    for name, number in sorted(masters.items(), key=lambda item: -item[1])[:5]:
        print(f"  {number:6d}  {name}")
    # Hold repair inserts buffers only, so any other master means the pattern caught foreign cells.
    foreign = [name for name in masters if not name.startswith(("BUF", "HB"))]
    check(not foreign, f"every cell named like a hold buffer is a buffer {foreign or ''}")
    return block, {"database": path, "hold_cells": count, "hold_um2": round(hold, 3),
                   "cell_um2": round(total, 3)}


partition_block, partition = measure(arguments.partition)
top_block, top = measure(arguments.top)
copies = len(cells.partition_instances(top_block, partition_block))
print(f"{copies} placed instances of {partition_block.getName()} in the top")
check(copies > 0, "the top places the partition")

chip = {"hold_um2": round(copies * partition["hold_um2"] + top["hold_um2"], 3),
        "cell_um2": round(copies * partition["cell_um2"] + top["cell_um2"], 3)}
for name, level in (("partition", partition), ("top", top), ("chip", chip)):
    level["share"] = round(level["hold_um2"] / level["cell_um2"], 5) if level["cell_um2"] else None
    check(level["share"] is not None and level["share"] < arguments.limit,
          f"{name}: hold buffers {100 * (level['share'] or 0):.2f}% of cell area, "
          f"under {100 * arguments.limit:g}%")

cells.write_figures(arguments.out, {
    "pattern": arguments.pattern, "limit": arguments.limit, "partition_copies": copies,
    "partition": partition, "top": top, "chip": chip, "result": "FAIL" if failures else "PASS"})
print(f"HOLD BUFFERS {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
