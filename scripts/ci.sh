#!/bin/bash
# Every landing: model tests, sign-off of the function, the flow through
# global placement and scan stitching, sign-off's early checks and the
# floorplan check on that database, and the same for the 950 MHz grade and
# the wide-outline derivative.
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

# The patched copy of the metal-only ECO: its model tests, the unit bench of
# the register file and the model check of the port bench's codes
step patched make THREADS="$THREADS" patched
step patched_model make patched_model_test
step eco_benches scripts/eco_benches.sh
# The metal-only ECO's configuration names the updated kit's extraction rules
step kit_eco make THREADS="$THREADS" kit_eco

# The sign-off of the function reads only the RTL and the benches, so it runs
# beside the flow, first for the base and then for the patched copy; the logs
# are printed when they end.
mkdir -p build/signoff
CHECKS="${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
function_checks() {
    signoff run signoff/nce.toml --only "$CHECKS" -j "$THREADS" --out build/signoff/ci-function \
        > build/signoff/ci-function.log 2>&1
    echo $? > build/signoff/ci-function.rc
    signoff run signoff/nce_metal_eco.toml --only "$CHECKS" -j "$THREADS" --out build/signoff/ci-patched \
        > build/signoff/ci-patched.log 2>&1
    echo $? > build/signoff/ci-patched.rc
}
rm -f build/signoff/ci-function.rc build/signoff/ci-patched.rc
function_checks &
function_pid=$!

step place make THREADS="$THREADS" stitch
step early signoff run signoff/nce.toml --early build/flow/stitch.odb -j "$THREADS" --out build/signoff/ci-early
step floorplan make THREADS="$THREADS" check_floorplan_global

# The 950 MHz grade on the updated kit: its generated files, its flow through
# global placement and scan stitching, sign-off's early checks and the
# floorplan and chain check on that database
step g950_generated python3 grade950/generate.py --check
step g950_place make THREADS="$THREADS" g950_stitch
step g950_early signoff run signoff/nce_950.toml --early build/g950/out/flow/stitch.odb -j "$THREADS" --out build/signoff/ci-early-950
step g950_floorplan make THREADS="$THREADS" g950_check_floorplan_global

# The wide-outline derivative on the updated kit: its generated configuration,
# its flow through global placement and scan stitching, sign-off's early
# checks and the derivative's floorplan and chain check on that database
step wide_generated python3 wide/generate.py --check
step wide_place make THREADS="$THREADS" wide_stitch
step wide_early signoff run signoff/nce_wide.toml --early build/wide/out/flow/stitch.odb -j "$THREADS" --out build/signoff/ci-early-wide
step wide_floorplan make THREADS="$THREADS" wide_check_floorplan_global

wait "$function_pid"
for name in function patched; do
    echo "=== $name: signoff run --only (beside the flow)"
    cat "build/signoff/ci-$name.log"
    if [[ "$(cat "build/signoff/ci-$name.rc" 2>/dev/null)" == 0 ]]; then
        passed=$((passed + 1))
        echo "=== $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED"
    fi
done

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
