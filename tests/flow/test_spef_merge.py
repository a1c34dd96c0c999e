#!/usr/bin/env python3
"""Unit test of flow/top/spef_merge.py on small hand-written extractions.

The base extraction is in ns, pF and ohm with a name map, as the flow's extraction is; the
estimate is in ps, fF and kohm with full names, as estimate_parasitics -spef_file writes it.
"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
# SPEF_MERGE names another copy of the script, to see this test fail on a broken one.
MERGE = os.environ.get("SPEF_MERGE", os.path.join(HERE, "..", "..", "flow", "top", "spef_merge.py"))

BASE = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 keep
*2 moved
*3 u1
*4 u2
*5 u3
*6 clk_keep

*PORTS
in I

*D_NET *1 0.002
*CONN
*I *3:Y O
*I *4:A I
*CAP
1 *1:0 0.002
*RES
1 *3:Y *4:A 100
*END

*D_NET *2 0.004
*CONN
*I *3:B O
*I *5:A I
*CAP
1 *2:0 0.004
*RES
1 *3:B *5:A 200
*END

*D_NET *6 0.001
*CONN
*I *3:C O
*I *4:CLK I
*CAP
1 *6:0 0.001
*RES
1 *3:C *4:CLK 50
*END
"""

ESTIMATE = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
in I

*D_NET keep 1.0
*CONN
*I u1:Y O
*I u2:A I
*CAP
1 keep:0 1.0
*RES
1 u1:Y u2:A 0.05
*END

*D_NET moved 3.0
*CONN
*I u1:B O
*I u4:A I
*CAP
1 moved:0 3.0
*RES
1 u1:B u4:A 0.3
*END

*D_NET fresh 2.0
*CONN
*I u4:Y O
*I u3:A I
*CAP
1 fresh:0 2.0
*RES
1 u4:Y u3:A 0.1
*END

*D_NET clk_keep 1.0
*CONN
*I u1:C O
*I u2:CLK I
*CAP
1 clk_keep:0 1.0
*RES
1 u1:C u2:CLK 0.05
*END
"""

PINS_GOOD = "keep\tSIGNAL\tu1:Y\tu2:A\nmoved\tSIGNAL\tu1:B\tu4:A\nfresh\tSIGNAL\tu4:Y\tu3:A\nclk_keep\tCLOCK\tu1:C\tu2:CLK\n"
# A changed clock net that the estimate lacks
PINS_BAD = PINS_GOOD + "lost\tCLOCK\tu4:Z\tu3:CLK\n"


def run(folder, pins):
    paths = {name: os.path.join(folder, name) for name in ("base", "estimate", "pins", "out", "list")}
    with open(paths["base"], "w") as file:
        file.write(BASE)
    with open(paths["estimate"], "w") as file:
        file.write(ESTIMATE)
    with open(paths["pins"], "w") as file:
        file.write(pins)
    result = subprocess.run([sys.executable, MERGE, "--base", paths["base"], "--estimate", paths["estimate"],
                             "--pins", paths["pins"], "--out", paths["out"], "--list", paths["list"]],
                            capture_output=True, text=True)
    return result, paths


def sections(text):
    found = {}
    for block in text.split("*D_NET ")[1:]:
        lines = block.split("\n")
        found[lines[0].split()[0]] = lines
    return found


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        result, paths = run(folder, PINS_GOOD)
        if result.returncode != 0:
            print(result.stdout, result.stderr)
            sys.exit("FAIL: the merge of a good case did not pass")
        with open(paths["out"]) as file:
            merged = sections(file.read())
        with open(paths["list"]) as file:
            estimated = file.read().split()
        # Unchanged nets stay as extracted, under their name map index
        if "*1" not in merged or "*6" not in merged:
            failures.append("an unchanged net was not kept from the extraction")
        # A net whose pins changed, and a new net, come from the estimate
        if "*2" in merged:
            failures.append("the changed net kept its extracted wires")
        if sorted(estimated) != ["fresh", "moved"]:
            failures.append(f"estimated nets {estimated}, expected fresh and moved")
        # Signal calibration: extracted 0.002 pF against 1.0 fF estimated on 'keep' gives 2.0;
        # resistance 100 ohm against 0.05 kohm gives 2.0. 'moved' has 3.0 fF and 0.3 kohm, so it
        # is written as 6e-3 pF and 600 ohm.
        moved = merged.get("moved", [""])
        if abs(float(moved[0].split()[1]) - 0.006) > 1e-9:
            failures.append(f"moved's capacitance {moved[0]} is not 0.006 pF")
        resistance = [line for line in moved if line.startswith("1 u1:B")]
        if not resistance or abs(float(resistance[0].split()[-1]) - 600.0) > 1e-6:
            failures.append(f"moved's resistance {resistance} is not 600 ohm")
        if "signal nets, extracted against estimated wire capacitance 2.000, resistance 2.000" not in result.stdout:
            failures.append("no calibration of 2.000 for signal nets")

        # A changed net without an estimate fails the merge
        bad, _ = run(folder, PINS_BAD)
        if bad.returncode == 0 or "no estimate for lost" not in bad.stdout:
            failures.append("a changed net without an estimate did not fail the merge")
    for failure in failures:
        print("FAIL:", failure)
    if failures:
        sys.exit(1)
    print("spef_merge: 7 checks passed")


if __name__ == "__main__":
    main()
