#!/usr/bin/env python3
# CG normalize saturation proof

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "adaptation", "cg_engine.sv")


# Take one function of the CG engine as it stands in the RTL
def function_text(source, name):
    match = re.search(r"  function automatic logic \[17:0\] %s\(.*?endfunction" % name, source, re.S)
    if not match:
        sys.exit("%s: function %s not found" % (SOURCE, name))
    return match.group(0)


# Prove load_saturate18 equal to saturate18 of the full 33-bit sum, for every value and load
def prove(folder, fast, label):
    path = os.path.join(folder, label + ".sv")
    with open(path, "w") as handle:
        handle.write("module load_saturate_miter (\n"
                     "  input  logic signed [31:0] value,\n"
                     "  input  logic [16:0]        load,\n"
                     "  output logic               same\n"
                     ");\n%s\n\n%s\n\n"
                     "  assign same = (load_saturate18(value, load) == saturate18(33'(value) + 33'(load)));\n"
                     "endmodule\n" % (reference, fast))
    script = "read_slang %s; prep -top load_saturate_miter; flatten; sat -prove same 1 -verify" % path
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    log = result.stdout + result.stderr
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return True
    if "SAT proof finished - model found: FAIL!" in log:
        return False
    sys.exit("%s: yosys gave no verdict (exit %d)\n%s" % (label, result.returncode, log[-2000:]))


with open(SOURCE) as handle:
    text = handle.read()
reference = function_text(text, "saturate18")
fast = function_text(text, "load_saturate18")

with tempfile.TemporaryDirectory() as folder:
    print("proving load_saturate18 against saturate18 of the 33-bit sum", flush=True)
    if not prove(folder, fast, "rtl"):
        sys.exit("FAIL: load_saturate18 differs from saturate18 of the sum")
    print("  proved")

    # Check that the proof fails on a wrong saturation direction
    broken = fast.replace("(carry && high_ones)", "(high_ones)")
    if broken == fast:
        sys.exit("FAIL: the mutant does not apply to this RTL")
    print("proving a mutant with the wrong saturation direction", flush=True)
    if prove(folder, broken, "mutant"):
        sys.exit("FAIL: the proof passed a wrong function")
    print("  refuted, as it must be")
print("PASS")
