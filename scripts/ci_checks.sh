#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-10}
mkdir -p build/ci

# function checks beside the flow
signoff run signoff/tpf.toml --only lock,design,bench,mutants,coverage -j 5 --out build/signoff/function \
  > build/ci/function.log 2>&1 &
function_job=$!

make place TPF_THREADS=$threads > build/ci/flow.log 2>&1 || { tail -40 build/ci/flow.log; wait $function_job || true; exit 1; }

signoff run signoff/tpf.toml --early build/tpf/placed.odb -j 4 --out build/signoff/early \
  > build/ci/early.log 2>&1 || { tail -40 build/ci/early.log; wait $function_job || true; exit 1; }
tail -3 build/ci/early.log

make floorplan-check > build/ci/floorplan.log 2>&1 || { tail -40 build/ci/floorplan.log; wait $function_job || true; exit 1; }
tail -3 build/ci/floorplan.log

status=0
wait $function_job || status=$?
tail -25 build/ci/function.log
exit $status
