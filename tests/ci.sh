#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : landing checks at full size, both levels
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# the function checks of both levels run beside the flow, four cores each
FLOW_THREADS=${FLOW_THREADS:-6}
CHECK_THREADS=${CHECK_THREADS:-4}
OUT=build/ci
mkdir -p "$OUT"
failures=()
names=()

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "    ok ($((SECONDS - start)) s)"
    echo pass >"$OUT/$name.result"
  else
    echo "    FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    | /'
    echo fail >"$OUT/$name.result"
  fi
  names+=("$name")
}

# sign-off verdicts: an exit status of 0 is PASS, OPEN or PARTIAL
verdict() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$CHECK_THREADS" --out "$out" "$@"
}

# function checks in the background
function_checks() {
  local level=$1
  local log="$OUT/${level}_function.log"
  local start=$SECONDS
  if verdict "signoff/$level.toml" "$OUT/signoff_$level" --only lock,design,bench,coverage,mutants >"$log" 2>&1; then
    echo pass >"$OUT/${level}_function.result"
  else
    echo fail >"$OUT/${level}_function.result"
  fi
  echo "$((SECONDS - start))" >"$OUT/${level}_function.seconds"
}

rm -f "$OUT"/*.result
function_checks lme_slice &
slice_checks=$!
function_checks lme_top &
top_checks=$!

# flow at full size, through detailed routing and the GDS at both levels; a
# level goes as far as it gets, since each stage needs the last
THREADS=$FLOW_THREADS
step slice_place         make place-slice THREADS="$THREADS"
step slice_early         make early-slice THREADS="$THREADS"
step slice_floorplan     make check-slice
step slice_floorplan_bad make check-slice-fails
step slice_route         make final-slice THREADS="$THREADS"
step slice_routed        make check-routed-slice CHECK_THREADS="$THREADS"
step slice_routed_bad    make check-routed-fails CHECK_THREADS="$THREADS"
step slice_equivalence   make equiv-slice THREADS="$THREADS"
step slice_abstract      make abstract-slice THREADS="$THREADS"
step top_place           make place-top TOP_THREADS="$THREADS"
step top_early           make early-top TOP_THREADS="$THREADS"
step top_floorplan       make check-top
step top_floorplan_bad   make check-top-fails
step top_route           make final-top TOP_THREADS="$THREADS"
step top_routed          make check-routed-top CHECK_THREADS="$THREADS"
step top_equivalence     make equiv-top THREADS="$THREADS"
step own_checks          make checks-routed CHECK_THREADS="$THREADS"
step own_checks_bad      make checks-routed-fails CHECK_THREADS="$THREADS"

wait "$slice_checks" "$top_checks"
for level in lme_slice lme_top; do
  names+=("${level}_function")
  echo "=== ${level}_function: $(cat "$OUT/${level}_function.result") ($(cat "$OUT/${level}_function.seconds") s)"
  grep -E '^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF|^ +fail ' "$OUT/${level}_function.log" | sed 's/^/    | /'
done

passed=0
failed=0
for name in "${names[@]}"; do
  if [ "$(cat "$OUT/$name.result")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
