#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_steps.sh : the continuous-integration checks, in order
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s (log $log)"
    tail -n 25 "$log"
  fi
}

# verdict line of a signoff run: PARTIAL and OPEN are acceptable here, FAIL and ERROR are not
signoff_step() {
  local log
  signoff run "$@" -j "$JOBS" | tee /dev/stderr | tail -n 1 | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

# =============================================================================
# Lock, reference model
# =============================================================================

step lock signoff lock
step reference_model make -s model-test

# =============================================================================
# Function at each level
# =============================================================================

for level in zsa_channel zsa_header chert_zsa; do
  step "function_$level" signoff_step "signoff/$level.toml" --only lock,design,bench --out "build/signoff-ci/$level"
done

# =============================================================================
# Flow through global placement, early sign-off, floorplan rules
# =============================================================================

if [ -f flow/flow.mk ]; then
  step place_zsa_channel make -s ci-place
  step early_zsa_channel make -s ci-early-zsa_channel
  step early_zsa_header make -s ci-early-zsa_header
  step early_chert_zsa make -s ci-early-chert_zsa
  step floorplan_zsa_channel make -s ci-floorplan-check
else
  failed=$((failed + 1))
  failures+=("flow")
  echo "ci: flow FAILED (flow/flow.mk is missing)"
fi

echo
echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
