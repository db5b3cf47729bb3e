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
    return 1
  fi
}

# A whole run passes only on SIGNOFF PASS. OPEN means that every miss is
# on the pending list, which still leaves the level unsigned. Each whole
# run records its main figures in runs/signoff.csv, which is committed
# with the run's record.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"' _ "$@"
}

# ----------------------------------------------------------------------------
# Slice: layout, views, sign-off
# ----------------------------------------------------------------------------

step slice-layout make slice-gds slice-views
# The slice's run goes on beside the layouts that follow. Its counts are
# kept apart, since it runs in a subshell.
( signoff_step slice-signoff run signoff/rpb_slice.toml --record --out build/signoff/rpb_slice ) &
slice_pid=$!

# ----------------------------------------------------------------------------
# Revision B slice: ECO on revision A's routed slice, views, sign-off
# ----------------------------------------------------------------------------

rev_b_pid=
if step rev-b-layout make rev-b-layout; then
  ( signoff_step rev-b-slice-signoff run signoff/rpb_slice_eco.toml --record --out build/rev_b/signoff_slice ) &
  rev_b_pid=$!
fi

# ----------------------------------------------------------------------------
# Top: layout on the slice's views, sign-off of both revisions
# ----------------------------------------------------------------------------

step top-layout make top-gds
step rev-b-block make rev-b-block-gds

# The own checks read the final netlists and parasitics only, so they run
# beside the block runs. Each background group prints its PASS and
# FAIL lines to a file of its own, which is counted at the end.
groups=()
group() {
  local name=$1
  shift
  ( "$@" ) > "$out/group_$name.txt" 2>&1 &
  groups+=($!)
}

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
wait $slice_pid && passed=$((passed + 1)) || failed=$((failed + 1))
if [ -n "$rev_b_pid" ]; then
  wait $rev_b_pid && passed=$((passed + 1)) || failed=$((failed + 1))
fi
# The two block runs go one after the other: side by side with the own
# checks they overran the machine's 48 GB, and the kernel stopped one of
# them (run 015).
block_runs() {
  signoff_step top-signoff run signoff/rpb_top.toml --record --out build/signoff/rpb_top
  signoff_step rev-b-top-signoff run signoff/rpb_top_eco.toml --record --out build/rev_b/signoff_top
}
group block-signoff block_runs
wait "${groups[@]}"
for log in "$out"/group_*.txt; do
  cat "$log"
  passed=$((passed + $(grep -c '^PASS' "$log")))
  failed=$((failed + $(grep -c '^FAIL' "$log")))
done

# The targets read both levels' sign-off reports.
step targets make check-targets
step rev-b-targets make rev-b-targets

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
