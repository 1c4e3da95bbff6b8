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
echo "HANDOFF PASS: $out"
