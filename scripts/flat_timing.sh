#!/bin/sh
# ============================================================================
# flat_timing.sh : flat timing in both modes at SS and FF
# ============================================================================
#
# Usage: scripts/flat_timing.sh [STAGE] [rebudget]   (final by default, or place)
#        (OUT=DIR replaces build/flat_timing/STAGE. With rebudget, the
#        partition constraints and their sign-off port budgets are
#        rebudgeted from the tables of an earlier run of the same STAGE into
#        OUT/rebudget, and the constraints are timed there again.)

set -e
cd "$(dirname "$0")/.."

stage=${1:-final}
action=${2:-}
out=${OUT:-build/flat_timing/$stage}
case "$stage/$action" in
  final/ | place/ | final/rebudget | place/rebudget) ;;
  *) echo "usage: $0 [final|place] [rebudget]"; exit 2 ;;
esac
mkdir -p "$out"
export STAGE=$stage

fail() {
  echo "FLAT FAIL: $*"
  exit 1
}

# Budget and flat sessions, one corner each, tables and logs in $1
sessions() {
  failed=""
  for mode in func shift; do
    for corner in ss ff; do
      if [ "$stage" = place ]; then
        export PARTITION_NETLIST=$out/vai_partition.v PARTITION_SPEF=$out/vai_partition_$corner.spef
        export TOP_NETLIST=$out/vai_top.v TOP_SPEF=$out/vai_top_$corner.spef
      fi
      paths=$1/paths_${mode}_$corner.rpt
      rm -f "$paths"
      for session in budget flat; do
        log=$1/${session}_${mode}_$corner.log
        SESSION=$session MODE=$mode CORNER=$corner OUT=$1 \
          sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1 \
          || { grep -m 3 '^Error' "$log"; fail "$session session, $mode at $corner, see $log"; }
      done
      [ -s "$paths" ] || fail "no worst paths in $paths, see $log"
      summary=$(grep '^flat_timing: flat worst' "$log" || true)
      [ -n "$summary" ] || fail "no flat worst slack in $log"
      echo "$mode $corner: ${summary#flat_timing: }"
      grep -E "^flat_timing: (top port paths|[0-9]+ port slacks)" "$log" | sed "s/^flat_timing:/$mode $corner:/"
      if echo "$summary" | grep -q -e '-[0-9]'; then
        failed="$failed $mode/$corner"
      fi
    done
  done
}

# ----------------------------------------------------------------------------
# Rebudget from this stage's tables
# ----------------------------------------------------------------------------

if [ "$action" = rebudget ]; then
  rebudget=$out/rebudget
  status=0
  python3 scripts/rebudget.py write "$out" "$rebudget" || status=$?
  for file in vai_partition_func.sdc vai_partition_shift.sdc vai_partition.budget.toml rebudget.txt; do
    [ -s "$rebudget/$file" ] || fail "no $rebudget/$file"
  done
  [ "$status" -eq 0 ] || fail "rebudget from the tables in $out, see $rebudget/rebudget.txt"

  export PARTITION_SDC_DIR=$rebudget
  sessions "$rebudget"
  python3 scripts/rebudget.py check "$rebudget" || fail "rebudgeted constraints, tables in $rebudget"
  exit 0
fi

# ----------------------------------------------------------------------------
# Placed netlists and estimated parasitics
# ----------------------------------------------------------------------------

if [ "$stage" = place ]; then
  for level in vai_partition vai_top; do
    for corner in ss ff; do
      log=$out/export_${level}_$corner.log
      SESSION=export LEVEL=$level CORNER=$corner OUT=$out \
        openroad -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > "$log" 2>&1 \
        || { grep -m 3 -E '^\[?ERROR|^Error' "$log"; fail "export of $level at $corner, see $log"; }
    done
  done
fi

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

sessions "$out"
[ -z "$failed" ] || fail "negative flat slack on internal paths in$failed, tables in $out"

# The final run also holds every partition port of the four instances to
# the constraint set's budget
if [ "$stage" = final ]; then
  python3 scripts/rebudget.py check "$out" || fail "flat port slack below the partition budget, tables in $out"
fi
echo "FLAT PASS: no negative flat slack on internal paths in either mode at SS and FF, tables in $out"
