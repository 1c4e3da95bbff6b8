#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of both levels
# ============================================================================
#
# Usage: scripts/handoff.sh   (make handoff, after both levels' views)

set -eu
cd "$(dirname "$0")/.."

out=build/handoff
rm -rf "$out"

for level in vai_partition vai_top; do
  mkdir -p "$out/$level"
  files="build/$level/final.gds build/$level/final.v build/$level/views/$level.lef"
  for code in SS FF TT; do
    files="$files build/$level/views/${level}_$code.lib"
  done
  for corner in ss ff tt; do
    files="$files build/$level/${level}_$corner.spef"
  done
  files="$files constraints/${level}_func.sdc constraints/${level}_shift.sdc"

  for file in $files; do
    if [ ! -s "$file" ]; then
      echo "HANDOFF FAIL: $file is missing or empty"
      exit 1
    fi
    name=$(basename "$file")
    case "$name" in
      final.gds) name=$level.gds ;;
      final.v)   name=$level.v ;;
    esac
    cp "$file" "$out/$level/$name"
  done
  (cd "$out/$level" && sha256sum -- * > SHA256SUMS)
  echo "handoff: $level, $(($(wc -l < "$out/$level/SHA256SUMS"))) files in $out/$level"
done
# Partition constraint set before and after its rebudget, the rebudget's
# table, the final flat run's tables and worst paths, the per-instance
# slack table and the budget views
mkdir -p "$out/budget"
files="runs/rebudget/before/vai_partition_func.sdc runs/rebudget/before/vai_partition_shift.sdc"
files="$files runs/rebudget/before/vai_partition.budget.toml runs/rebudget/rebudget.txt"
files="$files runs/rebudget/per_instance.txt"
for file in $files; do
  if [ ! -s "$file" ]; then
    echo "HANDOFF FAIL: $file is missing or empty"
    exit 1
  fi
done
cp runs/rebudget/before/vai_partition_func.sdc "$out/budget/before_vai_partition_func.sdc"
cp runs/rebudget/before/vai_partition_shift.sdc "$out/budget/before_vai_partition_shift.sdc"
cp runs/rebudget/before/vai_partition.budget.toml "$out/budget/before_vai_partition.budget.toml"
cp runs/rebudget/rebudget.txt "$out/budget/rebudget.txt"
cp runs/rebudget/per_instance.txt "$out/budget/per_instance.txt"
cp signoff/vai_partition.budget.toml "$out/budget/vai_partition.budget.toml"
for mode in func shift; do
  for corner in ss ff; do
    for file in build/flat_timing/final/flat_${mode}_$corner.txt build/flat_timing/final/paths_${mode}_$corner.rpt; do
      if [ ! -s "$file" ]; then
        echo "HANDOFF FAIL: $file is missing or empty, run scripts/flat_timing.sh final"
        exit 1
      fi
      cp "$file" "$out/budget/"
    done
  done
done
# The committed per-instance table must be the one these flat tables give,
# apart from its first line, which names the run
check=$(mktemp)
trap 'rm -f "$check"' EXIT
if ! message=$(python3 scripts/slack_table.py build/flat_timing/final check "$check"); then
  echo "HANDOFF FAIL: $message"
  exit 1
fi
if ! tail -n +2 "$check" | cmp -s - <(tail -n +2 runs/rebudget/per_instance.txt); then
  echo "HANDOFF FAIL: runs/rebudget/per_instance.txt is not the table of build/flat_timing/final, run scripts/slack_table.py"
  exit 1
fi

# The budget views that the top's tree and routing stages repaired against
for file in vai_partition_SS.lib vai_partition_FF.lib budget_offsets.txt; do
  if [ ! -s "build/vai_partition/budget/$file" ]; then
    echo "HANDOFF FAIL: build/vai_partition/budget/$file is missing or empty, run make LEVEL=vai_partition budget"
    exit 1
  fi
done
cp build/vai_partition/budget/vai_partition_SS.lib "$out/budget/budget_vai_partition_SS.lib"
cp build/vai_partition/budget/vai_partition_FF.lib "$out/budget/budget_vai_partition_FF.lib"
cp build/vai_partition/budget/budget_offsets.txt "$out/budget/budget_offsets.txt"
(cd "$out/budget" && sha256sum -- * > SHA256SUMS)
echo "handoff: budget, $(($(wc -l < "$out/budget/SHA256SUMS"))) files in $out/budget"
echo "HANDOFF PASS: $out"
