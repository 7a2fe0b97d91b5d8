#!/bin/bash
# Sign-off of the 950 MHz grade, nce_950: its flow to GDS and hand-off views
# on the updated kit, the signoff command, and the grade's own checks. Every
# stage runs even when an earlier one failed; the stages' start times and
# lengths go to build/signoff/stages_950.txt.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOG=build/signoff/stages_950.txt
OUT=build/g950/out
SIGNOFF_OUT=build/signoff/nce_950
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
    printf '%-14s %s %6d s  %s\n' "$name" "$clock" $((SECONDS - started)) "$result" >> "$LOG"
    echo "=== $name $result in $((SECONDS - started)) s"
}

# Only SIGNOFF PASS counts, so an open verdict fails this stage too.
signoff_run() {
    signoff run signoff/nce_950.toml --record -j "$THREADS" --out "$SIGNOFF_OUT" > build/signoff/nce_950.log 2>&1
    tail -n 1 build/signoff/nce_950.log
    tail -n 1 build/signoff/nce_950.log | grep -q '^SIGNOFF PASS'
}

# The clock figures are read in the grade's tree (its constraints) and kit.
targets() {
    NCE_ROOT="$PWD/build/g950/src" PLATFORM_DIR="$PWD/$OUT/kit/asap7" openroad -no_init -no_splash -exit -threads "$THREADS" -python grade950/check_targets.py \
        --floorplan $OUT/flow/scan.odb --final $OUT/flow/final.odb --signoff $SIGNOFF_OUT \
        --banned $OUT/kit/banned_cells.txt --require-spef \
        --spef "$SIGNOFF_OUT/parasitics/{CORNER}.spef" --spef "$OUT/flow/final.{corner}.spef" "$@"
}

# The grade's configuration is generated from the base's files and must be current.
step generated python3 grade950/generate.py --check
# The limits name the updated kit's extraction rules under build/kit_eco.
step kit make THREADS="$THREADS" kit_eco g950_src
step flow make THREADS="$THREADS" g950_all
step signoff signoff_run
step handoff make THREADS="$THREADS" g950_handoff SIGNOFF_OUT="$PWD/$SIGNOFF_OUT"
step targets targets
step targets_self targets --selftest
step scan_shift make THREADS="$THREADS" g950_scan_shift g950_scan_shift_selftest
step four_state make THREADS="$THREADS" g950_four_state
step spares make THREADS="$THREADS" g950_spare_report g950_spare_report_selftest CHECK_SIGNOFF="$PWD/$SIGNOFF_OUT"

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
    echo "make signoff_950: failed: ${failures[*]}"
    exit 1
fi
echo "make signoff_950: every stage passed"
