#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named check and count it
run_check() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  echo "ci: ${name}: $*"
  local start=${SECONDS}
  if "$@" >"${log}" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name}: FAILED in $((SECONDS - start)) s, last lines of ${log}:"
    tail -n 25 "${log}"
  fi
}

mkdir -p build/ci
jobs="${CI_JOBS:-8}"

# check the sources, bench, coverage and mutants at both levels
run_check slice-function signoff run signoff/iotlb_slice.toml -j "${jobs}" --only lock,design,bench,coverage,mutants --out build/ci/slice-function
run_check top-function signoff run signoff/iotlb_top.toml -j "${jobs}" --only lock,design,bench,coverage,mutants --out build/ci/top-function

# check the reference model
run_check model-selftest make model-selftest

# take the slice through global placement and prove its netlist
run_check slice-flow make ci-flow
run_check slice-equivalence make slice-equivalence
run_check slice-floorplan make check-floorplan
run_check slice-floorplan-faults make check-floorplan-fails
run_check setup-faults make setup-fails

# hold every level's constraints to the limits
run_check slice-early make slice-early
run_check top-early make top-early

echo "ci: failed checks: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
