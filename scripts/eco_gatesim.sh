#!/bin/bash
# ERROR_CTRL port bench on a netlist of the metal-only ECO (Verilator, cell models from the kit's Liberty)
set -uo pipefail

usage="usage: scripts/eco_gatesim.sh [--selftest] DATABASE|NETLIST [UNCHANGED_DATABASE|NETLIST]"
selftest=0
if [[ ${1:-} == --selftest ]]; then
    selftest=1
    shift
fi
if (($# < 1 || $# > 1 + selftest)); then
    echo "$usage"
    exit 2
fi
design=$(realpath -m "$1")
unchanged=""
if ((selftest)); then
    unchanged=$(realpath -m "${2:-$(dirname "$0")/../build/eco/final.odb}")
fi
cd "$(dirname "$0")/.."

work=${ECO_GATESIM_WORK:-build/eco_gatesim}
if ((selftest)); then
    work=$work/selftest
fi
kit=${PLATFORM_DIR:-build/kit/asap7}
patched=${PATCHED:-build/patched}
patched=${patched%/}
config=${ECO_CONFIG:-signoff/nce_metal_eco.toml}
threads=${THREADS:-4}
python=${PYTHON:-python3}
top=nce_error_ctrl_tb
run_limit=600

say() {
    echo "eco_gatesim: $*"
}

fail() {
    echo "FAIL eco gatesim: $*"
    exit 1
}

for tool in verilator yosys "$python" timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -f $patched/design.json ]] || fail "$patched/design.json not found (make patched)"
[[ -f $config ]] || fail "cannot read $config"
for file in tb/scan/scan_cells.v tb/gatesim/reset_flops.v; do
    [[ -f $file ]] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"

# Bench files and runs
# Both come from the [[extra_bench]] entry of the configuration, so the gate
# runs stay those of the RTL.
"$python" - "$config" "$top" "$patched" > "$work/entry.txt" <<'EOF' || fail "no usable [[extra_bench]] entry of $top in $config"
import sys
import tomllib

config_file, top, patched = sys.argv[1:]
config = tomllib.load(open(config_file, "rb"))
entries = [entry for entry in config.get("extra_bench", []) if entry.get("top") == top]
if len(entries) != 1:
    sys.exit("%s has %d [[extra_bench]] entries of top %s" % (config_file, len(entries), top))
if not entries[0].get("plusargs"):
    sys.exit("the entry of %s has no runs" % top)
prefix = config.get("vars", {}).get("patched", "build/patched")
print(" ".join(name.replace("$patched", patched).replace(prefix + "/", patched + "/", 1) for name in entries[0]["files"]))
for plusargs in entries[0]["plusargs"]:
    print(plusargs)
EOF
read -r -a bench_files < "$work/entry.txt"
mapfile -t runs < <(tail -n +2 "$work/entry.txt")
for file in "${bench_files[@]}"; do
    [[ -f $file ]] || fail "cannot read bench file $file"
done
period=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$patched/design.json") \
    || fail "no clock period in $patched/design.json"

# Cell models
# The function is the same at every corner, so the typical views serve. The
# clock gates have a state table alone and the reset flops an edge-triggered
# clear, so both come from own models instead.
mkdir -p "$work/models"
liberty=""
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        found=0
        for file in "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
            [[ -f $file ]] || continue
            zcat -f "$file" > "$work/models/${group}_${vt}.lib" || fail "cannot read $file"
            liberty+="read_liberty -ignore_miss_func $work/models/${group}_${vt}.lib; "
            found=1
        done
        ((found)) || fail "no Liberty for $group $vt in $kit/lib/NLDM"
    done
done
yosys -q -l "$work/models/cells.log" -p "$liberty delete DFFASRHQN*; write_verilog -noattr $work/models/cells.v" >/dev/null \
    || fail "yosys could not read the Liberty, see $work/models/cells.log"
rm -f "$work"/models/*.lib

# A cell with an own model must have no second one
# shellcheck disable=SC2016
grep -ho '^`NCE_[A-Z_]*MODEL([A-Za-z0-9_]*)' tb/scan/scan_cells.v tb/gatesim/reset_flops.v | sed 's/.*(\(.*\))/\1/' | sort -u \
    > "$work/models/own.txt"
awk '/^module / { sub(/\(.*/, "", $2); print $2 }' "$work/models/cells.v" | sort -u > "$work/models/liberty.txt"
if comm -12 "$work/models/own.txt" "$work/models/liberty.txt" | grep -q .; then
    fail "cells with two models: $(comm -12 "$work/models/own.txt" "$work/models/liberty.txt" | tr '\n' ' ')"
