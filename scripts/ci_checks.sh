#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-10}
mkdir -p build/ci

# function checks beside the flow
signoff run signoff/tpf.toml --only lock,design,bench,mutants,coverage -j 5 --out build/signoff/function \
  > build/ci/function.log 2>&1 &
function_job=$!

# the extra bench runs, which the bench check leaves to mutants and coverage
python3 scripts/regress.py --src . --out build/ci/directed --jobs 2 --directed --table build/ci/directed/table.rst \
  --title "Directed runs" > build/ci/directed.log 2>&1 &
directed_job=$!

make place TPF_THREADS=$threads > build/ci/flow.log 2>&1 || { tail -40 build/ci/flow.log; wait $function_job $directed_job || true; exit 1; }

signoff run signoff/tpf.toml --early build/tpf/placed.odb -j 4 --out build/signoff/early \
  > build/ci/early.log 2>&1 || { tail -40 build/ci/early.log; wait $function_job $directed_job || true; exit 1; }
tail -3 build/ci/early.log

make floorplan-check > build/ci/floorplan.log 2>&1 || { tail -40 build/ci/floorplan.log; wait $function_job $directed_job || true; exit 1; }
tail -3 build/ci/floorplan.log

make floorplan-cases > build/ci/floorplan_cases.log 2>&1 || { tail -40 build/ci/floorplan_cases.log; wait $function_job $directed_job || true; exit 1; }
tail -1 build/ci/floorplan_cases.log

status=0
wait $function_job || status=$?
tail -25 build/ci/function.log
wait $directed_job || status=$?
cat build/ci/directed.log
exit $status
