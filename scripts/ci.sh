#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# One step is one command; its log stays in build/ci
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes on PARTIAL or OPEN; FAIL and ERROR stop it
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench and coverage of both levels, then mutants
# ----------------------------------------------------------------------------

function_checks() {
  signoff_step top-function   run signoff/rpb_top.toml   --only lock,design,bench,coverage$CI_MUTANTS --out "$out/top-function"
  signoff_step slice-function run signoff/rpb_slice.toml --only lock,design,bench,coverage$CI_MUTANTS --out "$out/slice-function"
}

# ----------------------------------------------------------------------------
# Flow: slice and top through placement, early sign-off, floorplan checks
# ----------------------------------------------------------------------------

flow_checks() {
  step slice-place make slice-place
  signoff_step slice-early run signoff/rpb_slice.toml --early build/rpb_slice/3_place.odb --out "$out/slice-early"
  step slice-floorplan make slice-check
  step top-place make top-place
  signoff_step top-early run signoff/rpb_top.toml --early build/rpb_top/3_place.odb -D slice_views=build/rpb_top/abstract --out "$out/top-early"
  step top-floorplan make top-check
  step floorplan-cases make top-check-cases
  step own-check-cases make check-cases-own
  step target-check-cases make check-cases-targets
}

# Mutants run on both levels; CI_MUTANTS= leaves them out of a local run
CI_MUTANTS=${CI_MUTANTS-,mutants}
export CI_MUTANTS

function_checks > "$out/function.txt" 2>&1 &
function_pid=$!
flow_checks
wait $function_pid
cat "$out/function.txt"
passed=$((passed + $(grep -c '^PASS' "$out/function.txt")))
failed=$((failed + $(grep -c '^FAIL' "$out/function.txt")))

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
