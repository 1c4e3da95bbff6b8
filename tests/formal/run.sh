#!/bin/sh
# ============================================================================
# run.sh : proof that the ingress unit's skid registers match their
#          reference form
# ============================================================================
#
# Usage: tests/formal/run.sh            prove the design against the reference
#        tests/formal/run.sh --broken   the same proof on a design whose skid
#                                       registers load on every edge, which
#                                       must fail
#
# The reference is written here from rtl/vai_ingress.sv: each skid register's
# load condition "!X_skid_valid" becomes "X_accept & ~X_main_free", the
# form that loads only on an edge that accepts while the main register stays
# occupied. A run that does not end in a proof (a failed, unknown or
# timed-out engine) fails.

set -u
cd "$(dirname "$0")/../.."

build=${FORMAL_BUILD:-build/formal}
mode=proof
[ "${1:-}" = "--broken" ] && mode=broken
rm -rf "$build/$mode"
mkdir -p "$build/$mode"
work=$build/$mode

conditions=0
for port in prim vtx pix; do
  conditions=$((conditions + $(grep -c "if (!${port}_skid_valid) begin" rtl/vai_ingress.sv)))
done
if [ "$conditions" -ne 3 ]; then
  echo "FORMAL FAIL: rtl/vai_ingress.sv has $conditions of the 3 skid load conditions"
  exit 1
fi

sed -e 's/^module vai_ingress /module vai_ingress_ref /' \
    -e 's/if (!\([a-z]*\)_skid_valid) begin/if (\1_accept \& ~\1_main_free) begin/' \
    rtl/vai_ingress.sv > "$work/vai_ingress_ref.sv"
if [ "$mode" = broken ]; then
  sed -e 's/if (!\([a-z]*\)_skid_valid) begin/if (1'"'"'b1) begin/' rtl/vai_ingress.sv > "$work/vai_ingress.sv"
else
  cp rtl/vai_ingress.sv "$work/vai_ingress.sv"
fi
cp tests/formal/ingress_skid_miter.sv tests/formal/ingress_skid.sby "$work/"

(cd "$work" && timeout 1200 sby -f ingress_skid.sby > sby.log 2>&1)
status=$?
result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | sed 's/DONE (//')
echo "formal: sby exit $status, result ${result:-none} ($work/sby.log)"

if [ "$mode" = broken ]; then
  if [ "$result" = FAIL ]; then
    echo "FORMAL PASS: the broken skid load is caught"
    exit 0
  fi
  echo "FORMAL FAIL: the broken skid load was not caught"
  exit 1
fi
if [ "$status" -eq 0 ] && [ "$result" = PASS ]; then
  echo "FORMAL PASS: the skid registers match their reference form"
  exit 0
fi
echo "FORMAL FAIL: no proof"
exit 1
