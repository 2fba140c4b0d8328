#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : landing checks at full size, both levels
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "    ok ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    | /'
  fi
}

# sign-off verdicts: an exit status of 0 is PASS, OPEN or PARTIAL
verdict() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$THREADS" --out "$out" "$@"
  local status=$?
  grep -E '^SIGNOFF ' "$out"/*.log 2>/dev/null | tail -n 1
  return $status
}

# function checks
step slice_function verdict signoff/lme_slice.toml build/ci/signoff_slice --only lock,design,bench,mutants
step top_function   verdict signoff/lme_top.toml   build/ci/signoff_top   --only lock,design,bench,mutants

# flow at full size
step slice_place         make place-slice THREADS="$THREADS"
step slice_early         make early-slice THREADS="$THREADS"
step slice_floorplan     make check-slice
step slice_floorplan_bad make check-slice-fails
step slice_equivalence   make equiv-slice THREADS="$THREADS"
step slice_abstract      make abstract-slice THREADS="$THREADS"
step top_place           make place-top THREADS="$THREADS"
step top_early           make early-top THREADS="$THREADS"
step top_floorplan       make check-top
step top_floorplan_bad   make check-top-fails

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
