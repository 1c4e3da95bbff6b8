#!/bin/sh
# ============================================================================
# run.sh : four-state reset simulation of a level's netlist
# ============================================================================
#
# Usage: tests/xprop/run.sh [--break PORT] LEVEL [NETLIST]
#        (vai_partition or vai_top, build/LEVEL/synth.v by default; the top
#        takes the partition netlist of the same name from build/vai_partition,
#        or XPROP_PARTITION. With --break the flop that drives PORT has its
#        reset cut, and the run must fail.)

set -e
cd "$(dirname "$0")/../.."

broken_port=""
if [ "${1:-}" = --break ]; then
  broken_port=${2:?usage: tests/xprop/run.sh [--break PORT] LEVEL [NETLIST]}
  shift 2
fi
level=${1:?usage: tests/xprop/run.sh [--break PORT] LEVEL [NETLIST]}
netlist=${2:-build/$level/synth.v}
build=build/xprop/$level
[ -n "$broken_port" ] && build=$build/broken
mkdir -p "$build"

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

case "$level" in
  vai_partition) partition="" ;;
  vai_top)       partition=${XPROP_PARTITION:-build/vai_partition/$(basename "$netlist")} ;;
  *)             fail "unknown level $level" ;;
esac

for file in $netlist $partition; do
  [ -s "$file" ] || fail "no netlist $file"
done
if [ -n "$partition" ] && grep -q '^ *module  *vai_partition *(' "$netlist"; then
  fail "$netlist holds its own vai_partition module"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships the regular-Vt models alone. The other flavours have the same
# functions, so each gets a copy under its own cell names.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [ -f "$models/asap7sc7p5t_$file.v" ] || fail "no cell model $models/asap7sc7p5t_$file.v"
done
flavours=$(cat $netlist $partition | grep -o '_ASAP7_75t_[A-Z]*\b' | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavours" ] || fail "$netlist has no ASAP7 cell"
cells=""
for flavour in $flavours; do
  cat "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$build/cells_$flavour.v"
  cells="$cells $build/cells_$flavour.v"
done

# ----------------------------------------------------------------------------
# Reset-cut copy
# ----------------------------------------------------------------------------

if [ -n "$broken_port" ]; then
  libraries=""
  for flavour in $flavours; do
    case $flavour in
      L)  vt=LVT ;;
      R)  vt=RVT ;;
      SL) vt=SLVT ;;
      *)  fail "unknown cell flavour $flavour" ;;
    esac
    for kind in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*; do
        [ -f "$lib" ] || fail "no $kind $vt Liberty"
        libraries="$libraries read_liberty -lib $lib;"
      done
    done
  done
  stubs="read_verilog -sv -lib tb/macros/fakeram7_256x32.sv tb/macros/fakeregfile_64x64.sv;"
  [ -n "$partition" ] && stubs="$stubs read_verilog -lib $partition;"
  yosys -q -p "$libraries $stubs read_verilog $netlist; hierarchy -top $level; flatten;
               write_json $build/flat.json" > "$build/flat.log" 2>&1 \
    || fail "flat copy of $netlist, see $build/flat.log"
  python3 tests/xprop/break_reset.py "$build/flat.json" "$build/broken.json" $level "$broken_port" \
    || fail "no reset-cut copy of $netlist"
  yosys -q -p "read_json $build/broken.json; write_verilog -noattr -noexpr $build/$level.v" \
    > "$build/broken.log" 2>&1 || fail "no Verilog of the reset-cut copy, see $build/broken.log"
  netlist=$build/$level.v
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

started=$(date +%s)
if ! iverilog -g2012 -s ${level}_tb -o "$build/sim.vvp" $cells $netlist $partition \
     tb/macros/fakeram7_256x32.sv tb/macros/fakeregfile_64x64.sv \
     tests/xprop/${level}_tb.sv > "$build/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/build.log" | head -n 5
  fail "the simulation does not build, see $build/build.log"
fi
built=$(date +%s)
seconds=${XPROP_SECONDS:-600}
status=0
timeout "$seconds" vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1 || status=$?
echo "xprop: $level on $netlist${partition:+ with $partition}, built in $((built - started)) s, run in $(($(date +%s) - built)) s"
[ $status -eq 124 ] && fail "the simulation ran past $seconds s"
grep -E '^(xprop|XPROP)' "$build/sim.log" || tail -n 5 "$build/sim.log"
grep -q '^XPROP PASS' "$build/sim.log"
