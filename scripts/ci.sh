#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."
threads="${CI_THREADS:-4}"
results=build/flow/results/asap7/tx_dpd/base
passed=0
failed=0
mkdir -p build/ci

# Record one step's verdict
step() {
  local name=$1
  shift
  echo "ci: running $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED (build/ci/$name.log)"
    tail -30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Start the function checks beside the flow
echo "ci: running function checks in the background"
make test THREADS="$threads" > build/ci/function.log 2>&1 &
function_job=$!

# Run the flow through placement
step flow make place THREADS="$threads"
step check_place make check-place THREADS=2
step check_floorplan make check-floorplan THREADS=2

# Show the floorplan check failing on a broken copy
step check_floorplan_fault make check-floorplan-fault THREADS=2

# Judge constraints and taps on the placed database
step early signoff run signoff/tx_dpd.toml --early "$results/3_place.odb" --out build/ci/early -j "$threads"

# Collect the function checks
echo "ci: waiting for the function checks"
if wait "$function_job"; then
  echo "ci: function passed"
  passed=$((passed + 1))
else
  echo "ci: function FAILED (build/ci/function.log)"
  failed=$((failed + 1))
fi
cat build/ci/function.log
grep -E "^SIGNOFF" build/ci/early.log || true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
