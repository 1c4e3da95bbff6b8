#!/usr/bin/env bash
# ============================================================================
# check_floorplan_selftest.sh : floorplan, utilization and Vt checks on broken copies
# ============================================================================
#
# Usage: scripts/check_floorplan_selftest.sh   (after make ci-flow)

set -u
cd "$(dirname "$0")/.."

level=vai_partition
out=build/checks
placed=${SELFTEST_DB:-build/$level/global_place.odb}
floorplan=${SELFTEST_FLOORPLAN_DB:-build/$level/floorplan.odb}
threads=${CHECK_THREADS:-2}
bad=$out/bad.odb
mkdir -p "$out"
rm -f "$out"/selftest_*.log

for file in "$placed" "$floorplan"; do
  if [ ! -f "$file" ]; then
    echo "SELFTEST FAIL: $file does not exist"
    exit 1
  fi
done

# Settings that claim stitched chains
stitched=$out/stitched_settings.tcl
echo "set scan_stitched 1" > "$stitched"

openroad_run() {
  local script=$1 log=$2
  shift 2
  env LEVEL=$level "$@" openroad -exit -no_splash -no_init -threads "$threads" "$script" > "$log" 2>&1
}

passed=0
failed=0

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each script is first run on the unchanged database. A case whose failing
# line is already there cannot show that its mutation is caught, so it fails.
baseline() {
  local script=$1 source=$2
  local log=$out/selftest_baseline_$(basename "$script" .tcl)_$(basename "$source" .odb).log
  if [ ! -f "$log" ]; then
    openroad_run "$script" "$log" CHECK_DB="$source" FLOORPLAN_DB="$floorplan"
    echo "baseline: $script on $source: $(grep -m 1 -E '^(CHECK|UTILIZATION|VT) ' "$log" || echo 'no verdict')" >&2
  fi
  echo "$log"
}

# run_case NAME MUTATION SOURCE SCRIPT EXPECT PATTERN [ENV...]
#   EXPECT is fail or pass, and PATTERN must appear in the script's output
run_case() {
  local name=$1 mutation=$2 source=$3 script=$4 expect=$5 pattern=$6
  shift 6
  local log=$out/selftest_$name.log verdict seen reason=""

  if ! openroad_run scripts/check_mutate.tcl $out/selftest_${name}_mutate.log \
       MUTATION="$mutation" SOURCE_DB="$source" BAD_DB="$bad"; then
    echo "FAIL  $name: the mutation did not run, see $out/selftest_${name}_mutate.log"
    failed=$((failed + 1))
    return
  fi
  openroad_run "$script" "$log" CHECK_DB="$bad" FLOORPLAN_DB="$floorplan" "$@"
  local status=$?
  seen=$(grep -m 1 -E -- "$pattern" "$log")

  verdict=FAIL
  if [ "$expect" = fail ]; then
    if grep -q -E -- "$pattern" "$(baseline "$script" "$source")"; then
      reason=", but the unchanged database fails the same way"
    elif [ $status -ne 0 ] && [ -n "$seen" ]; then
      verdict=PASS
    fi
  elif [ -n "$seen" ]; then
    verdict=PASS
  fi
  echo "$verdict  $name ($(grep -m 1 '^mutate:' $out/selftest_${name}_mutate.log | cut -c9-)): exit $status, ${seen:-expected line missing}$reason"
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

check=scripts/check_floorplan.tcl
run_case rotate    rotate    "$placed" $check fail '^FAIL  orientation '
run_case overlap   overlap   "$placed" $check fail '^FAIL  macros '
run_case halo      halo      "$placed" $check fail '^FAIL  keep-out '
run_case halo-movable halo-movable "$placed" $check fail '^FAIL  keep-out '
run_case pin-south pin-south "$placed" $check fail '^FAIL  pins '
run_case pin-swap  pin-swap  "$placed" $check fail '^FAIL  pin-groups '
run_case layer     layer     "$placed" $check fail '^FAIL  layers '
run_case wire-m6   wire-m6   "$placed" $check pass '^PASS  layers .* 1 routed nets'
run_case wire-m7   wire-m7   "$placed" $check fail '^FAIL  layers '
run_case strap-m7  strap-m7  "$placed" $check fail '^FAIL  layers '
run_case non-scan  non-scan  "$placed" $check fail '^FAIL  scan-flops '

# The top outline: the released one (2.78 to 1) with its pending row left
# out, a spine of 40 rows (3.99 to 1) without the row, and the same spine
# with the row, which must then go
run_case top-ratio        none "$placed" $check fail '^FAIL  top-outline ' CHECK_PENDING=
run_case top-ratio-good   none "$placed" $check pass '^PASS  top-outline .*3\.99[0-9] to 1' CHECK_PENDING= SPINE_ROWS=40
run_case top-ratio-listed none "$placed" $check fail '^FAIL  top-outline .*no longer fails' SPINE_ROWS=40

# Chains: open SI pins while the settings claim stitching, a good stitch,
# and one chain of every flop
run_case open-chains     none            "$placed" $check fail '^FAIL  scan-chains ' CHECK_SETTINGS="$stitched"
run_case stitch-balanced stitch-balanced "$placed" $check pass '^PASS  scan-chains ' CHECK_SETTINGS="$stitched"
run_case stitch-one      stitch-one      "$placed" $check fail '^FAIL  scan-chains ' CHECK_SETTINGS="$stitched"

# Utilization on a floorplan with a quarter of its logic cells removed
run_case thin-check thin "$floorplan" $check fail '^FAIL  utilization ' FLOORPLAN_DB="$bad"
run_case thin       thin "$floorplan" scripts/utilization.tcl fail '^UTILIZATION FAIL'

# Every logic cell that has an SLVT twin moved to it
run_case slvt slvt "$placed" scripts/vt_share.tcl fail '^VT FAIL'

echo "selftest: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS"
