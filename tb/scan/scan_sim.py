#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_LEFS = [os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"),
            os.path.join(FLOW_HOME, "platforms/asap7/lef/fakeregfile_64x64.lef")]
BENCHES = {"pimc_branch": "branch_scan_tb", "pimc_top": "top_scan_tb"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, choices=sorted(BENCHES))
parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
parser.add_argument("--work", required=True, help="build folder")
parser.add_argument("--bits", type=int, default=256, help="bits compared on each chain beyond its length")
arguments = parser.parse_args()


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log):
    print("Running " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""))
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=arguments.work)
        last = ""
        for line in process.stdout:
            handle.write(line)
            if re.match(r"(Shifting|Cycle|  scan_in|  mismatch|SCAN )", line):
                print(line, end="", flush=True)
            if line.startswith("SCAN ") or (line.strip() and not last.startswith("SCAN ")):
                last = line.strip()
        process.wait()
    return process.returncode, last


os.makedirs(arguments.work, exist_ok=True)
bench = BENCHES[arguments.top]

# Trace the chains in the netlists
table = os.path.join(arguments.work, "chains.hex")
trace = [sys.executable, os.path.join(HERE, "trace_chains.py"), "--top", arguments.top,
         "--table", table, "--report", os.path.join(arguments.work, "chains.json")]
for netlist in arguments.netlist:
    trace += ["--netlist", os.path.abspath(netlist)]
for lef in KIT_LEFS:
    trace += ["--lef", lef]
if subprocess.run(trace).returncode != 0:
    fail("the chains could not be traced")

# Map LVT and SLVT cells onto the RVT models
# The kit ships Verilog models for RVT only, and every flavour has the same function.
netlists = []
for index, netlist in enumerate(arguments.netlist):
    with open(netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    # Both levels' final netlists have the same file name: number the copies
    copy = os.path.abspath(os.path.join(arguments.work, f"netlist{index}_{os.path.basename(netlist)}"))
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"Copied {netlist} with {count} LVT and SLVT cells named as RVT")
    netlists.append(copy)

# Build the testbench
models = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
models.append(os.path.join(CELL_MODELS, "empty.v"))

# Give the flops and latches a clock-to-output delay of one time unit, in a run-time copy
# With none, a flop whose clock passes more buffers in zero time than its neighbour's took
# the neighbour's new value on the same edge, and a chain lost a bit on the final netlist.
# The clock gates keep zero delay, so that no clock arrives after the data.
for index, model in enumerate(models):
    if "_SEQ_" not in os.path.basename(model):
        continue
    with open(model) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
    if count == 0:
        fail(f"no flop output found to delay in {model}")
    copy = os.path.abspath(os.path.join(arguments.work, os.path.basename(model)))
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"Copied {os.path.basename(model)} with {count} flop and latch outputs delayed by one unit")
    models[index] = copy
sources = models + [os.path.join(ROOT, "tb/models/fakeregfile_64x64.sv")] + netlists + \
    [os.path.join(HERE, "scan_checker.sv"), os.path.join(HERE, bench + ".sv")]

# Icarus runs the kit's sequential primitives in event order. Verilator 5.046 lets data pass
# a flop on the plain clock and the next flop behind a clock gate on the same edge.
build = ["iverilog", "-g2012", "-o", bench + ".vvp", "-s", bench] + sources
simulate = ["vvp", "-n", bench + ".vvp"]
code, last = run(build, os.path.join(arguments.work, "build.log"))
if code != 0:
    fail(f"the build stopped ({last}), see {arguments.work}/build.log")

# Shift a pattern through every chain
simulate += [f"+chains={os.path.abspath(table)}", f"+bits={arguments.bits}"]
code, last = run(simulate, os.path.join(arguments.work, "simulation.log"))
if code != 0 or not last.startswith("SCAN PASS"):
    fail(f"{re.sub('^SCAN FAIL: ', '', last) or 'no result'}, see {arguments.work}/simulation.log")
print(last)
