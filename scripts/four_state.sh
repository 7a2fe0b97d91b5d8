#!/bin/bash
# Four-state start-up run of nce in Icarus. Usage: scripts/four_state.sh [--selftest]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT=build/four_state
TOP=nce_four_state_tb
mkdir -p "$OUT"

# Kit macro models
# Icarus cannot parse the edge-sensitive path delay in their specify blocks,
# so they are compiled from a copy in the build folder without those blocks.
prepare_models() {
    local name source
    for name in fakeram7_256x256 fakeram_256x128; do
        source="$FLOW_HOME/platforms/asap7/verilog/$name.v"
        if [[ ! -f $source ]]; then
            echo "four_state: kit model $source not found"
            return 1
        fi
        sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$source" > "$OUT/$name.v" || return 1
        if ! grep -q "rd_out <= 'x" "$OUT/$name.v"; then
            echo "four_state: $source no longer drives X while chip enable is low"
            return 1
        fi
    done
}

compile() {
    local rtl
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || return 1
    # Icarus warns that it makes some always_comb blocks sensitive to whole
    # vectors, which changes nothing here.
    # shellcheck disable=SC2086
    iverilog -g2012 -s "$TOP" -o "$OUT/nce.vvp" tb/four_state/nce_four_state_cells.v \
        "$OUT/fakeram7_256x256.v" "$OUT/fakeram_256x128.v" $rtl tb/four_state/nce_four_state_tb.sv "$@" \
        > "$OUT/compile.log" 2>&1
}

# One run: passes only with its pass line and end line, no failure line and
# no simulator error
run() {
    local name="$1"
    shift
    local log="$OUT/$name.log"
    timeout 600 vvp -n "$OUT/nce.vvp" "$@" > "$log" 2>&1
    local status=$?
    if ((status != 0)); then
        echo "four_state: $name: vvp ended with status $status ($log)"
        return 1
    fi
    if grep -q "FOUR-STATE FAIL\|VVP ERROR\|^ERROR\|error:" "$log"; then
        grep -m 3 "FOUR-STATE FAIL\|VVP ERROR\|^ERROR\|error:" "$log" | sed "s/^/four_state: $name: /"
        return 1
    fi
    if ! grep -q "^FOUR-STATE END" "$log"; then
        echo "four_state: $name: the run did not reach its end ($log)"
        return 1
    fi
    if ! grep -q "^FOUR-STATE PASS" "$log"; then
        echo "four_state: $name: no pass line ($log)"
        return 1
    fi
    grep "^activity\|^FOUR-STATE PASS" "$log" | sed "s/^/four_state: $name: /"
}

if ! prepare_models; then
    echo "four_state FAIL: kit models"
    exit 1
fi
if ! compile; then
    grep -v "sorry: constant selects" "$OUT/compile.log" | head -20
    echo "four_state FAIL: compile error ($OUT/compile.log)"
    exit 1
fi

if [[ ${1:-} != --selftest ]]; then
    if run run; then
        echo "four_state PASS: no X or Z on a control output after the three resets ($OUT/run.log)"
        exit 0
    fi
    echo "four_state FAIL ($OUT/run.log)"
    exit 1
fi

# Self-test: the clean run passes, and every bad input fails
wrong=0

if run clean; then
    echo "four_state selftest: clean run passes"
else
    echo "four_state selftest: clean run FAILED"
    wrong=1
fi

for bad in skip_core_reset skip_apb_reset force_x stop_early; do
    if run "$bad" "+$bad" > "$OUT/$bad.verdict"; then
        echo "four_state selftest: +$bad passed, but must fail"
        wrong=1
    else
        echo "four_state selftest: +$bad fails as it must: $(head -n 1 "$OUT/$bad.verdict")"
    fi
done

# A source that does not compile
echo "module broken(" > "$OUT/broken.sv"
if compile "$OUT/broken.sv"; then
    echo "four_state selftest: a broken source compiled, but must fail"
    wrong=1
else
    echo "four_state selftest: a broken source fails to compile as it must"
fi
compile > /dev/null 2>&1

if ((wrong)); then
    echo "four_state selftest FAIL"
    exit 1
fi
echo "four_state selftest PASS"
