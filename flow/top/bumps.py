#!/usr/bin/env python3
# Bump sources for IR analysis

import argparse

# Bumps and straps
# Each rail has 16 um pads 50 um apart, VSS offset 25 um east of VDD. The M9 straps of
# pdn.tcl lie 5.4 um apart per net, VDD centred at 4.78 um and VSS at 2.08 um.
PAD = 16.0
BUMP_PITCH = 50.0
FIRST_BUMP = {"VDD": 22.5, "VSS": 47.5}
STRAP_PITCH = 5.4
FIRST_STRAP = {"VDD": 4.78, "VSS": 2.08}
STRAP_WIDTH = 1.6

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
arguments = parser.parse_args()

# List each rail's points
# A pad feeds every strap of its net that lies wholly under it, at the pad's centre and
# 6 um above and below.
rows = []
row = 27.5
while row + PAD / 2 < arguments.height - 10.0:
    rows.append(row)
    row += BUMP_PITCH
reach = PAD / 2 - STRAP_WIDTH / 2
for net in ("VDD", "VSS"):
    straps = []
    strap = FIRST_STRAP[net]
    while strap < arguments.width:
        straps.append(strap)
        strap += STRAP_PITCH
    print(f"sources.{net} = [")
    for centre_y in rows:
        centre_x = FIRST_BUMP[net]
        while centre_x + PAD / 2 < arguments.width - 10.0:
            points = [f'["M9", {x:.2f}, {y:.1f}]' for x in straps if abs(x - centre_x) <= reach
                      for y in (centre_y - 6.0, centre_y, centre_y + 6.0)]
            print("  " + ", ".join(points) + ",")
            centre_x += BUMP_PITCH
    print("]")
