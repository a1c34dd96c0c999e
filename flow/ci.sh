#!/usr/bin/env bash
# Checks run on every landing

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named check and count its verdict
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log"
  fi
}


# Start the sign-off groups of both levels beside the partition flow
check model python3 model/test_pimc_model.py
check spef-merge python3 tests/flow/test_spef_merge.py
check load-saturate python3 tests/formal/test_load_saturate.py
check step-subtract python3 tests/formal/test_step_subtract.py
check solver make solver-test
( check_log=build/ci/signoff_branch.log
  signoff run signoff/pimc_branch.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_branch > "$check_log" 2>&1
  echo $? > build/ci/signoff_branch.status ) &
branch_job=$!
( check_log=build/ci/signoff_top.log
  signoff run signoff/pimc_top.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_top > "$check_log" 2>&1
  echo $? > build/ci/signoff_top.status ) &
top_job=$!

# Run the bench runs that sign-off's bench leaves out, since it takes twelve runs: the high-level
# and level-fall cases on a MAC_CELLS = 2 build, which it does not make, the level-fall case on
# the delivered build, and idle with its second seed
( BENCH_BUILD=build/ci/bench_cells2 tb/run.sh highlevel_cells2 lowfall lowfall_cells2 "+test=idle +seed=2" > build/ci/bench-cells2.log 2>&1
  echo $? > build/ci/bench-cells2.status ) &
cells2_job=$!

# Run the top's early check on the partition's floorplan beside the partition's placement
check partition-floorplan make floorplan-branch BRANCH_WORK=build/ci_branch
( make ci-early-top BRANCH_WORK=build/ci_branch > build/ci/top-early.log 2>&1
  echo $? > build/ci/top-early.status ) &
early_job=$!
check partition-flow make ci-flow BRANCH_WORK=build/ci_branch
wait $early_job
if [ "$(cat build/ci/top-early.status 2>/dev/null || echo 1)" = 0 ]; then
  passed=$((passed + 1))
  echo "ci: top-early passed"
else
  failed=$((failed + 1))
  failures+=("top-early")
  echo "ci: top-early FAILED; last lines of build/ci/top-early.log:"
  tail -n 25 build/ci/top-early.log
fi

wait $cells2_job
if [ "$(cat build/ci/bench-cells2.status 2>/dev/null || echo 1)" = 0 ]; then
  passed=$((passed + 1))
  echo "ci: bench-cells2 passed"
else
  failed=$((failed + 1))
  failures+=("bench-cells2")
  echo "ci: bench-cells2 FAILED; last lines of build/ci/bench-cells2.log:"
  tail -n 25 build/ci/bench-cells2.log
fi

wait $branch_job $top_job
for level in branch top; do
  status=$(cat build/ci/signoff_$level.status 2>/dev/null || echo 1)
  tail -n 3 build/ci/signoff_$level.log
  if [ "$status" = 0 ] && grep -qE "^SIGNOFF (PARTIAL|OPEN|PASS)" build/ci/signoff_$level.log; then
    passed=$((passed + 1))
    echo "ci: signoff-$level passed"
  else
    failed=$((failed + 1))
    failures+=("signoff-$level")
    echo "ci: signoff-$level FAILED; last lines of build/ci/signoff_$level.log:"
    tail -n 40 build/ci/signoff_$level.log
  fi
done

[ ${#failures[@]} -eq 0 ] || echo "ci: failed checks: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
