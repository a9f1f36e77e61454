#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
status=0

# CI takes the lane's views for the top from its placement, since it does not
# route the lane
export LANE_ABSTRACT_SOURCE=3_2_place_dp.odb

# Start the function checks of both levels beside the flow
echo "starting sign-off function checks (lock, design, bench, coverage, mutants)"
signoff run signoff/ric_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane_function -j 3 \
  > build/ci/lane_function.log 2>&1 &
lane_function=$!
signoff run signoff/ric_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j 4 \
  > build/ci/top_function.log 2>&1 &
top_function=$!

# Check the reference model
echo "running the reference model's tests"
python3 model/tests/test_model.py > build/ci/model.log 2>&1 || { echo "FAIL model tests"; status=1; }
tail -n 1 build/ci/model.log

# Run the top bench's five-path runs, which sign-off's bench, built at three paths, does not hold,
# and see the known-miss list refuse a run that passes
echo "running the top bench at five paths"
if make --no-print-directory -f tests/bench.mk bench-five BENCH_DIR=build/bench BENCH_JOBS=2 > build/ci/bench-five.log 2>&1; then
  grep -E "^five " build/ci/bench-five.log
else
  echo "FAIL top bench at five paths"
  grep -E "^five |MISMATCH" build/ci/bench-five.log | head -n 20
  status=1
fi
if make --no-print-directory -f tests/bench.mk test-known-misses BENCH_DIR=build/bench > build/ci/test-known-misses.log 2>&1; then
  tail -n 1 build/ci/test-known-misses.log
else
  echo "FAIL make test-known-misses"
  tail -n 5 build/ci/test-known-misses.log
  status=1
fi

# Take the lane through placement and hold it to the flow and floorplan checks
for target in check-lane-flow test-check-flow check-lane-floorplan test-check-floorplan early-lane top-synth early-top \
    four-state-lane four-state-top scan-shift-lane test-checks proofs test-proofs; do
  echo "make $target"
  if ! make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    echo "FAIL make $target"
    tail -n 30 "build/ci/$target.log"
    status=1
  else
    grep -E "^(PASS|FAIL|SIGNOFF) " "build/ci/$target.log" | tail -n 12
  fi
done

# Collect the function checks
for job in lane top; do
  pid_var="${job}_function"
  if ! wait "${!pid_var}"; then
    echo "FAIL sign-off function checks of ric_$job"
    status=1
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" "build/ci/${job}_function.log"
done

if [ "$status" -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit "$status"
