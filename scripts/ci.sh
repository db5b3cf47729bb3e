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
# Function: lock, design, bench, coverage and mutants of each level
# ----------------------------------------------------------------------------

top_function() {
  signoff_step top-function run signoff/rpb_top.toml --only lock,design,bench,coverage$CI_MUTANTS --out "$out/top-function"
}

slice_function() {
  signoff_step slice-function run signoff/rpb_slice.toml --only lock,design,bench,coverage$CI_MUTANTS --out "$out/slice-function"
}

# Revision B: the patched sources, their design checks and benches
rev_b_function() {
  step rev-b-tree make rev-b-tree
  step rev-b-patch-cases make rev-b-patch-cases
  signoff_step rev-b-slice-function run signoff/rpb_slice_eco.toml --only lock,design,bench --out "$out/rev-b-slice-function"
  signoff_step rev-b-top-function run signoff/rpb_top_eco.toml --only lock,design,bench --out "$out/rev-b-top-function"
}

# ----------------------------------------------------------------------------
# Flow: the slice through placement, the top to its floorplan
# ----------------------------------------------------------------------------

# The top's early sign-off reads its synthesized netlist with the placed
# slice's views, and its floorplan checks judge what a floorplan holds.
# make signoff places the top and runs the rest of its checks.
layout_checks() {
  signoff_step slice-early run signoff/rpb_slice.toml --early build/rpb_slice/3_place.odb --out "$out/slice-early"
  step slice-floorplan make slice-check
  step top-early make top-early-synth
  step top-floorplan make top-check-floorplan
  step floorplan-cases make top-check-cases-floorplan
}

# Mutants run on both levels; CI_MUTANTS= leaves them out of a local run
CI_MUTANTS=${CI_MUTANTS-,mutants}
export CI_MUTANTS

# Groups that share no files run side by side, each with a log of its
# verdict lines, which are counted at the end.
groups=()
run_group() {
  local name=$1
  shift
  "$@" > "$out/group_$name.txt" 2>&1 &
  groups+=($!)
}

# The two levels' function checks run one after the other: signoff's
# mutants check once failed to start a mutant's bench ("Text file busy",
# a race inside the tool) while both ran beside every other group.
function_checks() {
  top_function
  slice_function
}

run_group function function_checks
run_group own-cases step own-check-cases make check-cases-own
run_group mask-cases step gds-layers-cases make gds-layers-cases
run_group rev-b-function rev_b_function
step slice-place make slice-place
step top-floorplan-stage make top-floorplan
run_group layout layout_checks
run_group target-cases step target-check-cases make check-cases-targets
wait "${groups[@]}"

for log in "$out"/group_*.txt; do
  cat "$log"
  passed=$((passed + $(grep -c '^PASS' "$log")))
  failed=$((failed + $(grep -c '^FAIL' "$log")))
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
