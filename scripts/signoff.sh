#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Whole sign-off of both levels and the own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/signoff-run
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
open_runs=0

# A step passes on exit status 0. A sign-off run that ends SIGNOFF OPEN
# exits 3 here: every miss of it is on the pending list, so it is counted
# apart, as open, and never as passed.
step() {
  local name=$1
  shift
  local start=$SECONDS rc=0
  "$@" > "$out/$name.log" 2>&1 || rc=$?
  case $rc in
    0) passed=$((passed + 1))
       echo "PASS  $name ($((SECONDS - start)) s)" ;;
    3) open_runs=$((open_runs + 1))
       echo "OPEN  $name ($((SECONDS - start)) s)"
       tail -25 "$out/$name.log" | sed 's/^/      /' ;;
    *) failed=$((failed + 1))
       echo "FAIL  $name ($((SECONDS - start)) s)"
       tail -25 "$out/$name.log" | sed 's/^/      /' ;;
  esac
  return $rc
}

# A level is signed off only on SIGNOFF PASS. SIGNOFF OPEN means that
# every miss is on the pending list, which still leaves the level
# unsigned; any other last line fails the step. Each whole run records its
# main figures in runs/signoff.csv, which is committed with the run's
# record.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c '
    verdict=$(scripts/tool_env.sh signoff "$@" | tee /dev/stderr | tail -1)
    case $verdict in
      "SIGNOFF PASS"*) exit 0 ;;
      "SIGNOFF OPEN"*) exit 3 ;;
      *) exit 1 ;;
    esac' _ "$@"
}

# Each background group prints its PASS, OPEN and FAIL lines to a file of
# its own, which is counted at the end.
group() {
  local name=$1
  shift
  ( "$@" ) > "$out/group_$name.txt" 2>&1 &
}

# ----------------------------------------------------------------------------
# Slice: layout, views, sign-off
# ----------------------------------------------------------------------------

# The top's stages up to scan stitching read only the placed slice's
# abstract, so they run beside the slice's later stages.
step slice-layout make -j2 slice-gds slice-views top-scan
group slice-signoff signoff_step slice-signoff run signoff/rpb_slice.toml --record --out build/signoff/rpb_slice
slice_group=$!

# ----------------------------------------------------------------------------
# Revision B slice: ECO on revision A's routed slice, views, sign-off
# ----------------------------------------------------------------------------

# Revision B's slice and its run go on beside the top's layout.
rev_b_slice() {
  step rev-b-layout make rev-b-layout || return
  signoff_step rev-b-slice-signoff run signoff/rpb_slice_eco.toml --record --out build/rev_b/signoff_slice
}
group rev-b-slice rev_b_slice
rev_b_group=$!

# ----------------------------------------------------------------------------
# Top: layout on the slice's views, sign-off of both revisions
# ----------------------------------------------------------------------------

step top-layout make top-gds
wait "$rev_b_group"
step rev-b-block make rev-b-block-gds
step rev-b-masks make rev-b-masks

# The own checks read the final netlists and parasitics only, so they run
# beside the block runs.
own_checks() {
  step top-placed make top-check
  step top-placed-cases make top-check-cases
  step slice-floorplan make slice-check-final
  step top-floorplan make top-check-final
  step scan-shift-slice make scan-shift-slice
  step scan-shift-top make scan-shift-top
  step xcheck-slice make xcheck-slice
  step xcheck-top make xcheck-top
  step flat-sta make flat-sta
  step clock-report make clock-report
  step clock-slew make clock-slew
  step branch-report make branch-report
  step slice-pin-paths make slice-pin-paths
  # Revision B: the same checks with the ECO slice in the top's instances
  step rev-b-scan-shift-slice make rev-b-scan-shift
  step rev-b-scan-shift-top make rev-b-scan-shift-top
  step rev-b-xcheck-slice make rev-b-xcheck
  step rev-b-xcheck-top make rev-b-xcheck-top
  step rev-b-flat-sta make rev-b-flat-sta
  # Hand-off views of both revisions
  step handoff make handoff
}
group own-checks own_checks

# Each block run's levels check reads its slice's run, which must be over.
wait "$slice_group"
# The two block runs go one after the other: side by side with the own
# checks they overran the machine's 48 GB, and the kernel stopped one of
# them (run 015).
block_runs() {
  signoff_step top-signoff run signoff/rpb_top.toml --record --out build/signoff/rpb_top
  signoff_step rev-b-top-signoff run signoff/rpb_top_eco.toml --record --out build/rev_b/signoff_top
}
group block-signoff block_runs
wait
for log in "$out"/group_*.txt; do
  cat "$log"
  passed=$((passed + $(grep -c '^PASS' "$log")))
  failed=$((failed + $(grep -c '^FAIL' "$log")))
  open_runs=$((open_runs + $(grep -c '^OPEN' "$log")))
done

# The targets read both levels' sign-off reports.
step targets make check-targets
step rev-b-targets make rev-b-targets

# As with signoff itself, an open run leaves the exit status 0 and is
# named on the last line; a level is signed off only where its step passed.
echo "signoff: $passed passed, $open_runs open (every miss on the pending list), $failed failed"
[ "$failed" -eq 0 ]
