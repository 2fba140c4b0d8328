#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_kit.sh : variant kit against the kit update
# -----------------------------------------------------------------------------

set -uo pipefail

# Cell patterns pass through unquoted expansions.
set -f

mode=$1
here=$(cd "$(dirname "$0")" && pwd)
checker="python3 $here/check_kit.py"

# One extraction session per level, side by side, one thread each
extract() {
  local rules=$1 folder=$2
  for level in slice top; do
    if [[ $level == slice ]]; then def=$SLICE_DEF; lefs=$SLICE_LEFS; else def=$TOP_DEF; lefs=$TOP_LEFS; fi
    THREADS=1 LEFS="$lefs" DEF=$def RULES=$rules NETS=$STOCK/${level}_nets.txt CAPS=$folder/${level}.caps \
      openroad -no_init -no_splash -exit "$here/kit_extract.tcl" > "$folder/${level}_extract.log" 2>&1 &
  done
  wait
}

# =============================================================================
# Stock extraction
# =============================================================================

if [[ $mode == stock ]]; then
  STOCK=$2
  mkdir -p "$STOCK"
  $checker pick --def-file "$SLICE_DEF" --layers $SLICE_LAYERS --out "$STOCK/slice_nets.txt" || exit 1
  $checker pick --def-file "$TOP_DEF" --layers $TOP_LAYERS --out "$STOCK/top_nets.txt" || exit 1
  extract "$KIT_DIR/rcx_patterns.rules" "$STOCK"
  for level in slice top; do
    [[ -s $STOCK/$level.caps ]] || { tail -5 "$STOCK/${level}_extract.log"; exit 1; }
  done
  exit 0
fi

# =============================================================================
# Variant
# =============================================================================

variant=$2
STOCK=$3
out=$4
mkdir -p "$out"
status=0

echo "== layer RC and extraction rules"
$checker rules --stock-setrc "$KIT_DIR/setRC.tcl" --variant-setrc "$variant/setRC.tcl" \
  --stock-rules "$KIT_DIR/rcx_patterns.rules" --variant-rules "$variant/rcx_patterns.rules" \
  --metals $METALS --scale "$SCALE" || status=1

echo "== banned cells"
$checker liberty --stock $STOCK_LIBS --variant $(find "$variant/lib" -name '*.lib*' | sort) \
  --banned $BANNED --flow-list "slice:$SLICE_LIST" --flow-list "top:$TOP_LIST" || status=1

echo "== extracted nets"
extract "$variant/rcx_patterns.rules" "$out"
for level in slice top; do
  $checker caps --nets "$STOCK/${level}_nets.txt" --stock-caps "$STOCK/$level.caps" \
    --variant-caps "$out/$level.caps" --metals $METALS --scale "$SCALE" --tolerance "$TOLERANCE" || status=1
done

if [[ $status != 0 ]]; then
  echo "variant kit $variant: FAIL"
  exit 1
fi
echo "variant kit $variant: PASS"
