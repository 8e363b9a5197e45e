#!/bin/bash
# Checks run on every landing. Each step is counted; any failure fails the run.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff writes PARTIAL on a clean --only or --early run and exits 0; FAIL and ERROR exit non-zero
step lock signoff lock
step model-selftest python3 -m model.selftest
step bench-top signoff run signoff/yeadon_ssb.toml --only lock,design,bench,coverage,mutants --out build/signoff/yeadon_ssb.ci
step bench-lane signoff run signoff/ssb_lane.toml --only lock,design,bench,coverage --out build/signoff/ssb_lane.ci
step fourstate make fourstate
step reset-start make reset-start
step lane-place make lane-place
step lane-floorplan-check make lane-check
step lane-early make lane-early
step top-synth make top-synth
step top-early make top-early

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
