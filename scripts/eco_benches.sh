#!/bin/bash
# Unit testbench of the patched nce_regs and the model check of the ERROR_CTRL port bench.
# Usage: scripts/eco_benches.sh [--selftest]
set -uo pipefail
cd "$(dirname "$0")/.."

PATCHED="${PATCHED:-build/patched}"
PATCHED="${PATCHED%/}"
OUT="${ECO_BENCHES_OUT:-build/eco_benches}"
CONFIG="${ECO_CONFIG:-signoff/nce_metal_eco.toml}"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
THREADS="${THREADS:-2}"
PYTHON="${PYTHON:-python3}"
CASE=tests/cases/workload
PORT_TOP=nce_error_ctrl_tb

say() {
    echo "eco_benches: $*"
}

# Keeps a command line beside its log and prints it with the RTL list cut short
show() {
    local name="$1" file="$2"
    shift 2
    printf '%q ' "$@" > "$file"
    echo >> "$file"
    say "$name: $(sed "s#\([^ ]*/rtl/[^ ]*\.sv \)\+#[RTL of design.json] #" "$file")"
}

# A failure line of the bench, a simulator error, or a last BENCH line other
# than BENCH PASS fails the run.
judge() {
    local name="$1" log="$2" status="$3"
    if ((status != 0)); then
        say "$name: simulator ended with status $status ($log)"
        return 1
    fi
    if grep -q "^BENCH FAIL\|^%Error\|\$error\|Assertion failed\|^ERROR\|error:" "$log"; then
        grep -m 3 "^BENCH FAIL\|^%Error\|\$error\|Assertion failed\|^ERROR\|error:" "$log" | sed "s/^/eco_benches: $name: /"
        return 1
    fi
    if [[ $(grep "^BENCH " "$log" | tail -n 1) != "BENCH PASS" ]]; then
        say "$name: no BENCH PASS as the bench's last line ($log)"
        return 1
    fi
    say "$name: BENCH PASS"
}

# RTL files of a copy, from the patched design's list
rtl_files() {
    $PYTHON - "$PATCHED" "$1" <<'EOF'
import json
import sys

patched, copy = sys.argv[1:]
files = json.load(open(patched + "/design.json"))["files"]
print(" ".join(copy + name[len(patched):] if name.startswith(patched + "/") else name for name in files))
EOF
}

# Unit bench in Icarus

unit_bench() {
    local copy="$1" dir="$2" rtl status
    mkdir -p "$dir"
    rtl=$(rtl_files "$copy") || return 1
    # Icarus warns that it makes some always_comb blocks sensitive to whole
    # vectors, which changes nothing here.
    # shellcheck disable=SC2086
    set -- iverilog -g2012 -s nce_regs_tb -o "$dir/unit.vvp" "$copy/tb/four_state/nce_four_state_cells.v" $rtl \
        "$copy/tb/extra/nce_regs_tb.sv"
    show "unit bench" "$dir/unit_compile.cmd" "$@"
    if ! "$@" > "$dir/unit_compile.log" 2>&1; then
        grep -v "sorry: constant selects" "$dir/unit_compile.log" | head -20
        say "unit bench: compile error ($dir/unit_compile.log)"
        return 1
    fi
    say "unit bench: vvp -n $dir/unit.vvp"
    timeout 60 vvp -n "$dir/unit.vvp" > "$dir/unit.log" 2>&1
    status=$?
    judge "unit bench" "$dir/unit.log" "$status"
}

# Expected codes of the port bench against the patched model

model_check() {
    local model="$1" case_dir="$2" log="$3"
    say "model: $PYTHON eco/tb/error_ctrl_codes.py $model $case_dir"
    $PYTHON eco/tb/error_ctrl_codes.py "$model" "$case_dir" > "$log" 2>&1
    local status=$?
    sed "s/^/eco_benches: model: /" "$log"
    return $status
}

