#!/bin/bash
# Sign-off of the wide-outline derivative, nce_wide: its flow to GDS and
# hand-off views on the updated kit, the signoff command, and the derivative's
# own checks. Every stage runs even when an earlier one failed; the stages'
# start times and lengths go to build/signoff/stages_wide.txt.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOG=build/signoff/stages_wide.txt
OUT=build/wide/out
SIGNOFF_OUT=build/signoff/nce_wide
mkdir -p build/signoff
: > "$LOG"

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local started=$SECONDS
    local clock
    clock=$(date -u '+%H:%M:%S')
    local result=passed
    if ! "$@"; then
        result=FAILED
    fi
    printf '%-16s %s %6d s  %s\n' "$name" "$clock" $((SECONDS - started)) "$result" >> "$LOG"
    echo "=== $name $result in $((SECONDS - started)) s"
}

# Only SIGNOFF PASS counts, so an open verdict fails this stage too.
signoff_run() {
    signoff run signoff/nce_wide.toml --record -j "$THREADS" --out "$SIGNOFF_OUT" > build/signoff/nce_wide.log 2>&1
    tail -n 1 build/signoff/nce_wide.log
    tail -n 1 build/signoff/nce_wide.log | grep -q '^SIGNOFF PASS'
}

# The clock figures are read in the derivative's tree and kit.
targets() {
    NCE_ROOT="$PWD/build/wide/src" PLATFORM_DIR="$PWD/$OUT/kit/asap7" openroad -no_init -no_splash -exit -threads "$THREADS" -python wide/check_targets.py \
        --floorplan $OUT/flow/scan.odb --final $OUT/flow/final.odb --signoff $SIGNOFF_OUT \
        --banned $OUT/kit/banned_cells.txt --require-spef \
        --spef "$SIGNOFF_OUT/parasitics/{CORNER}.spef" --spef "$OUT/flow/final.{corner}.spef" "$@"
}

# The derivative's configuration is generated from the base's and must be current.
step generated python3 wide/generate.py --check
# The limits name the updated kit's extraction rules under build/kit_eco.
step kit make THREADS="$THREADS" kit_eco wide_src
# The flow to GDS and the views, then the derivative's floorplan and chain check
step flow make THREADS="$THREADS" wide_all
step floorplan_self make THREADS="$THREADS" wide_check_floorplan_selftest
step signoff signoff_run
step handoff make THREADS="$THREADS" wide_handoff SIGNOFF_OUT="$PWD/$SIGNOFF_OUT"
step targets targets
step targets_self targets --selftest
step scan_shift make THREADS="$THREADS" wide_scan_shift wide_scan_shift_selftest
step four_state make THREADS="$THREADS" wide_four_state
step spares make THREADS="$THREADS" wide_spare_report wide_spare_report_selftest CHECK_SIGNOFF="$PWD/$SIGNOFF_OUT"

{
    echo
    echo "flow databases, each with the time since the one before"
    previous=$(stat -c %Y $OUT/flow/synth.v 2>/dev/null || echo 0)
    for database in $(ls -tr $OUT/flow/*.odb 2>/dev/null); do
        written=$(stat -c %Y "$database")
        printf '%-32s %s %6d s\n' "flow/$(basename "$database")" "$(date -u -d "@$written" '+%Y-%m-%d %H:%M:%S')" $((written - previous))
        previous=$written
    done
} >> "$LOG"

cat "$LOG"
failures=($(awk '$NF == "FAILED" { print $1 }' "$LOG"))
if ((${#failures[@]})); then
    echo "make signoff_wide: failed: ${failures[*]}"
    exit 1
fi
echo "make signoff_wide: every stage passed"
