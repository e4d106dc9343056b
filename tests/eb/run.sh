#!/usr/bin/env bash
# Elastic buffer unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

# Take the simulator command from the caller, since tools/ names it
: "${SIMULATOR:?set SIMULATOR to the simulator command (see tools/)}"

# Set the module skew to EB_DEPTH - MARGIN words
margin=${MARGIN:-4}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sources=(
  "$PWD/rtl/xdb_pkg.sv"
  "$PWD/rtl/xdb_clock_gate.sv"
  "$PWD/tests/eb/ICGx2_ASAP7_75t_R.sv"
  "$PWD/rtl/xdb_eb_store.sv"
  "$PWD/tests/eb/eb_case.sv"
  "$PWD/tests/eb/eb_tb.sv"
)

# Run depths 6, 8 and 12 at +300, 0 and -300 ppm over ten phases each
echo "eb: depths 6, 8 and 12, module skew EB_DEPTH - $margin words"
(cd "$work" && $SIMULATOR "${sources[@]}" --top eb_tb "+margin=$margin" "$@") | tee "$work/eb.log" | grep '^eb:'

if grep -q '^eb: PASS' "$work/eb.log"; then
  exit 0
fi
grep -q '^eb: FAIL' "$work/eb.log" || echo "eb: FAIL, the simulation gave no result"
exit 1
