#!/bin/sh
# ============================================================================
# run.sh : self-test of the budget view script on a made-up view and tables
# ============================================================================
#
# Usage: tests/budget_views/run.sh   (BUDGET_VIEWS_BUILD=DIR,
#        build/budget_views_selftest by default)

set -e
cd "$(dirname "$0")/../.."
out=${BUDGET_VIEWS_BUILD:-build/budget_views_selftest}
rm -rf "$out"
mkdir -p "$out"
python3 tests/budget_views/selftest.py "$out"
