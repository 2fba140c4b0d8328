#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : landing checks at full size, both levels
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# The flow runs at the Makefile's pinned count (8 threads). The other seven
# cores go to sign-off's function checks, the top's mutants taking four, and
# the own checks start once their layout is built.
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.result
ci_start=$SECONDS

# =============================================================================
# Steps
# =============================================================================

# Each result holds pass or fail and the step's seconds.
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$OUT/$name.result"
    echo "    $name ok ($((SECONDS - start)) s)"
  else
    echo "fail $((SECONDS - start))" >"$OUT/$name.result"
    echo "    $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed "s/^/    $name | /"
  fi
}

# Sign-off groups; an exit status of 0 is PASS, OPEN or PARTIAL
verdict() {
  local level=$1
  local out=$2
  local cores=$3
  shift 3
  signoff run "signoff/$level.toml" -j "$cores" --out "$OUT/$out" "$@"
}

# =============================================================================
# Function checks, beside the flow
# =============================================================================

step lme_top_mutants verdict lme_top signoff_lme_top_mutants 5 --only mutants &
step lme_slice_mutants verdict lme_slice signoff_lme_slice_mutants 2 --only mutants &
(
  step lme_slice_function verdict lme_slice signoff_lme_slice 1 --only lock,design,bench,coverage
  step lme_top_function verdict lme_top signoff_lme_top 1 --only lock,design,bench,coverage
) &

# =============================================================================
# Flow
# =============================================================================

# A level goes as far as it gets, since each stage needs the last. The checks
# of a built stage run in the background while the flow goes on.
step slice_place make place-slice
(
  step slice_early make early-slice CHECK_THREADS=1
  step slice_floorplan make check-slice
  step slice_floorplan_bad make check-slice-fails
) &
step slice_route make final-slice
step slice_abstract make abstract-slice
(
  step slice_routed make check-routed-slice CHECK_THREADS=1
  step slice_routed_bad make check-routed-fails CHECK_THREADS=1
  step slice_equivalence make equiv-slice CHECK_THREADS=1
) &

step top_place make place-top
(
  step top_early make early-top CHECK_THREADS=1
  step top_floorplan make check-top
  step top_floorplan_bad make check-top-fails
) &
step top_route make final-top

# The flow's eight cores are free from here on. The grid's drop takes the
# power of the recorded sign-off run (69.7 mW a slice, 13.4 mW of the top's
# own cells), since CI runs no power analysis.
GRID_DROP_POWER="--slice-mw 69.7 --top-mw 13.4"
(
  step top_routed make check-routed-top CHECK_THREADS=4
  step top_equivalence make equiv-top CHECK_THREADS=4
) &
(
  step kit_variant make check-kit-eco
  step kit_variant_bad make check-kit-eco-fails
  step banned_bad make check-banned-fails
  step grid_drop make check-grid-drop GRID_DROP_POWER="$GRID_DROP_POWER"
  step grid_drop_bad make check-grid-drop-fails GRID_DROP_POWER="$GRID_DROP_POWER"
) &
step own_checks make checks-routed CHECK_THREADS=4
step own_checks_bad make checks-routed-fails CHECK_THREADS=4
wait

# =============================================================================
# Summary
# =============================================================================

for level in lme_slice lme_top; do
  for group in function mutants; do
    log="$OUT/${level}_$group.log"
    [ -f "$log" ] && grep -E '^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF|^ +fail ' "$log" | sed "s/^/    ${level}_$group | /"
  done
done

steps="lme_slice_function lme_slice_mutants lme_top_function lme_top_mutants
       slice_place slice_early slice_floorplan slice_floorplan_bad slice_route slice_abstract
       slice_routed slice_routed_bad slice_equivalence
       top_place top_early top_floorplan top_floorplan_bad top_route top_routed top_equivalence
       kit_variant kit_variant_bad banned_bad grid_drop grid_drop_bad own_checks own_checks_bad"
passed=0
failed=0
for name in $steps; do
  read -r result seconds 2>/dev/null < "$OUT/$name.result" || result="not run"
  printf '%-22s %-8s %6s s\n' "$name" "$result" "${seconds:-}"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  seconds=
done
echo "$((SECONDS - ci_start))" > "$OUT/ci.seconds"
echo "$passed passed, $failed failed, $((SECONDS - ci_start)) s"
[ "$failed" -eq 0 ]
