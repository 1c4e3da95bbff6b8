#!/bin/sh
# ============================================================================
# flat_timing.sh : flat timing in both modes at SS and FF
# ============================================================================
#
# Usage: scripts/flat_timing.sh [STAGE]   (final by default, or place)

set -e
cd "$(dirname "$0")/.."

stage=${1:-final}
out=build/flat_timing/$stage
mkdir -p "$out"
export STAGE=$stage OUT=$out

fail() {
  echo "FLAT FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Placed netlists and estimated parasitics
# ----------------------------------------------------------------------------

if [ "$stage" = place ]; then
  for level in vai_partition vai_top; do
    for corner in ss ff; do
      log=$out/export_${level}_$corner.log
      SESSION=export LEVEL=$level CORNER=$corner \
        openroad -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > "$log" 2>&1 \
        || { grep -m 3 -E '^\[?ERROR|^Error' "$log"; fail "export of $level at $corner, see $log"; }
    done
  done
fi

# ----------------------------------------------------------------------------
# Budget and flat sessions, one corner each
# ----------------------------------------------------------------------------

failed=""
for mode in func shift; do
  for corner in ss ff; do
    for session in budget flat; do
      log=$out/${session}_${mode}_$corner.log
      SESSION=$session MODE=$mode CORNER=$corner \
        sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1 \
        || { grep -m 3 '^Error' "$log"; fail "$session session, $mode at $corner, see $log"; }
    done
    summary=$(grep '^flat_timing: flat worst' "$log")
    echo "$mode $corner: ${summary#flat_timing: }"
    grep -E "^flat_timing: [0-9]+ port slacks" "$log" | sed "s/^flat_timing:/$mode $corner:/"
    if echo "$summary" | grep -q -e '-[0-9]'; then
      failed="$failed $mode/$corner"
    fi
  done
done

[ -z "$failed" ] || fail "negative flat slack in$failed, tables in $out"
echo "FLAT PASS: no negative flat slack in either mode at SS and FF, tables in $out"