fi

# The kit's fakeram model ORs a write into the old word, which no SRAM does,
# so the copy writes the word itself.
for name in fakeram7_256x256 fakeram_256x128; do
    source=$kit/verilog/$name.v
    [[ -f $source ]] || fail "kit model $source not found"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$source" > "$work/models/$name.v"
    if grep -q "| (mem\[addr_in\])" "$work/models/$name.v" || ! grep -q "mem\[addr_in\] <= (wd_in);" "$work/models/$name.v"; then
        fail "the write of $source is not the one this script corrects"
    fi
done
models=("$work/models/fakeram7_256x256.v" "$work/models/fakeram_256x128.v" tb/scan/scan_cells.v tb/gatesim/reset_flops.v
    "$work/models/cells.v")
printf '%s\n' fakeram7_256x256 fakeram_256x128 | cat - "$work/models/own.txt" "$work/models/liberty.txt" | sort -u > "$work/models/all.txt"

# Netlist of a database or netlist
# Cells with no signal pins (taps, fill) have no model, so they are left out.
netlist() {
    local source=$1 target=$2
    [[ -f $source ]] || fail "cannot read $source"
    case $source in
        *.v)
            cp "$source" "$target"
            ;;
        *.odb)
            command -v openroad >/dev/null || fail "openroad is not installed"
            cat > "$target.tcl" <<EOF
read_db $source
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [\$library getMasters] {
        set signals 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] eq "SIGNAL"} {
                incr signals
            }
        }
        if {!\$signals} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $target
EOF
            openroad -no_init -no_splash -exit "$target.tcl" > "$target.log" 2>&1 || fail "write_verilog failed, see $target.log"
            ;;
        *)
            fail "$source is neither a database (.odb) nor a netlist (.v)"
            ;;
    esac
    [[ -s $target ]] || fail "no netlist written from $source"
    grep -q '^module nce ' "$target" || fail "$source holds no module nce"

    # Every cell needs a model
    awk '$1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && $1 != "module" && $1 != "input" && $1 != "output" && $1 != "inout" && $1 != "wire" \
        && $1 != "assign" && $1 != "endmodule" && NF >= 2 { print $1 }' "$target" | sort -u > "$target.cells"
    if comm -23 "$target.cells" "$work/models/all.txt" | grep -q .; then
        fail "cells without a model in $source: $(comm -23 "$target.cells" "$work/models/all.txt" | tr '\n' ' ')"
    fi
}

# Build and runs
# Every run starts from three random states and from all ones, since the
# netlist's flops power up in any state and only the resets may clear them.
starts=("random1:+verilator+rand+reset+2 +verilator+seed+1" "random2:+verilator+rand+reset+2 +verilator+seed+2"
    "random3:+verilator+rand+reset+2 +verilator+seed+3" "ones:+verilator+rand+reset+1")

build() {
    local netlist=$1 dir=$2 begin=$SECONDS
    mkdir -p "$dir"
    set -- verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" --Mdir "$dir/obj" \
        --top-module "$top" -o bench "${models[@]}" "$netlist" "${bench_files[@]}"
    printf '%q ' "$@" > "$dir/build.cmd"
    echo >> "$dir/build.cmd"
    if ! "$@" > "$dir/build.log" 2>&1; then
        grep "%Error" "$dir/build.log" | head -10
        fail "Verilator could not build the bench on $netlist, see $dir/build.log"
    fi
    say "built $dir/obj/bench in $((SECONDS - begin)) s"
}

