#!/bin/sh
# ============================================================================
# run.sh : self-test of the rebudget script on made-up flat tables
# ============================================================================
#
# Usage: tests/rebudget/run.sh   (REBUDGET_BUILD=DIR, build/rebudget_selftest
#        by default)

set -e
cd "$(dirname "$0")/../.."
out=${REBUDGET_BUILD:-build/rebudget_selftest}
rm -rf "$out"
mkdir -p "$out"
python3 tests/rebudget/selftest.py "$out"
