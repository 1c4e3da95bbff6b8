#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
#
# Usage: scripts/ci.sh   (make ci)

set -u
cd "$(dirname "$0")/.."

out=build/ci
jobs=${CI_JOBS:-2}

mkdir -p "$out"
rm -f "$out"/*.status
start=$(date +%s)

# step NAME MINUTES COMMAND...: run one step under a time limit, log it,
# and leave its status and time in build/ci/NAME.status
step() {
  local name=$1 minutes=$2
  shift 2
  local log=$out/$name.log began status
  began=$(date +%s)
  echo "ci: $name started"
  timeout --kill-after=60 "${minutes}m" "$@" > "$log" 2>&1
  status=$?
  local result=PASS
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    result=TIMEOUT
  elif [ $status -ne 0 ]; then
    result=FAIL
  elif [ "${1:-} ${2:-}" = "signoff run" ]; then
    # A run with --only or --early ends PARTIAL at best, and no check in it
    # may fail
    if ! grep -E '^SIGNOFF ' "$log" | tail -n 1 | grep -q -E '^SIGNOFF (PARTIAL|PASS|OPEN)' ||
       grep -q -E '^FAIL ' "$log"; then
      result=FAIL
    fi
  fi
  echo "$result $(( $(date +%s) - began )) $log" > "$out/$name.status"
  echo "ci: $name $result"
  [ $result = PASS ]
}

skip() {
  echo "SKIP 0 $2" > "$out/$1.status"
  echo "ci: $1 not run, $2"
}

openroad_step() {
  local name=$1 script=$2
  shift 2
  step "$name" 10 env "$@" openroad -exit -no_splash -no_init -threads "$jobs" "$script"
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants of both levels, then
# latency and the ingress skid proof
# ----------------------------------------------------------------------------

function_lane() {
  step part_func 40 signoff run signoff/vai_partition.toml \
    --only lock,design,bench,coverage,mutants -j "$jobs" --out $out/part_func
  step top_func 60 signoff run signoff/vai_top.toml \
    --only lock,design,bench,coverage,mutants -j "$jobs" --out $out/top_func
  step latency 20 env LATENCY_BUILD=$out/latency tests/latency/run.sh
  step formal 20 env FORMAL_BUILD=$out/formal tests/formal/run.sh
  step formal_broken 20 env FORMAL_BUILD=$out/formal tests/formal/run.sh --broken
  step rebudget 5 env REBUDGET_BUILD=$out/rebudget tests/rebudget/run.sh
  step budget_views 5 env BUDGET_VIEWS_BUILD=$out/budget_views tests/budget_views/run.sh
  step ir_sum 5 env IR_SUM_BUILD=$out/ir_sum tests/ir_sum/run.sh
  step view_transition 5 env VIEW_TRANSITION_BUILD=$out/view_transition tests/view_transition/run.sh
  step view_derate 5 env VIEW_DERATE_BUILD=$out/view_derate tests/view_derate/run.sh
}

# ----------------------------------------------------------------------------
# Partition flow through global placement, its targets and early sign-off
# ----------------------------------------------------------------------------

partition_lane() {
  local dependents="part_check part_util part_vt part_early selftest"
  if ! step part_flow 90 make LEVEL=vai_partition ci-flow; then
    for name in $dependents; do
      skip $name "the partition flow failed"
    done
    return
  fi
  openroad_step part_check scripts/check_floorplan.tcl LEVEL=vai_partition STAGE=global_place
  openroad_step part_util scripts/utilization.tcl LEVEL=vai_partition
  openroad_step part_vt scripts/vt_share.tcl LEVEL=vai_partition STAGE=global_place
  step part_early 30 signoff run signoff/vai_partition.toml \
    --early build/vai_partition/global_place.odb -j "$jobs" --out $out/part_early
  step selftest 30 env CHECK_THREADS="$jobs" scripts/check_floorplan_selftest.sh
}

# ----------------------------------------------------------------------------
# Top netlist and its early sign-off
# ----------------------------------------------------------------------------

top_lane() {
  if ! step top_synth 60 make LEVEL=vai_top synth; then
    skip top_early "the top synthesis failed"
    return
  fi
  step top_early 40 signoff run signoff/vai_top.toml \
    --early build/vai_top/synth.v -j "$jobs" --out $out/top_early
}

# ----------------------------------------------------------------------------
# Run the lanes side by side
# ----------------------------------------------------------------------------

function_lane &
partition_lane &
top_lane &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

steps="part_func top_func latency formal formal_broken rebudget budget_views ir_sum view_transition view_derate part_flow part_check part_util part_vt part_early selftest top_synth top_early"
passed=0
failed=0
echo
printf "%-12s %-8s %8s  %s\n" step result seconds log
for name in $steps; do
  if [ -f "$out/$name.status" ]; then
    read -r result seconds log < "$out/$name.status"
  else
    result=FAIL seconds=0 log="no status"
  fi
  printf "%-12s %-8s %8s  %s\n" "$name" "$result" "$seconds" "$log"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo
grep -H -E '^(SIGNOFF |figures:|LATENCY |FORMAL |FIGURE (utilization_pct|slvt_share_pct|latency)|CHECK |SELFTEST |UTILIZATION |VT )' \
  $out/*.log 2>/dev/null | sed -E 's|^[^:]*/([a-z_]+)\.log:|  \1: |'
echo
echo "ci: $(( $(date +%s) - start )) s"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
