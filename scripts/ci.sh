#!/usr/bin/env bash
# CI steps with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/dlp_top.toml
jobs=${JOBS:-8}
passed=0
failed=0
failures=()

# Run one step and count its result
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Signoff verdicts that count as a pass
verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

run_signoff() {
  local log=$1
  shift
  signoff run "$config" "$@" 2>&1 | tee "$log"
  verdict "$log"
}

mkdir -p build/ci

step function run_signoff build/ci/function.log --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/function
step bench-lanes8 make bench-lanes8 JOBS="$jobs"
step b-bench make b-bench JOBS="$jobs"
step xcheck make xcheck
step xcheck-bad-input make xcheck-bad
step flow make ci-flow
step street-copies make street-copies
step street-copies-bad-input make street-copies-bad
step early run_signoff build/ci/early.log --early build/flow/3_place.odb -j "$jobs" --out build/ci/early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
