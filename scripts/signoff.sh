#!/usr/bin/env bash
# Full build and sign-off of dlp_top
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/dlp_top.toml
jobs=${JOBS:-8}
flow=${FLOW_DIR:-build/flow}

# SIGNOFF_RECORD=1 has both sign-off runs write their figures to runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
passed=0
open=0
failed=0
failures=()
begin=$SECONDS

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

# Run a step that measures a target of the specification. A miss that stands in
# signoff/pending under its key is open, as sign-off's own listed misses are.
listed_step() {
  local name=$1
  local key=$2
  shift 2
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  elif grep -q "^$key " signoff/pending; then
    open=$((open + 1))
    echo "== $name: OPEN, listed as $key in signoff/pending ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Take OPEN as a pass here: every open item stands in signoff/pending
verdict() {
  tail -n 1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

full_signoff() {
  signoff run "$config" -D flow="$flow" -j "$jobs" "${record[@]}" --out build/signoff/dlp_top 2>&1 | tee "$flow/logs/signoff.log"
  verdict "$flow/logs/signoff.log"
}

final_check() {
  FLOORPLAN_PLACED="$flow/6_final.odb" FLOORPLAN_START="$flow/2_2_floorplan.odb" \
    openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
}

final_hub() {
  HUB_DATABASE="$flow/6_final.odb" FLOW_DIR="$(pwd)/$flow" openroad -no_init -exit -threads 4 scripts/hub_report.tcl
}

mkdir -p "$flow/logs"

# Build the layout from the committed files, then judge it
step layout make FLOW_DIR="$flow" THREADS="$jobs" gds
step signoff full_signoff
listed_step clock-report insertion_delay make FLOW_DIR="$flow" clock-report
step clock-report-bad-input make FLOW_DIR="$flow" clock-report-bad
step scan-shift scripts/scan_shift "$flow/6_final.odb" --out "$flow/scan_shift_final"
step scan-shift-bad-input make FLOW_DIR="$flow" scan-shift-bad
step xcheck make xcheck
step xcheck-bad-input make xcheck-bad
step floorplan final_check
step floorplan-bad-input make FLOW_DIR="$flow" check-floorplan-bad
step legal-check-bad-input make FLOW_DIR="$flow" legal-check-bad
listed_step hub-report hub_to_endpoints final_hub
step views make FLOW_DIR="$flow" THREADS=4 views
step views-bad-input make FLOW_DIR="$flow" views-bad

# The B step from the A step's final database, and its sign-off
b_signoff() {
  signoff run signoff/dlp_top_b.toml -D flow="$flow" -D flow_b="$flow_b" -j "$jobs" "${record[@]}" --out build/signoff/dlp_top_b 2>&1 \
    | tee "$flow_b/logs/signoff.log"
  verdict "$flow_b/logs/signoff.log"
}
flow_b=${FLOW_B:-build/flow_b}
mkdir -p "$flow_b/logs"
listed_step b-step b_step make FLOW_DIR="$flow" FLOW_B="$flow_b" b-sources b-step
# The checks of the B step need its database. Where the step was refused, make would
# start the whole step again as their prerequisite (70 minutes on n8 and r9), so
# they fail at once and say why.
b_checks() {
  if [ ! -f "$flow_b/6_final.gds" ]; then
    echo "b-checks: no B-step GDS in $flow_b, since the B step did not finish; nothing checked"
    return 1
  fi
  make FLOW_DIR="$flow" FLOW_B="$flow_b" b-checks
}
listed_step b-checks b_step b_checks
listed_step b-signoff b_step b_signoff
step compare-base-bad-input make FLOW_DIR="$flow" compare-base-bad

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $open open, $failed failed in $(( (SECONDS - begin) / 60 )) minutes"
[ "$failed" -eq 0 ]
