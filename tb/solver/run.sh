#!/usr/bin/env bash
# Solver solve-time test

set -euo pipefail
cd "$(dirname "$0")/../.."

work=${SOLVER_WORK:-build/solver}
seeds=${SOLVER_SEEDS:-61 62 63 64 65 66 67 68}
episodes=${SOLVER_EPISODES:-36}
mkdir -p "$work"
start=$(date +%s)

# Build one simulator per MAC_CELLS value, each on its own copy of the package
for cells in 2 1; do
  dir=$work/mac_cells_$cells
  mkdir -p "$dir"
  sed -E "s/(localparam int MAC_CELLS = )[0-9]+;/\1$cells;/" rtl/pimc_pkg.sv > "$dir/pimc_pkg.sv"
  if ! grep -q "localparam int MAC_CELLS = $cells;" "$dir/pimc_pkg.sv"; then
    echo "solver: could not set MAC_CELLS to $cells in a copy of rtl/pimc_pkg.sv"
    echo "SOLVER FAIL"
    exit 1
  fi

  # Take the figures under test from the specification
  if ! python3 tb/solver/spec_figures.py doc/specification.rst "$cells" > "$dir/figures.txt"; then
    echo "SOLVER FAIL"
    exit 1
  fi
  echo "solver: MAC_CELLS $cells, specification gives $(cat "$dir/figures.txt")"

  echo "solver: building MAC_CELLS $cells in $dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --build-jobs 2 --Mdir "$dir/obj_dir" --top-module solver_tb -o solver_tb \
    "$dir/pimc_pkg.sv" rtl/wrappers/sram_64x64.sv tb/models/fakeregfile_64x64.sv \
    rtl/branch/*.sv rtl/adaptation/*.sv rtl/top/scalar_divider.sv tb/solver/solver_tb.sv \
    > "$dir/verilator.log" 2>&1 || { tail -n 30 "$dir/verilator.log"; echo "SOLVER FAIL"; exit 1; }
done
echo "solver: built in $(( $(date +%s) - start )) s"

# Run the seeds of both values side by side
# Plusargs given to this script come first, so they override the specification's figures.
run_seeds() {
  local cells=$1
  shift
  local dir=$work/mac_cells_$cells
  local seed
  local verdict
  for seed in $seeds; do
    # shellcheck disable=SC2046
    "$dir/obj_dir/solver_tb" +verilator+quiet "$@" +seed="$seed" +episodes="$episodes" \
      $(cat "$dir/figures.txt") > "$dir/seed_$seed.log" 2>&1 || true
    verdict=$(grep -E '^SOLVER (PASS|FAIL)$' "$dir/seed_$seed.log" | tail -n 1 || true)
    echo "solver: MAC_CELLS $cells seed $seed ${verdict:-SOLVER FAIL}," \
      "$(grep -E '^[0-9]+ solves' "$dir/seed_$seed.log" || echo 'no summary')"
  done
}
rm -f "$work"/mac_cells_*/seed_*.log
pids=()
for cells in 2 1; do
  run_seeds "$cells" "$@" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Report each value's worst figures over the seeds and the verdict
failed=0
for cells in 2 1; do
  dir=$work/mac_cells_$cells
  logs=()
  for seed in $seeds; do
    logs+=("$dir/seed_$seed.log")
  done
  grep -h '^ERROR' "${logs[@]}" | head -n 20 | sed "s/^/MAC_CELLS $cells: /" || true
  # The least margin and the fastest division are minima, every other figure a maximum.
  grep -h '^FIGURE' "${logs[@]}" | grep -v '^FIGURE mac_cells ' | awk -v cells="$cells" '
    $2 ~ /margin|fastest/ { if (!($2 in worst) || $3 < worst[$2]) worst[$2] = $3; next }
    { if (!($2 in worst) || $3 > worst[$2]) worst[$2] = $3 }
    END { for (name in worst) printf "FIGURE mac_cells_%s_%s %d\n", cells, name, worst[name] }' | sort
  runs=0
  passed=0
  for log in "${logs[@]}"; do
    runs=$((runs + 1))
    if grep -qx 'SOLVER PASS' "$log" && ! grep -qE '^%(Error|Fatal)' "$log"; then
      passed=$((passed + 1))
    fi
  done
  echo "solver: MAC_CELLS $cells, $passed of $runs seeds pass"
  [ "$runs" -gt 0 ] && [ "$passed" -eq "$runs" ] || failed=1
done
echo "solver: done in $(( $(date +%s) - start )) s"
if [ "$failed" -ne 0 ]; then
  echo "SOLVER FAIL"
  exit 1
fi
echo "SOLVER PASS"
