#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(signoff-validate model-test cases unit-system unit-datapath bench-sim reset-x signoff-bench
         synth eqcheck place signoff-early check-floorplan final route-check spares eqcheck-routed gds
         "scan-shift CHECK_DEF=build/flow/final.def" "gated-share CHECK_DEF=build/flow/final.def"
         "slvt-share CHECK_DEF=build/flow/final.def")
fi

passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  echo "== step $step"
  start=$SECONDS
  # a step may carry make variables after its target
  if make --no-print-directory $step; then
    passed=$((passed + 1))
    echo "== step $step passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "== step $step FAILED in $((SECONDS - start)) s"
  fi
done

# Summarize for the log reader
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