if (($# > 1)) || [[ $# == 1 && $1 != --selftest ]]; then
    echo "usage: scripts/eco_benches.sh [--selftest]"
    exit 2
fi
if [[ ! -f $PATCHED/design.json ]]; then
    say "FAIL: $PATCHED/design.json not found (make patched)"
    exit 1
fi
mkdir -p "$OUT"

if [[ ${1:-} != --selftest ]]; then
    failed=0
    unit_bench "$PATCHED" "$OUT/patched" || failed=1
    model_check "$PATCHED/model" "$CASE" "$OUT/model.log" || failed=1
    if ((failed)); then
        say "FAIL"
        exit 1
    fi
    say "PASS"
    exit 0
fi

# Self-test
# Each broken copy of the patched design must fail the benches listed for
# it. The port bench runs as the [[extra_bench]] entry of the configuration
# says, built by Verilator with sign-off's options.

# Kit macro models. The kit's fakeram model ORs a write into the old word,
# which no SRAM does, so the copy writes the word itself as sign-off's
# corrected model does.
prepare_models() {
    local name source
    mkdir -p "$OUT/models"
    for name in fakeram7_256x256 fakeram_256x128; do
        source="$FLOW_HOME/platforms/asap7/verilog/$name.v"
        if [[ ! -f $source ]]; then
            say "kit model $source not found"
            return 1
        fi
        sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$source" > "$OUT/models/$name.v" || return 1
        if grep -q "| (mem\[addr_in\])" "$OUT/models/$name.v" || ! grep -q "mem\[addr_in\] <= (wd_in);" "$OUT/models/$name.v"; then
            say "the write of $source is not the one this script corrects"
            return 1
        fi
    done
}

# Files and runs of the port bench's entry, with the patched folder of the
# configuration replaced by the copy. Prints the files on the first line and
# one run a line.
port_entry() {
    $PYTHON - "$CONFIG" "$PORT_TOP" "$1" <<'EOF'
import sys
import tomllib

config_file, top, copy = sys.argv[1:]
config = tomllib.load(open(config_file, "rb"))
entries = [entry for entry in config.get("extra_bench", []) if entry.get("top") == top]
if len(entries) != 1:
    sys.exit("%s has %d [[extra_bench]] entries of top %s" % (config_file, len(entries), top))
patched = config.get("vars", {}).get("patched", "build/patched")
files = [name.replace("$patched", copy).replace(patched + "/", copy + "/", 1) for name in entries[0]["files"]]
print(" ".join(files))
for plusargs in entries[0]["plusargs"]:
    print(plusargs)
EOF
}

port_bench() {
    local copy="$1" dir="$2" entry files rtl period status failed=0 plusargs name
    mkdir -p "$dir"
    entry=$(port_entry "$copy") || return 1
    files=$(head -n 1 <<< "$entry")
    rtl=$(rtl_files "$copy") || return 1
    period=$($PYTHON -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$PATCHED/design.json") || return 1
    # shellcheck disable=SC2086
    set -- verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$THREADS" --Mdir "$dir/obj" \
        --top-module "$PORT_TOP" -o bench "$OUT/models/fakeram7_256x256.v" "$OUT/models/fakeram_256x128.v" \
        "$copy/tb/four_state/nce_four_state_cells.v" $rtl $files
    show "port bench" "$dir/port_build.cmd" "$@"
    if ! "$@" > "$dir/port_build.log" 2>&1; then
        grep "%Error" "$dir/port_build.log" | head -10
        say "port bench: build error ($dir/port_build.log)"
        return 1
    fi
    while read -r plusargs; do
        name=$(tr -d '+' <<< "$plusargs" | tr ' ' ',')
        say "port bench: $dir/obj/bench $plusargs +period_ns=$period"
        # shellcheck disable=SC2086
        timeout 120 "$dir/obj/bench" $plusargs "+period_ns=$period" > "$dir/port.$name.log" 2>&1
        status=$?
        judge "port bench $name" "$dir/port.$name.log" "$status" || failed=1
    done < <(tail -n +2 <<< "$entry")
    return $failed
}

# Broken copies: the RTL change undone in one place each, with the benches
# that must catch it. A collision of a write and an error in one core cycle
# cannot be made at the ports, so the priority breaks are the unit bench's.
break_copy() {
    $PYTHON - "$1" "$2" <<'EOF'
import sys

name, copy = sys.argv[1:]
changes = {
    "run_clear_removed": [
        ("assign tag_error_stop = ev_tag_error & stop_on_tag_error;", "assign tag_error_stop = 1'b0;")],
    "clear_ignores_bit": [
        ("assign tag_error_stop = ev_tag_error & stop_on_tag_error;", "assign tag_error_stop = ev_tag_error;")],
    "write_wins": [
        ("""            if (control_write) begin
                run <= request_wdata[0];
            end
            // A tag error in the cycle of a RUN write wins.
            if (tag_error_stop) begin
                run <= 1'b0;
            end
""", """            if (tag_error_stop) begin
                run <= 1'b0;
            end
            if (control_write) begin
                run <= request_wdata[0];
            end
""")],
    "new_bit_judges": [
        ("assign tag_error_stop = ev_tag_error & stop_on_tag_error;",
         "assign tag_error_stop = ev_tag_error & (error_control_write ? request_wdata[0] : stop_on_tag_error);")],
    "pslverr_kept": [
        ("answer_error <= !(low_hit | perf_hit | desc_hit | error_control_hit);",
         "answer_error <= !(low_hit | perf_hit | desc_hit);")],
    "reserved_bit_read": [
        ("default: read_data = {31'd0, error_control_hit & stop_on_tag_error};",
         "default: read_data = {30'd0, {2{error_control_hit & stop_on_tag_error}}};")],
    "strobe_ignored": [
        ("assign error_control_write = write_access & error_control_hit & request_strobe[0];",
         "assign error_control_write = write_access & error_control_hit;")],
    "address_alias": [
        ("assign error_control_hit = word == 10'd9;", "assign error_control_hit = word[5:0] == 6'd9;")],
    "reset_value_one": [
        ("stop_on_tag_error <= 1'b0;", "stop_on_tag_error <= 1'b1;")],
}
path = copy + "/rtl/nce_regs.sv"
text = open(path).read()
for old, new in changes[name]:
    if text.count(old) != 1:
        sys.exit("%s: the text to change is found %d times in %s" % (name, text.count(old), path))
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

BROKEN=(
    "run_clear_removed unit port"
    "clear_ignores_bit unit port"
    "write_wins unit"
    "new_bit_judges unit"
    "pslverr_kept unit port"
    "reserved_bit_read unit port"
    "strobe_ignored unit port"
    "address_alias unit port"
    "reset_value_one unit port"
)

wrong=0
summary=()
if ! prepare_models; then
    say "selftest FAIL: kit models"
    exit 1
fi

# The patched copy itself passes both benches and the model check
if unit_bench "$PATCHED" "$OUT/selftest/clean" && port_bench "$PATCHED" "$OUT/selftest/clean"; then
    summary+=("clean copy: both benches pass")
else
    summary+=("clean copy: FAILED, so no broken copy can show anything")
    wrong=1
fi
if model_check "$PATCHED/model" "$CASE" "$OUT/selftest/model_clean.log"; then
    summary+=("model check: passes on $CASE")
else
    summary+=("model check: FAILED on $CASE")
    wrong=1
fi

# A vector set with one code word changed fails the model check
rm -rf "$OUT/selftest/bad_case"
mkdir -p "$OUT/selftest/bad_case"
cp "$CASE"/*.hex "$OUT/selftest/bad_case/"
$PYTHON - "$OUT/selftest/bad_case/codes.hex" <<'EOF'
import sys

path = sys.argv[1]
lines = open(path).read().split()
lines[5] = "%08x" % (int(lines[5], 16) ^ 1)
open(path, "w").write("\n".join(lines) + "\n")
EOF
if model_check "$PATCHED/model" "$OUT/selftest/bad_case" "$OUT/selftest/model_bad.log"; then
    summary+=("model check: passes with code word 5 changed, but must fail")
    wrong=1
else
    summary+=("model check: fails with code word 5 changed, as it must")
fi

for row in "${BROKEN[@]}"; do
    read -r name expected <<< "$row"
    copy="$OUT/selftest/$name/copy"
    rm -rf "$OUT/selftest/$name"
    mkdir -p "$copy"
    cp -r "$PATCHED/rtl" "$PATCHED/tb" "$copy/"
    if ! break_copy "$name" "$copy"; then
        summary+=("$name: the break does not apply")
        wrong=1
        continue
    fi
    say "$name: $(diff "$PATCHED/rtl/nce_regs.sv" "$copy/rtl/nce_regs.sv" | grep -c '^[<>]') lines of nce_regs.sv changed"
    line="$name:"
    for bench in unit port; do
        if "${bench}_bench" "$copy" "$OUT/selftest/$name"; then
            result=passed
        else
            result=caught
        fi
        if [[ " $expected " == *" $bench "* ]]; then
            [[ $result == caught ]] || wrong=1
            line+=" $bench bench $result (must catch),"
        else
            line+=" $bench bench $result (not required),"
        fi
    done
    summary+=("${line%,}")
done

for line in "${summary[@]}"; do
    say "selftest: $line"
done
if ((wrong)); then
    say "selftest FAIL"
    exit 1
fi
say "selftest PASS"
