#!/usr/bin/env bash
# Spare capture hold proof run
set -euo pipefail

if [ $# -ne 4 ] || { [ "$4" != pass ] && [ "$4" != fail ]; }; then
  echo "usage: $0 REFERENCE_RTL DESIGN_RTL WORK_FOLDER pass|fail" >&2
  exit 1
fi
reference=$(realpath "$1")
design=$(realpath "$2")
work=$(realpath -m "$3")
expect=$4
cd "$(dirname "$0")/../.."

# Run the proof on the two RTL folders
echo "capture proof: $design against $reference, expecting $expect"
mkdir -p "$(dirname "$work")"
start=$SECONDS
status=0
CAPTURE_REFERENCE=$reference CAPTURE_DESIGN=$design sby -f -d "$work" tests/capture_hold/capture_hold.sby \
  > "$work.log" 2>&1 || status=$?
grep -E "summary: +(successful|failed assertion|counterexample)|DONE" "$work.log" | sed 's/^.*\] /capture proof: /' || true
echo "capture proof: sby returned $status after $((SECONDS - start)) s, log in $work.log"

# Accept an unbounded proof, or a failed comparison of the repaired word from reset
# A failure of the internal comparisons alone, an error or an undecided proof is never accepted.
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "summary: successful proof by k-induction" "$work.log"; then
    echo "capture proof: PASS"
    exit 0
  fi
else
  if [ "$status" -eq 2 ] && grep -qE "summary: +failed assertion capture_hold.repaired_equal .* step [0-9]+" "$work.log"; then
    echo "capture proof: PASS, the repaired words differ after a reset, as they must with this input"
    exit 0
  fi
fi
echo "capture proof: FAIL"
exit 1
