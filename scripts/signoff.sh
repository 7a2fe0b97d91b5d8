#!/bin/bash
# Full sign-off of the three designs: the flow to GDS, the signoff command
# and the own checks. Every stage runs even when an earlier one failed, and
# the stages' start times and lengths go to build/signoff/stages.txt.
#
# Stages overlap where memory allows. A detailed route takes up to 36 GB and
# a sign-off run up to about 15 GB on a 47 GB machine, so no sign-off run
# goes beside a detailed route: the three routes run first, one after the
# other (base, kit-update ECO, metal-only ECO), with the checks that need
# little memory beside them, then the base's and the kit-update ECO's sign-off
# runs side by side, then the metal-only ECO's with the other own checks.
# Side lanes write their output to build/signoff/lane_NAME.log.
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
    local clock
    clock=$(date -u '+%H:%M:%S')
    local result=passed
    if ! "$@"; then
        result=FAILED
    fi
    local seconds=$((SECONDS - started))
    printf '%-14s %s %6d s  %s\n' "$name" "$clock" "$seconds" "$result" >> "$LOG"
    echo "=== $name $result in $seconds s"
}

# A side lane: a shell function run in the background with its own log
lane() {
    local name="$1"
    shift
    "$@" > "build/signoff/lane_$name.log" 2>&1 &
    echo "=== lane $name started (pid $!, build/signoff/lane_$name.log)"
    LANE_PID=$!
}

# Waits for a lane. A lane's stages write their own results to the stage
# file, so a lane that ended otherwise (killed, for instance) is a stage of
# its own that failed.
join() {
    local name="$1" pid="$2"
    if ! wait "$pid"; then
        printf '%-14s %s %6d s  %s\n' "lane_$name" "$(date -u '+%H:%M:%S')" 0 FAILED >> "$LOG"
        echo "=== lane $name ended with a failure"
    fi
}

# Only SIGNOFF PASS counts, so an open verdict fails this stage too.
signoff_run() {
    signoff run signoff/nce.toml --record -j "$THREADS" --out build/signoff/nce > build/signoff/nce.log 2>&1
    tail -n 1 build/signoff/nce.log
    tail -n 1 build/signoff/nce.log | grep -q '^SIGNOFF PASS'
}

# The ECO's sign-off, with the updated extraction rules
eco_signoff_run() {
    signoff run signoff/nce_eco.toml --record -j "$THREADS" --out build/signoff/nce_eco > build/signoff/nce_eco.log 2>&1
    tail -n 1 build/signoff/nce_eco.log
    tail -n 1 build/signoff/nce_eco.log | grep -q '^SIGNOFF PASS'
}

# The metal-only ECO's sign-off, on the patched RTL and the updated kit
metal_signoff_run() {
    signoff run signoff/nce_metal_eco.toml --record -j "$THREADS" --out build/signoff/nce_metal_eco > build/signoff/nce_metal_eco.log 2>&1
    tail -n 1 build/signoff/nce_metal_eco.log
    tail -n 1 build/signoff/nce_metal_eco.log | grep -q '^SIGNOFF PASS'
}

# Beside the base flow: the patched copy and its benches' self-test, the
# kit update and its check, the patched synthesis and the four-state run,
# none of which reads the flow's databases. The benches take half the
# threads, since the flow has the rest.
early_lane() {
    step patched make THREADS="$THREADS" patched
    step eco_benches env THREADS=$((THREADS / 2)) scripts/eco_benches.sh --selftest
    step check_kit make THREADS="$THREADS" check_kit
    step metal_synth make THREADS="$THREADS" metal_eco_synth
    step four_state make THREADS="$THREADS" four_state
}

# Beside the ECO's route: the base's scan shift, which reads only its final
# database
base_db_lane() {
    step scan_shift make THREADS="$THREADS" scan_shift
}

# Every make below builds the kit copies first, so that no two makes write
# them at once.
step kit make THREADS="$THREADS" kit kit_eco
lane early early_lane
early=$LANE_PID

# Frozen design
step flow make THREADS="$THREADS" all

# Kit-update ECO on the frozen final database
lane base_db base_db_lane
base_db=$LANE_PID
step eco make THREADS="$THREADS" eco

# Metal-only ECO on the kit-update ECO's final database: the change on
# spares and the route of the changed nets
join early "$early"
step metal_eco make THREADS="$THREADS" metal_eco metal_eco_diff
join base_db "$base_db"

# The routes are done: the base's and the kit-update ECO's sign-off side by side
lane signoff_nce step signoff signoff_run
signoff_nce=$LANE_PID
lane signoff_eco step eco_signoff eco_signoff_run
signoff_eco=$LANE_PID
join signoff_nce "$signoff_nce"
join signoff_eco "$signoff_eco"

# The metal-only ECO's sign-off beside the checks that read the other two
# runs or no run at all
lane signoff_metal step metal_signoff metal_signoff_run
signoff_metal=$LANE_PID
step handoff make THREADS="$THREADS" handoff
step targets make THREADS="$THREADS" check_targets
step spares make THREADS="$THREADS" spare_report
step eco_handoff make THREADS="$THREADS" eco_handoff

# The frozen design's setup slack has a floor, judged by check_targets above,
# and must also exceed the update's cost by 10 ps. The cost needs the ECO's
# first timing, so check_eco judges that part and fails this run with it.
step check_eco make THREADS="$THREADS" check_eco
step eco_shift make THREADS="$THREADS" eco_scan_shift
step eco_spares make THREADS="$THREADS" eco_spare_report
step check_metal make THREADS="$THREADS" check_metal_eco
step metal_gatesim make THREADS="$THREADS" metal_eco_gatesim metal_eco_gatesim_selftest
step metal_shift make THREADS="$THREADS" metal_eco_scan_shift
join signoff_metal "$signoff_metal"

# The metal-only ECO's checks that read its sign-off run
step metal_handoff make THREADS="$THREADS" metal_eco_handoff
step metal_targets make THREADS="$THREADS" check_metal_targets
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
