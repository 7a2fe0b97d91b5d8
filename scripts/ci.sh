#!/bin/bash
# Every landing: model tests, sign-off of the function, the flow through
# global placement and scan stitching, sign-off's early checks and the
# floorplan check on that database.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - started)) s"
    fi
}

step model python3 -m pytest -q tests/test_model.py

# The sign-off of the function reads only the RTL and the bench, so it runs
# beside the flow; its log is printed when it ends.
mkdir -p build/signoff
function_checks() {
    signoff run signoff/nce.toml --only "${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j "$THREADS" --out build/signoff/ci-function
}
function_checks > build/signoff/ci-function.log 2>&1 &
function_pid=$!

step place make THREADS="$THREADS" stitch
step early signoff run signoff/nce.toml --early build/flow/stitch.odb -j "$THREADS" --out build/signoff/ci-early
step floorplan make THREADS="$THREADS" check_floorplan_global

echo "=== function: signoff run --only (beside the flow)"
if wait "$function_pid"; then
    passed=$((passed + 1))
    cat build/signoff/ci-function.log
    echo "=== function passed"
else
    failed=$((failed + 1))
    failures+=(function)
    cat build/signoff/ci-function.log
    echo "=== function FAILED"
fi

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
