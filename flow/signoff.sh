#!/usr/bin/env bash
# Sign-off of every level

cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
rm -f build/signoff_logs/*.status
names=()

# Run one step and keep its verdict in a status file, so that steps in the background count too
step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" > "$log" 2>&1; then
    echo "$name passed ($((SECONDS - start)) s)" > "build/signoff_logs/$name.status"
  else
    echo "$name FAILED ($((SECONDS - start)) s), see $log" > "build/signoff_logs/$name.status"
  fi
  echo "signoff: $(cat "build/signoff_logs/$name.status")"
}

# Build both levels to GDS
# A level that cannot be built stops the run, because every later step reads its layout.
# Each level is made in a make of its own, so that the top's stages are keyed on the partition
# views that the first one wrote. The partition's sign-off runs beside the top's build, and the
# top's sign-off beside the flat figures, which read only the databases: run one after the
# other, the steps took about 10 hours.
make --no-print-directory views-cts-branch views-branch || { echo "signoff: partition build FAILED"; exit 1; }
names+=(branch)
step branch signoff run signoff/pimc_branch.toml -j 4 --record &
branch_job=$!
if ! make --no-print-directory top-final; then
  echo "signoff: top build FAILED"
  wait $branch_job
  exit 1
fi

# Run the sign-off command on the top beside the project's own figures
names+=(top)
step top signoff run signoff/pimc_top.toml -j 4 --record &
top_job=$!
for target in flat-timing clock-report clock-slew figures scan-sim xcheck power-ratio; do
  names+=("$target")
  step "$target" make --no-print-directory "$target"
done
wait $branch_job $top_job

# The hand-off set takes the sign-off runs' extractions, so it comes last
names+=(handoff-only)
step handoff-only make --no-print-directory handoff-only

# Summarize
failed=0
for name in "${names[@]}"; do
  status=$(cat "build/signoff_logs/$name.status" 2>/dev/null || echo "$name FAILED (no verdict)")
  echo "$status"
  case "$status" in *FAILED*) failed=$((failed + 1)) ;; esac
done
for level in branch top; do
  tail -n 1 "build/signoff_logs/$level.log"
done
echo "$failed of ${#names[@]} steps failed"
[ "$failed" -eq 0 ]
