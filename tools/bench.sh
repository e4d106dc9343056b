#!/usr/bin/env bash
# Top-level bench in the simulator
set -euo pipefail
cd "$(dirname "$0")/.."

description=${1:?usage: tools/bench.sh DESIGN.json WORK [+test=NAME ...]}
work=${2:?usage: tools/bench.sh DESIGN.json WORK [+test=NAME ...]}
shift 2
python=${PYTHON:-python3}
seed=${BENCH_SEED:-1}
mkdir -p "$work"

# List the design and bench sources after the clock gate cell model
list=$work/bench.f
{
  echo "$PWD/tests/eb/ICGx2_ASAP7_75t_R.sv"
  "$python" - "$description" <<'EOF'
import json, os, sys
description = json.load(open(sys.argv[1]))
for name in description["files"] + description["bench"]["files"]:
    print(os.path.abspath(name))
EOF
} > "$list"
top=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$description")
seconds=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"].get("seconds", 60))' "$description")

# Take the runs named on the command line, or else every run of the description
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <("$python" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$description")
fi

# Judge each run by its closing verdict, because the simulator exits 0 after a bench that reports BENCH FAIL
passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  log=$work/$name.log
  start=$SECONDS
  status=0
  timeout "$seconds" tools/sim.sh "$top" "$list" --seed "$seed" "$run" > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "bench: $name PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    if [ "$status" -eq 124 ]; then
      reason="no verdict after $seconds s"
    elif [ -z "$verdict" ]; then
      reason="no verdict, exit $status: $(grep -m1 -iE 'error' "$log" || tail -1 "$log")"
    else
      reason=$(grep -m1 'ERROR' "$log" || echo "$verdict")
    fi
    echo "bench: $name FAIL ($reason), log $log"
  fi
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