# One run passes with exit status 0, BENCH PASS as its last BENCH line and no
# failure line or simulator error.
judge() {
    local name=$1 log=$2 status
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    if [[ $status != 0 ]]; then
        echo "$name: ended with status $status ($log)"
        return 1
    fi
    if grep -q "^BENCH FAIL\|^%Error\|\$error\|Assertion failed\|^ERROR\|error:" "$log"; then
        echo "$name: $(grep -m 1 "^BENCH FAIL\|^%Error\|\$error\|Assertion failed\|^ERROR\|error:" "$log")"
        return 1
    fi
    if [[ $(grep "^BENCH " "$log" | tail -n 1) != "BENCH PASS" ]]; then
        echo "$name: no BENCH PASS as the bench's last line ($log)"
        return 1
    fi
    echo "$name: BENCH PASS, $(grep -o '^test [a-z]*: .*' "$log" | sed 's/^test [a-z]*: //'), $(cat "$log.seconds") s"
}

# Runs up to $threads at once, then judges each; prints one line a run
simulate() {
    local dir=$1 plusargs start name arguments failed=0
    local -a names=()
    for plusargs in "${runs[@]}"; do
        for start in "${starts[@]}"; do
            name="$(tr -d '+' <<< "$plusargs" | tr ' ' ',').${start%%:*}"
            names+=("$name")
            arguments="${start#*:} $plusargs +period_ns=$period"
            echo "cd $PWD && $dir/obj/bench $arguments" > "$dir/$name.log.cmd"
            while (($(jobs -rp | wc -l) >= threads)); do
                wait -n
            done
            # shellcheck disable=SC2086
            (
                begin=$EPOCHREALTIME
                timeout "$run_limit" "$dir/obj/bench" $arguments > "$dir/$name.log" 2>&1
                echo $? > "$dir/$name.log.status"
                awk -v begin="$begin" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f\n", end - begin }' > "$dir/$name.log.seconds"
            ) &
        done
    done
    wait
    for name in "${names[@]}"; do
        judge "$name" "$dir/$name.log" || failed=1
    done
    return $failed
}

if ((!selftest)); then
    netlist "$design" "$work/nce.v"
    build "$work/nce.v" "$work/design"
    if simulate "$work/design" > "$work/design/summary.txt"; then
        sed 's/^/eco_gatesim: /' "$work/design/summary.txt"
        echo "PASS eco gatesim: ${#runs[@]} runs of $top from ${#starts[@]} starts each on $design"
        exit 0
    fi
    sed 's/^/eco_gatesim: /' "$work/design/summary.txt"
    fail "$(grep -vc ': BENCH PASS' "$work/design/summary.txt") of $((${#runs[@]} * ${#starts[@]})) runs failed on $design"
fi

# Self-test
# Two bad netlists must each fail a bench check, not the build: the design's
# own with the tag error input of the RUN clear tied inactive, and the
# database that the ECO started from, which has no ERROR_CTRL.
wrong=0
netlist "$design" "$work/nce.v"
"$python" - "$work/nce.v" "$work/broken.v" eco_tag_error_n <<'EOF' > "$work/broken.txt" || fail "could not break $design: $(cat "$work/broken.txt")"
import re
import sys

source, target, net = sys.argv[1:]
loads = 0


def tie(match):
    global loads
    if match.group(1) == "Y":
        return match.group(0)
    loads += 1
    return ".%s(1'b1)" % match.group(1)


text = re.sub(r"\.(\w+)\(%s\)" % re.escape(net), tie, open(source).read())
if not loads:
    sys.exit("no load of %s" % net)
open(target, "w").write(text)
print("%d loads of %s tied high" % (loads, net))
EOF
say "broken netlist: $(cat "$work/broken.txt")"
netlist "$unchanged" "$work/unchanged.v"

for bad in broken unchanged; do
    build "$work/$bad.v" "$work/$bad"
    if simulate "$work/$bad" > "$work/$bad/summary.txt"; then
        say "selftest: the $bad netlist passed every run, but must fail"
        wrong=1
    elif ! grep -q '^BENCH FAIL' "$work/$bad"/*.log; then
        say "selftest: the $bad netlist failed with no bench check failing"
        wrong=1
    else
        say "selftest: the $bad netlist fails $(grep -vc ': BENCH PASS' "$work/$bad/summary.txt") of $((${#runs[@]} * ${#starts[@]})) runs, as it must"
    fi
    sed "s/^/eco_gatesim: $bad: /" "$work/$bad/summary.txt"
done
if ((wrong)); then
    echo "MISS eco gatesim selftest: a bad netlist passed"
    exit 1
fi
echo "PASS eco gatesim selftest: the broken and the unchanged netlist fail"
