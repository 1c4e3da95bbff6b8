#!/bin/sh
# ============================================================================
# run.sh : self-test of the summed drop check on made-up runs
# ============================================================================
#
# Usage: tests/ir_sum/run.sh   (IR_SUM_BUILD=DIR, build/ir_sum_selftest by default)

set -e
cd "$(dirname "$0")/../.."
out=${IR_SUM_BUILD:-build/ir_sum_selftest}
rm -rf "$out"
mkdir -p "$out"
python3 tests/ir_sum/selftest.py "$out"
