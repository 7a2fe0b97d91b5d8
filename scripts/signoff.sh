#!/bin/bash
# Full sign-off: the flow to GDS, the signoff command and the own checks.
# Every stage runs even when an earlier one failed, and the times go to
# build/signoff/stages.txt.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOG=build/signoff/stages.txt
mkdir -p build/signoff
: > "$LOG"

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local started=$SECONDS
    local result=passed
    if ! "$@"; then
        result=FAILED
    fi
    local seconds=$((SECONDS - started))
    printf '%-12s %6d s  %s\n' "$name" "$seconds" "$result" >> "$LOG"
    echo "=== $name $result in $seconds s"
}

# Only SIGNOFF PASS counts, so an open verdict fails this stage too.
signoff_run() {
    signoff run signoff/nce.toml --record -j "$THREADS" --out build/signoff/nce | tee build/signoff/nce.log
    tail -n 1 build/signoff/nce.log | grep -q '^SIGNOFF PASS'
}

# The ECO's sign-off, with the updated extraction rules
eco_signoff_run() {
    signoff run signoff/nce_eco.toml --record -j "$THREADS" --out build/signoff/nce_eco | tee build/signoff/nce_eco.log
    tail -n 1 build/signoff/nce_eco.log | grep -q '^SIGNOFF PASS'
}

# The metal-only ECO's sign-off, on the patched RTL and the updated kit
metal_signoff_run() {
    signoff run signoff/nce_metal_eco.toml --record -j "$THREADS" --out build/signoff/nce_metal_eco | tee build/signoff/nce_metal_eco.log
    tail -n 1 build/signoff/nce_metal_eco.log | grep -q '^SIGNOFF PASS'
}

# Frozen design
step flow make THREADS="$THREADS" all

# The frozen design's sign-off and own checks, then the ECO. They run one
# after the other: beside the frozen sign-off run, the ECO's detailed route
# (33 GB) was killed for want of memory on a 47 GB machine.
step signoff signoff_run
step handoff make THREADS="$THREADS" handoff
step targets make THREADS="$THREADS" check_targets
step scan_shift make THREADS="$THREADS" scan_shift
step four_state make THREADS="$THREADS" four_state
step spares make THREADS="$THREADS" spare_report

# Kit-update ECO on the frozen final database
step check_kit make THREADS="$THREADS" check_kit
step eco make THREADS="$THREADS" eco
step eco_signoff eco_signoff_run
step eco_handoff make THREADS="$THREADS" eco_handoff

# The frozen design's setup slack has a floor, judged by check_targets above,
# and must also exceed the update's cost by 10 ps. The cost needs the ECO's
# first timing, so check_eco judges that part and fails this run with it.
step check_eco make THREADS="$THREADS" check_eco
step eco_shift make THREADS="$THREADS" eco_scan_shift
step eco_spares make THREADS="$THREADS" eco_spare_report

# Metal-only ECO on the kit-update ECO's final database: the patched copy
# and its benches, the patched synthesis, the change on spares, its sign-off
# and its own checks
step patched make THREADS="$THREADS" patched
step eco_benches scripts/eco_benches.sh --selftest
step metal_eco make THREADS="$THREADS" metal_eco metal_eco_diff
step metal_signoff metal_signoff_run
step metal_handoff make THREADS="$THREADS" metal_eco_handoff
step check_metal make THREADS="$THREADS" check_metal_eco
step metal_targets make THREADS="$THREADS" check_metal_targets
step metal_gatesim make THREADS="$THREADS" metal_eco_gatesim metal_eco_gatesim_selftest
step metal_shift make THREADS="$THREADS" metal_eco_scan_shift
step metal_spares make THREADS="$THREADS" metal_eco_spare_report

# Flow stages from the databases' times
# A stage that make found up to date keeps the time of an earlier run.
{
    echo
    echo "flow databases, each with the time since the one before"
    previous=$(stat -c %Y build/flow/synth.v 2>/dev/null || echo 0)
    for database in $(ls -tr build/flow/*.odb build/eco/*.odb build/metal_eco/*.odb 2>/dev/null); do
        written=$(stat -c %Y "$database")
        printf '%-32s %s %6d s\n' "$(basename "$(dirname "$database")")/$(basename "$database")" "$(date -u -d "@$written" '+%Y-%m-%d %H:%M:%S')" $((written - previous))
        previous=$written
    done
} >> "$LOG"

cat "$LOG"
failures=($(awk '$NF == "FAILED" { print $1 }' "$LOG"))
if ((${#failures[@]})); then
    echo "make signoff: failed: ${failures[*]}"
    exit 1
fi
echo "make signoff: every stage passed"
