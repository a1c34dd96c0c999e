#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

# Take run names or whole plusarg sets from the command line, else the full set
runs=()
for name in "$@"; do
  case $name in
    +*) runs+=("$name") ;;
    *) runs+=("+test=$name") ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=blocks" "+test=overrun" "+test=streams" "+test=registers"
        "+test=resets" "+test=idle" "+test=fullscale" "+test=highlevel" "+test=highlevel_cells2"
        "+test=lowfall" "+test=lowfall_cells2"
        "+test=registers +seed=2" "+test=resets +seed=2" "+test=idle +seed=2"
        "+test=phase +verilator+rand+reset+1")
fi

# Runs named *_cells2 take a second simulator built with MAC_CELLS = 2
wants_default=0
wants_cells2=0
for plusargs in "${runs[@]}"; do
  case "$plusargs" in
    *_cells2*) wants_cells2=1 ;;
    *) wants_default=1 ;;
  esac
done

# Build one simulator with Verilator in the given folder on the given package
build_bench() {
  local folder=$1
  local package=$2
  local jobs=$3
  echo "building pimc_tb in $folder with $(grep -o 'MAC_CELLS = [0-9]*' "$package")"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --build-jobs "$jobs" --Mdir "$folder/obj_dir" --top-module pimc_tb -o pimc_tb \
    "$package" "$rtl"/wrappers/*.sv "$rtl"/branch/*.sv "$rtl"/adaptation/*.sv "$rtl"/top/*.sv \
    tb/models/fakeregfile_64x64.sv \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
    tb/pimc_tb_pkg.sv tb/axi_lite_master.sv tb/pimc_tb.sv \
    > "$folder/verilator.log" 2>&1 || { tail -40 "$folder/verilator.log"; return 1; }
}

# Build in BENCH_BUILD if set, and the MAC_CELLS = 2 simulator in its mac_cells_2 folder
# Take the RTL from BENCH_RTL if set, for example a copy of an earlier version.
build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
build_cells2=$build/mac_cells_2
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
build_start=$(date +%s)

# Set MAC_CELLS in a copy of the package, and stop if the substitution did not take
if [ "$wants_cells2" -eq 1 ]; then
  mkdir -p "$build_cells2"
  sed -E "s/(localparam int MAC_CELLS =) [0-9]+;/\1 2;/" "$rtl/pimc_pkg.sv" > "$build_cells2/pimc_pkg.sv"
  if ! grep -q "localparam int MAC_CELLS = 2;" "$build_cells2/pimc_pkg.sv"; then
    echo "could not set MAC_CELLS to 2 in a copy of $rtl/pimc_pkg.sv"
    echo "BENCH FAIL"
    exit 1
  fi
fi

# Build both simulators side by side, sharing four compile jobs
# The largest generated file takes most of a build, so two builds of two jobs each, side
# by side, take far less time than two builds of four jobs in turn.
jobs=4
if [ "$wants_default" -eq 1 ] && [ "$wants_cells2" -eq 1 ]; then
  jobs=2
fi
pids=()
if [ "$wants_default" -eq 1 ]; then
  build_bench "$build" "$rtl/pimc_pkg.sv" "$jobs" &
  pids+=($!)
fi
if [ "$wants_cells2" -eq 1 ]; then
  build_bench "$build_cells2" "$build_cells2/pimc_pkg.sv" "$jobs" &
  pids+=($!)
fi
built=1
for pid in "${pids[@]}"; do
  wait "$pid" || built=0
done
if [ "$built" -eq 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# Run each entry and report its verdict and time
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#/#_#g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  simulator=$build/obj_dir/pimc_tb
  case "$plusargs" in
    *_cells2*) simulator=$build_cells2/obj_dir/pimc_tb ;;
  esac
  # shellcheck disable=SC2086
  "$simulator" +verilator+quiet $plusargs +period_ns=0.941 > "$log" 2>&1 || true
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
