#!/usr/bin/env python3
# CG update adder choice proof

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKAGE = os.path.join(ROOT, "rtl", "pimc_pkg.sv")
ENGINE = os.path.join(ROOT, "rtl", "adaptation", "cg_engine.sv")
ARRAY = os.path.join(ROOT, "rtl", "adaptation", "mac_array.sv")

# The update adder takes its add or subtract choice from step_subtract, registered with the
# step one stage earlier. It equals the phase decode in the adder's cycle because no phase
# ends with a step in the pipeline, and no step is in flight in IDLE, LOAD or the divides.
CHECKER = """
module step_subtract_check (
  input  logic        clk,
  input  logic [12:1] stage_valid,
  input  logic [3:0]  phase,
  input  logic        issuing,
  input  logic [3:0]  steps_left,
  input  logic        update_phase,
  input  logic        subtract,
  input  logic        step_subtract,
  input  logic        step_request,
  input  logic        step_grant,
  (* keep *) output logic step_ok,
  (* keep *) output logic quiet_ok
);
  logic quiet_phase;

  // grant only on request, as the MAC array does
  always_comb assume (!step_grant || step_request);

  assign quiet_phase = (phase == 4'd0) || (phase == 4'd1) || (phase == 4'd7) || (phase == 4'd12);
  assign quiet_ok = !quiet_phase || (stage_valid == '0 && !issuing && steps_left == '0);
  assign step_ok = !(stage_valid[11] && update_phase) || (step_subtract == subtract);
endmodule

bind cg_engine step_subtract_check u_check (
  .clk(clk), .stage_valid(stage_valid), .phase(phase), .issuing(issuing), .steps_left(steps_left),
  .update_phase(update_phase), .subtract(subtract), .step_subtract(step_subtract),
  .step_request(step_request), .step_grant(step_grant), .step_ok(), .quiet_ok()
);
"""


# Check the facts that the checker takes from the RTL
def check_sources(engine, array):
    if not re.search(r"assign step_grant = step_request && ", array):
        sys.exit("FAIL: the MAC array's step_grant no longer requires step_request")
    encoding = re.search(r"typedef enum logic \[3:0\] \{(.*?)\} phase_t;", engine, re.S)
    if not encoding:
        sys.exit("FAIL: phase encoding not found in the CG engine")
    names = [name.strip() for name in encoding.group(1).split(",")]
    expected = {"IDLE": 0, "LOAD": 1, "DIVIDE_A": 7, "DIVIDE_B": 12}
    for name, value in expected.items():
        if name not in names or names.index(name) != value:
            sys.exit("FAIL: phase %s is no longer encoded as %d" % (name, value))


# Prove both properties by induction from a reset
def prove(folder, engine, label):
    engine_path = os.path.join(folder, label + "_cg_engine.sv")
    checker_path = os.path.join(folder, "step_subtract_check.sv")
    with open(engine_path, "w") as handle:
        handle.write(engine)
    with open(checker_path, "w") as handle:
        handle.write(CHECKER)
    script = ("read_slang %s %s %s --top cg_engine; prep -top cg_engine; flatten; chformal -lower; "
              "memory; opt_clean; sat -tempinduct -set-assumes -prove u_check.step_ok 1 "
              "-prove u_check.quiet_ok 1 -set-at 1 reset 1 -seq 1 -maxsteps 4"
              % (PACKAGE, engine_path, checker_path))
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    if result.returncode == 0 and "Induction step proven: SUCCESS!" in log:
        return True
    if "Reached maximum number of time steps -> proof failed." in log:
        return False
    sys.exit("%s: yosys gave no verdict (exit %d)\n%s" % (label, result.returncode, log[-2000:]))


with open(ENGINE) as handle:
    engine = handle.read()
with open(ARRAY) as handle:
    array = handle.read()
check_sources(engine, array)

with tempfile.TemporaryDirectory() as folder:
    print("proving step_subtract equal to the phase decode at the update adder", flush=True)
    if not prove(folder, engine, "rtl"):
        sys.exit("FAIL: step_subtract can differ from the phase decode")
    print("  proved")

    # Check that the proof fails when the choice is registered from one phase only
    broken = engine.replace("step_subtract <= subtract;", "step_subtract <= (phase == UPDATE_R_LOW);")
    if broken == engine:
        sys.exit("FAIL: the mutant does not apply to this RTL")
    print("proving a mutant that registers the choice from one phase only", flush=True)
    if prove(folder, broken, "mutant"):
        sys.exit("FAIL: the proof passed a wrong register")
    print("  not proved, as it must not be")

    # Prove the mutant that loads the choice only outside steps equal at the adder, since the
    # phase it reads then is the phase of the step that follows
    outside = engine.replace("""      step_q <= saturate32(step_wide_q);
      step_subtract <= subtract;
    end""", """      step_q <= saturate32(step_wide_q);
    end
    if (!(stage_valid[STEP_STAGE] && update_phase)) begin
      step_subtract <= subtract;
    end""")
    if outside == engine:
        sys.exit("FAIL: the load-outside-steps variant does not apply to this RTL")
    print("proving the variant that loads the choice only outside steps", flush=True)
    if not prove(folder, outside, "outside"):
        sys.exit("FAIL: the load-outside-steps variant is not proved equal")
    print("  proved, so a mutant of that form cannot be caught by any test")
print("PASS")
