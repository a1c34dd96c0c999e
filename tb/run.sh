#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

# Take run names from the command line, else the full set
runs=()
for name in "$@"; do
  runs+=("+test=$name")
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=blocks" "+test=overrun" "+test=streams" "+test=registers"
        "+test=resets" "+test=idle" "+test=fullscale" "+test=highlevel"
        "+test=registers +seed=2" "+test=resets +seed=2" "+test=idle +seed=2"
        "+test=phase +verilator+rand+reset+1")
fi

# Build once with Verilator, in BENCH_BUILD if set
build=${BENCH_BUILD:-build/bench}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
echo "building pimc_tb in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --build-jobs 4 --Mdir "$build/obj_dir" --top-module pimc_tb -o pimc_tb \
  rtl/pimc_pkg.sv rtl/wrappers/*.sv rtl/branch/*.sv rtl/adaptation/*.sv rtl/top/*.sv \
  tb/models/fakeregfile_64x64.sv \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
  tb/pimc_tb_pkg.sv tb/axi_lite_master.sv tb/pimc_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

# Run each entry and report its verdict and time
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj_dir/pimc_tb" +verilator+quiet $plusargs +period_ns=0.941 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ -z "$verdict" ] || grep -qE '^%(Error|Fatal)|readmem file not found' "$log"; then
    verdict="BENCH FAIL"
  fi
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
  printf '%-24s %-10s %5.1f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'all runs %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
