#!/bin/sh
# ============================================================================
# run.sh : self-test of the view derate fold on a made-up timing model
# ============================================================================
#
# Usage: tests/view_derate/run.sh   (VIEW_DERATE_BUILD=DIR, build/view_derate_selftest by default)

set -e
cd "$(dirname "$0")/../.."
out=${VIEW_DERATE_BUILD:-build/view_derate_selftest}
rm -rf "$out"
mkdir -p "$out"
python3 tests/view_derate/selftest.py "$out"
