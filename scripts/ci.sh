#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# run one named check, and leave its result in a status file
run_check() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  echo "ci: ${name}: started: $*"
  local start=${SECONDS}
  if "$@" >"${log}" 2>&1; then
    echo passed >"build/ci/${name}.status"
    echo "ci: ${name}: passed in $((SECONDS - start)) s"
  else
    echo failed >"build/ci/${name}.status"
    echo "ci: ${name}: FAILED in $((SECONDS - start)) s, last lines of ${log}:"
    tail -n 25 "${log}"
  fi
}

# The lanes run side by side. The mutant draws take longest, so each has a lane of its own with the
# most threads, and the layout lane keeps the flow's own thread counts so that its results match a
# full build.
top_jobs="${CI_TOP_JOBS:-6}"
slice_jobs="${CI_SLICE_JOBS:-4}"
bench_jobs="${CI_BENCH_JOBS:-2}"
checks=(top-bench top-mutants slice-bench slice-mutants model-selftest bench-watch model-figures model-figures-faults handoff-figures-faults slice-flow slice-equivalence
  slice-floorplan slice-floorplan-faults setup-faults slice-early top-place top-early top-floorplan top-floorplan-faults
  slice-early-1ghz top-early-1ghz bump-sources bump-sources-faults apb-reset-race)

# lanes 1 and 2: the top's mutants, and beside them its sources, bench and coverage, then the
# APB reset race on the RTL
(
  run_check top-mutants signoff run signoff/iotlb_top.toml -j "${top_jobs}" \
    --only mutants --out build/ci/top-mutants
) &
(
  run_check top-bench signoff run signoff/iotlb_top.toml -j "${bench_jobs}" \
    --only lock,design,bench,coverage --out build/ci/top-bench
  run_check apb-reset-race make check-apb-reset-race
) &

# lanes 3 and 4: the slice's mutants, and beside them its sources, bench, coverage and reference
# model, the bench in the project's simulator with the slice watch bound, its figures against the
# model, and the hand-off figures script on its damaged sets
(
  run_check slice-mutants signoff run signoff/iotlb_slice.toml -j "${slice_jobs}" \
    --only mutants --out build/ci/slice-mutants
) &
(
  run_check slice-bench signoff run signoff/iotlb_slice.toml -j "${bench_jobs}" \
    --only lock,design,bench,coverage --out build/ci/slice-bench
  run_check model-selftest make model-selftest
  run_check bench-watch make sim
  run_check model-figures make check-model-figures
  run_check model-figures-faults make check-model-figures-fails
  run_check handoff-figures-faults make handoff-figures-fails
) &

# lane 5: the slice through global placement and its proof, every level's constraints, then the
# placed top's floorplan, chains and bump points. The 1 GHz grade's early checks read the same
# placed layouts and slice views, beside the top's checks.
(
  run_check slice-flow make ci-flow
  run_check slice-equivalence make slice-equivalence
  run_check slice-floorplan make check-floorplan
  run_check slice-floorplan-faults make check-floorplan-fails
  run_check setup-faults make setup-fails
  run_check slice-early make slice-early
  run_check slice-early-1ghz make ci-early-1ghz-slice &
  run_check top-place make top-early-inputs
  run_check top-early-1ghz make ci-early-1ghz-top &
  run_check top-early make top-early
  run_check top-floorplan make check-top-floorplan
  run_check top-floorplan-faults make check-top-floorplan-fails
  run_check bump-sources make check-bump-sources
  run_check bump-sources-faults make check-bump-sources-fails
  wait
) &

wait

# count the results; a check without a status file did not run, and fails
passed=0
failures=()
for name in "${checks[@]}"; do
  if [ "$(cat "build/ci/${name}.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failures+=("${name}")
  fi
done
echo "ci: failed checks: ${failures[*]:-none}"
echo "${passed} passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
