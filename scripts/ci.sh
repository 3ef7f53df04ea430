#!/bin/bash
# Each landing check runs even when an earlier one fails; the summary line counts them.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

for step in lint formal formal-bad queue-proofs eco-frozen-bad rate rate-bad function-ci flow-ci-dsf_150 flow-ci-dsf_rect; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  printf '%-4s %-16s %5d s\n' "$result" "$step" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$step.log"
  fi
done

grep -h 'SIGNOFF \(PASS\|OPEN\|PARTIAL\|FAIL\|ERROR\)' build/ci/*.log || true
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
