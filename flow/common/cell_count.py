#!/usr/bin/env python3
# Cell count by kind

import collections
import re
import sys

KINDS = [
    ("flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("SRAMs", r"^fakeregfile"),
    ("buffers", r"^BUF"),
    ("inverters", r"^INV"),
    ("ties", r"^TIE"),
    ("combinational", r"."),
]

counts = collections.Counter()
flavors = collections.Counter()
with open(sys.argv[1]) as handle:
    for line in handle:
        match = re.match(r"\s*(\w+)\s+\S+\s*\($", line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        cell = match.group(1)
        for kind, pattern in KINDS:
            if re.match(pattern, cell):
                counts[kind] += 1
                break
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if flavor:
            flavors[flavor.group(1)] += 1

total = sum(counts.values())
print(f"{'kind':<15}{'cells':>8}")
for kind, _ in KINDS:
    print(f"{kind:<15}{counts[kind]:>8}")
print(f"{'total':<15}{total:>8}")
cells = sum(flavors.values())
for name, tag in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
    print(f"{name:<15}{flavors[tag] / max(cells, 1):>8.1%}")
