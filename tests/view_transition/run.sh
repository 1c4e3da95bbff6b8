#!/bin/sh
# ============================================================================
# run.sh : self-test of the view transition merge on made-up timing models
# ============================================================================
#
# Usage: tests/view_transition/run.sh   (VIEW_TRANSITION_BUILD=DIR, build/view_transition_selftest by default)

set -e
cd "$(dirname "$0")/../.."
out=${VIEW_TRANSITION_BUILD:-build/view_transition_selftest}
rm -rf "$out"
mkdir -p "$out"
python3 tests/view_transition/selftest.py "$out"
