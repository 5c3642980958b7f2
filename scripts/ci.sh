#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."
threads="${CI_THREADS:-4}"
variant=ci
results=build/flow/results/asap7/tx_dpd/$variant
passed=0
failed=0
started=$(date +%s)
declare -A pids
mkdir -p build/ci
rm -f build/ci/*.status

# Start one step in the background, leaving its exit status and seconds in build/ci/NAME.status
launch() {
  local name=$1
  shift
  echo "ci: running $name"
  (
    begin=$(date +%s)
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $(($(date +%s) - begin))" > "build/ci/$name.status"
  ) &
  pids[$name]=$!
}

# Wait for steps and record their verdicts. A step that leaves no status has failed.
collect() {
  local name status seconds
  for name in "$@"; do
    wait "${pids[$name]}"
    read -r status seconds < "build/ci/$name.status" || status=1 seconds=0
    if [ "$status" -eq 0 ]; then
      echo "ci: $name passed in $seconds s"
      passed=$((passed + 1))
    else
      echo "ci: $name FAILED in $seconds s (build/ci/$name.log)"
      tail -30 "build/ci/$name.log"
      failed=$((failed + 1))
    fi
  done
}

# Start the function checks beside the flow. They run niced, so the flow and the placed checks,
# which must follow one another, keep their threads and the function checks take what is idle.
launch function nice -n 10 make test THREADS="$threads"

# Show the measurement of short edges and gaps on M2, M3, M8 and M9 failing on drawn faults
launch metal_selftest make metal-gaps-selftest

# Run the flow through placement in the CI variant
launch flow make place FLOW_VARIANT="$variant" THREADS="$threads"
collect flow

# Check the placed design, the floorplan and its fault, and the constraints side by side
launch check_place make check-place FLOW_VARIANT="$variant" THREADS=1
launch early signoff run signoff/tx_dpd.toml --early "$results/3_place.odb" --out build/ci/early -j "$threads"
launch check_floorplan make check-floorplan FLOW_VARIANT="$variant" THREADS=1
collect check_floorplan

# Show the floorplan check failing on a broken copy
launch check_floorplan_fault make check-floorplan-fault FLOW_VARIANT="$variant" THREADS=1
collect check_floorplan_fault check_place early metal_selftest

# Collect the function checks
collect function
cat build/ci/function.log
grep -E "^SIGNOFF" build/ci/early.log || true

echo "$passed passed, $failed failed in $(($(date +%s) - started)) s"
[ "$failed" -eq 0 ]
