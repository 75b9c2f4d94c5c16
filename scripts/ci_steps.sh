#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_steps.sh : the continuous-integration checks, in three lanes
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

export JOBS=${JOBS:-4}
results=build/ci/results
rm -rf build/ci
mkdir -p "$results"

# One check: its log, then a line in the results folder
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "passed $((SECONDS - start))" >"$results/$name"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "FAILED $((SECONDS - start))" >"$results/$name"
    echo "ci: $name FAILED in $((SECONDS - start)) s (log $log)"
    tail -n 25 "$log"
  fi
}

# A signoff run passes here on PASS, OPEN or PARTIAL, never on FAIL or ERROR
signoff_step() {
  signoff run "$@" -j "$JOBS" >build/ci/last_signoff.$$.log 2>&1
  local status=$?
  cat build/ci/last_signoff.$$.log
  [ $status -eq 0 ] && tail -n 1 build/ci/last_signoff.$$.log | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}
export -f signoff_step

# =============================================================================
# Lane 1: the channel through global placement, its early sign-off and rules
# =============================================================================

lane_channel() {
  step place_zsa_channel make -s ci-place
  step early_zsa_channel make -s ci-early-zsa_channel
  step floorplan_zsa_channel make -s ci-floorplan-check
}

# =============================================================================
# Lane 2: header and top netlists, their early sign-off
# =============================================================================

lane_netlists() {
  step early_zsa_header make -s ci-early-zsa_header
  step early_chert_zsa make -s ci-early-chert_zsa
}

# =============================================================================
# Lane 3: lock, reference model, four-state check, function at each level
# =============================================================================

lane_function() {
  step lock signoff lock
  step reference_model make -s model-test
  step xcheck make -s xcheck
  step checks_bad make -s checks-bad
  for level in zsa_channel zsa_header chert_zsa; do
    step "function_$level" signoff_step "signoff/$level.toml" --only lock,design,bench,mutants,coverage --out "build/signoff-ci/$level"
  done
}

lane_channel &
lane_netlists &
lane_function
wait

passed=$(grep -l "^passed" "$results"/* | wc -l)
failed=$(grep -l "^FAILED" "$results"/* | wc -l)
echo
for file in "$results"/*; do
  printf "ci: %-28s %s\n" "$(basename "$file")" "$(cat "$file")"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
