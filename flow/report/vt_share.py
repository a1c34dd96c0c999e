# Threshold voltage share

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--cap", type=float, default=0.35, help="largest SLVT share of cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def measure(path):
    block = cells.read_block(path)
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    unknown = set()
    for instance in cells.logic_cells(block):
        name = instance.getMaster().getName()
        flavour = cells.threshold_voltage(name)
        if flavour is None:
            unknown.add(name)
        else:
            counts[flavour] += 1
    total = sum(counts.values())
    shares = ", ".join(f"{flavour} {100 * number / max(total, 1):.1f}%" for flavour, number in counts.items())
    print(f"{path}: {total} logic cells, {shares}")
    check(not unknown, f"every logic cell has a threshold voltage suffix {sorted(unknown)[:5] or ''}")
    return block, dict(counts, cells=total, database=path)


partition_block, partition = measure(arguments.partition)
top_block, top = measure(arguments.top)
copies = len(cells.partition_instances(top_block, partition_block))
print(f"{copies} placed instances of {partition_block.getName()} in the top")
check(copies > 0, "the top places the partition")

chip = {key: copies * partition[key] + top[key] for key in ("RVT", "LVT", "SLVT", "cells")}
for name, level in (("partition", partition), ("top", top), ("chip", chip)):
    level["slvt_share"] = round(level["SLVT"] / level["cells"], 5) if level["cells"] else None
    check(level["slvt_share"] is not None and level["slvt_share"] <= arguments.cap,
          f"{name}: SLVT {100 * (level['slvt_share'] or 0):.2f}% of {level['cells']} cells, "
          f"at most {100 * arguments.cap:g}%")

cells.write_figures(arguments.out, {
    "cap": arguments.cap, "partition_copies": copies, "partition": partition, "top": top,
    "chip": chip, "result": "FAIL" if failures else "PASS"})
print(f"VT SHARE {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
