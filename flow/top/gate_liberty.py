#!/usr/bin/env python3
"""Clock gate Liberty for the top's ECO timing sessions."""

# OpenSTA carries no generated clock's insertion through a conditional arc. The kit's clock
# gates (ICG*) have a 'when' on their CLK to GCLK arc, so in the ECO's sessions s_axi_aclk's
# generated clocks had no insertion and the AXI ports were timed about 380 ps early. This
# writes each given SEQ Liberty to the output folder with that condition left out, as sign-off
# reads it. The files stay under build/.

import argparse
import gzip
import os
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def passes_clock(condition):
    """Whether a gate's arc condition holds with the gate enabled (ENA high, SE low)."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\bENA\b", "True", expression)
    expression = re.sub(r"\bSE\b", "False", expression)
    return bool(eval(expression, {"__builtins__": {}}))


def drop_gate_conditions(text):
    """Remove the condition of ICG cells' CLK to GCLK arcs that pass the clock."""
    lines = text.split("\n")
    out = []
    cell = None
    pin = None
    related = None
    group = None
    removed = 0
    for line in lines:
        match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            pin = None
        match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*(timing|internal_power|leakage_power)\s*\(", line)
        if match:
            group = match.group(1)
            related = None
        match = re.match(r"\s*related_pin\s*:\s*\"?([A-Za-z0-9_]+)\"?\s*;", line)
        if match:
            related = match.group(1)
        match = re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line)
        if (cell or "").startswith("ICG") and pin == "GCLK" and group == "timing" \
                and related == "CLK" and match and passes_clock(match.group(1)):
            removed += 1
            continue
        out.append(line)
    return "\n".join(out), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("libraries", nargs="+", help="SEQ Liberty files of the kit")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.libraries:
        with open_text(path) as source:
            text, removed = drop_gate_conditions(source.read())
        if removed == 0:
            print(f"gate_liberty: no clock gate condition found in {path}", file=sys.stderr)
            return 1
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(args.out, name), "w") as target:
            target.write(text)
        print(f"gate_liberty: {name}, {removed} clock gate conditions left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
