#!/usr/bin/env bash
# Activity windows for power

set -euo pipefail
cd "$(dirname "$0")/../.."

out=${POWER_ACTIVITY_DIR:-build/power/activity}
build=build/power/bench
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out" "$build"

# Trace the design but not the bench, whose tasks trip a Verilator fault when traced
# The bench lines that instantiate the design stay traced, because Verilator traces a scope by
# the line of its instance.
first=$(awk '/^ *pimc_top dut *\(/ { print NR; exit }' tb/pimc_tb.sv)
last=$(awk -v first="$first" 'NR > first && /^ *\);/ { print NR; exit }' tb/pimc_tb.sv)
if [ -z "$first" ] || [ -z "$last" ]; then
  echo "no pimc_top instance found in tb/pimc_tb.sv"
  exit 1
fi
cat > "$build/tracing.vlt" <<END
\`verilator_config
tracing_off -file "tb/pimc_tb.sv" -lines 1-$((first - 1))
tracing_off -file "tb/pimc_tb.sv" -lines $((last + 1))-1000000
tracing_off -file "tb/axi_lite_master.sv"
tracing_off -file "tb/pimc_tb_pkg.sv"
END

# Build the bench with the window module bound in, traced to SAIF
echo "building power_window in $build"
start=$(date +%s)
verilator --binary --timing --trace-saif --trace-max-width 4096 --trace-max-array 4096 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --build-jobs 2 --Mdir "$build/obj_dir" --top-module pimc_tb -o power_window "$build/tracing.vlt" \
  rtl/pimc_pkg.sv rtl/wrappers/*.sv rtl/branch/*.sv rtl/adaptation/*.sv rtl/top/*.sv \
  tb/models/fakeregfile_64x64.sv \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
  tb/pimc_tb_pkg.sv tb/axi_lite_master.sv tb/pimc_tb.sv tb/power/power_window.sv \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Record each window
# Arguments are NAME:RUN[:PLUSARG], for example idle_forced:idle:+force_gates_open
windows=("$@")
if [ ${#windows[@]} -eq 0 ]; then
  windows=("full:workload" "idle:idle")
fi
for window in "${windows[@]}"; do
  IFS=: read -r name run extra <<< "$window"
  log="$out/$name.log"
  echo "recording $name from run $run"
  start=$(date +%s)
  # shellcheck disable=SC2086
  "$build/obj_dir/power_window" +verilator+quiet +test="$run" +period_ns=0.941 \
    +saif="$out/$name.start.saif" +stop_at_open $extra > "$out/$name.start.log" 2>&1 || true
  # shellcheck disable=SC2086
  "$build/obj_dir/power_window" +verilator+quiet +test="$run" +period_ns=0.941 \
    +saif="$out/$name.saif" $extra > "$log" 2>&1 || true
  if ! grep -q '^POWER WINDOW OPEN' "$out/$name.start.log"; then
    tail -20 "$out/$name.start.log"
    echo "no window start recorded for $name"
    exit 1
  fi
  if ! grep -q '^POWER WINDOW CLOSE' "$log"; then
    tail -20 "$log"
    echo "no window recorded for $name"
    exit 1
  fi
  grep '^POWER WINDOW' "$log"
  # A run with the gates forced open fails the bench's own gate checks inside the window
  if grep -q '^POWER WINDOW OPEN.* errors [1-9]' "$log" || { [ -z "$extra" ] && grep -q '^ERROR' "$log"; }; then
    grep '^ERROR' "$log" | head -5
    echo "bench errors before the window closed in $name"
    exit 1
  fi
  echo "recorded $name in $(( $(date +%s) - start )) s"
done
