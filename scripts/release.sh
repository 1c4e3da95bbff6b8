#!/usr/bin/env bash
# ============================================================================
# release.sh : sign-off and own target checks of both levels
# ============================================================================
#
# Usage: scripts/release.sh   (make signoff, after both levels are built)
#        SIGNOFF_ARGS="--record" adds the run to runs/signoff.csv
#        RELEASE_SIGNOFF="vai_top" leaves out the partition's sign-off, for
#        a partition whose run in build/signoff_runs/release_vai_partition
#        was made on the same build

set -u
cd "$(dirname "$0")/.."

out=build/release
jobs=${RELEASE_JOBS:-8}
release_name=${RELEASE_NAME:-release 1.1}
mkdir -p "$out"
rm -f "$out"/*.status

# step NAME MINUTES COMMAND...
step() {
  local name=$1 minutes=$2
  shift 2
  local log=$out/$name.log began status result=PASS
  began=$(date +%s)
  echo "release: $name started"
  timeout --kill-after=60 "${minutes}m" "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    result=TIMEOUT
  elif [ $status -ne 0 ]; then
    result=FAIL
  fi
  echo "$result $(( $(date +%s) - began )) $log" > "$out/$name.status"
  echo "release: $name $result"
}

openroad_step() {
  local name=$1 script=$2
  shift 2
  step "$name" 20 env "$@" openroad -exit -no_splash -no_init -threads 4 "$script"
}

# Sign-off runs
# The top's run reads the partition's report, and the project's own checks
# below run beside the top's run
signoff_step() {
  # shellcheck disable=SC2086
  step "signoff_$1" 240 signoff run "signoff/$1.toml" -j "$jobs" \
    --out "build/signoff_runs/release_$1" ${SIGNOFF_ARGS:-}
}
levels=${RELEASE_SIGNOFF:-vai_partition vai_top}
case " $levels " in
  *" vai_partition "*) signoff_step vai_partition ;;
esac
top_signoff=
case " $levels " in
  *" vai_top "*) signoff_step vai_top & top_signoff=$! ;;
esac

# Targets that the sign-off command does not measure
for level in vai_partition vai_top; do
  openroad_step "floorplan_$level" scripts/check_floorplan.tcl LEVEL=$level STAGE=final
  openroad_step "vt_$level" scripts/vt_share.tcl LEVEL=$level STAGE=final
  step "scan_$level" 30 tests/scan/run.sh $level final
  step "xprop_$level" 30 tests/xprop/run.sh $level build/$level/final.v
done
openroad_step utilization scripts/utilization.tcl LEVEL=vai_partition
# The partition input transitions are a bar at the views' T; the bar is
# also run at 1 ps, where it must fail
openroad_step input_transitions scripts/input_transitions.tcl LEVEL=vai_top STAGE=final \
  OUT=$out/partition_input_transitions.txt
step input_transitions_selftest 20 sh -c "if env LEVEL=vai_top STAGE=final OUT=$out/transitions_at_1ps.txt LIMIT=1 \
    openroad -exit -no_splash -no_init -threads 4 scripts/input_transitions.tcl > $out/transitions_at_1ps.out 2>&1; then \
    echo 'TRANSITIONS SELFTEST FAIL: the bar passed at 1 ps'; exit 1; fi; \
  grep '^TRANSITIONS FAIL: [0-9]* partition input pins above T = 1 ps' $out/transitions_at_1ps.out \
  && echo 'TRANSITIONS SELFTEST PASS'"
openroad_step spine_cuts scripts/spine_cuts.tcl CUT_DB=build/vai_top/final.odb CUT_REPORT=$out/spine_cuts.txt
openroad_step spine_utilization scripts/spine_utilization.tcl LEVEL=vai_top STAGE=final \
  OUT=$out/spine_utilization.txt
step latency 20 env LATENCY_BUILD=$out/latency tests/latency/run.sh
step flat_timing 60 scripts/flat_timing.sh final
step slack_table 5 python3 scripts/slack_table.py build/flat_timing/final "final flat run of $release_name" \
  "$out/per_instance.txt"
step slack_table_selftest 5 env SLACK_TABLE_BUILD=$out/slack_table_selftest tests/slack_table/run.sh
step flat_paths 5 python3 scripts/flat_paths.py build/flat_timing/final "final flat run of $release_name" \
  "$out/flat_paths.txt"

# Partition drop fed where the top's M7 straps land. The committed feed
# configurations must match the landings of the database under sign-off.
feed=$out/feed
mkdir -p "$feed"
step partition_feed 20 sh -c "STAGE=final OUT_DIR=$feed openroad -no_init -no_splash -exit scripts/partition_feed.tcl \
  && cmp signoff/vai_partition_fed_west.toml $feed/vai_partition_fed_west.toml \
  && cmp signoff/vai_partition_fed_east.toml $feed/vai_partition_fed_east.toml"
for column in west east; do
  step "ir_fed_$column" 60 signoff run "signoff/vai_partition_fed_$column.toml" --only ir -j 4 \
    --out "build/signoff_runs/release_vai_partition_fed_$column"
done
if [ -n "$top_signoff" ]; then
  wait "$top_signoff"
fi

# Drop of both levels, per rail
step ir_sum 5 python3 scripts/ir_sum.py --top build/signoff_runs/release_vai_top \
  --fed build/signoff_runs/release_vai_partition_fed_west/report.json \
        build/signoff_runs/release_vai_partition_fed_east/report.json \
  --liberty build/vai_partition/views/vai_partition_TT.lib --limits signoff/vai_partition.limits.toml \
  --out "$out/ir_sum.txt"

# Summary
passed=0
failed=0
echo
printf "%-24s %-8s %8s  %s\n" step result seconds log
for status in "$out"/*.status; do
  read -r result seconds log < "$status"
  printf "%-24s %-8s %8s  %s\n" "$(basename "$status" .status)" "$result" "$seconds" "$log"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo
grep -H -E '^(SIGNOFF |CHECK |LATENCY |SCAN |XPROP |FLAT |REBUDGET |UTILIZATION |VT |IRSUM |feed: |TRANSITIONS |SPINE |SPINE UTILIZATION )' "$out"/*.log 2>/dev/null \
  | sed -E 's|^[^:]*/([a-z_]+)\.log:|  \1: |'
echo "release: $passed passed, $failed failed"
[ $failed -eq 0 ]
