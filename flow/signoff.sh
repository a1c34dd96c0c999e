#!/usr/bin/env bash
# Sign-off of every level

cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
results=()
failed=0

# Run one step and keep its verdict
step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" > "$log" 2>&1; then
    results+=("$name passed ($((SECONDS - start)) s)")
  else
    failed=$((failed + 1))
    results+=("$name FAILED ($((SECONDS - start)) s), see $log")
  fi
  echo "signoff: ${results[-1]}"
}

# Build both levels to GDS
# A level that cannot be built stops the run, because every later step reads its layout.
# Each level is made in a make of its own, so that the top's stages are keyed on the partition
# views that the first one wrote.
make --no-print-directory views-cts-branch views-branch || { echo "signoff: partition build FAILED"; exit 1; }
make --no-print-directory top-final || { echo "signoff: top build FAILED"; exit 1; }

# Run the sign-off command on the partition, then the top
step branch signoff run signoff/pimc_branch.toml -j 4 --record
step top signoff run signoff/pimc_top.toml -j 4 --record

# Run the project's own figures
for target in flat-timing clock-report clock-slew figures scan-sim xcheck power-ratio handoff-only; do
  step "$target" make --no-print-directory "$target"
done

# Summarize
printf '%s\n' "${results[@]}"
for level in branch top; do
  tail -n 1 "build/signoff_logs/$level.log"
done
echo "$failed of ${#results[@]} steps failed"
[ "$failed" -eq 0 ]
