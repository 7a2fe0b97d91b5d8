#!/bin/bash
# Scan shift simulation of a database's netlist (Icarus, cell models from the kit's Liberty)
set -euo pipefail

selftest=0
if [[ ${1:-} == --selftest ]]; then
    selftest=1
    shift
fi
database=$(realpath -m "${1:?usage: scripts/scan_shift.sh [--selftest] DATABASE}")
cd "$(dirname "$0")/.."
work=${SCAN_WORK:-build/scan_shift}
kit=${PLATFORM_DIR:-build/kit/asap7}
libraries=$kit/lib/NLDM

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

[[ -f $database ]] || fail "cannot read $database"
for tool in openroad yosys iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Netlist
# Cells with no signal pins (taps, fill) have no model, so they are left out.
cat > "$work/netlist.tcl" <<EOF
read_db $database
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
write_verilog -remove_cells \$physical $work/nce.v
EOF
openroad -no_init -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || fail "write_verilog failed, see $work/netlist.log"
[[ -s $work/nce.v ]] || fail "no netlist written"

# Cell models
# The function is the same at every corner, so the typical views serve.
models=""
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        for file in "$libraries"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
            [[ -f $file ]] || fail "no Liberty for $group $vt"
            zcat -f "$file" > "$work/${group}_${vt}.lib"
            models="$models read_liberty -ignore_miss_func $work/${group}_${vt}.lib;"
        done
    done
done
yosys -q -l "$work/models.log" -p "$models write_verilog -noattr $work/cells.v" >/dev/null || fail "yosys could not read the Liberty"

# The SRAMs are left empty: scan_mode holds their enables low.
yosys -q -l "$work/sram.log" -p "read_liberty -lib $libraries/fakeram7_256x256.lib; read_liberty -lib $libraries/fakeram_256x128.lib; write_verilog -noattr -blackboxes $work/sram.v" >/dev/null \
    || fail "yosys could not read the SRAM views"

flops=$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' "$work/nce.v" || true)
((flops > 0)) || fail "no scan flops in the netlist"

# Bench run on a netlist
simulate() {
    local netlist=$1 log=$2
    iverilog -g2012 -o "$work/sim" -s scan_shift_tb tb/scan/scan_shift_tb.sv tb/scan/scan_cells.v \
        "$work/cells.v" "$work/sram.v" "$netlist" > "$log.build" 2>&1 || { cat "$log.build"; return 2; }
    vvp -n "$work/sim" +flops=$flops > "$log" 2>&1 || true
    grep -E '^(chain|FAIL|PASS)' "$log" || true
    grep -q '^PASS scan shift' "$log" && ! grep -q '^FAIL' "$log"
}

if ((selftest)); then
    # Break one chain: the SI of a scan flop halfway down the netlist is tied low.
    target=$((flops / 2))
    awk -v target=$target '
        /^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ / { count++ }
        count == target && !done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 }
        { print }
        END { exit !done }' "$work/nce.v" > "$work/broken.v" || fail "could not break a chain"
    cmp -s "$work/nce.v" "$work/broken.v" && fail "the broken netlist equals the netlist"
    if simulate "$work/broken.v" "$work/broken.log"; then
        echo "MISS scan shift selftest: the broken chain passed"
        exit 1
    fi
    grep -q '^FAIL chain' "$work/broken.log" || fail "the broken netlist did not simulate, see $work/broken.log"
    echo "PASS scan shift selftest: the broken chain fails"
    exit 0
fi

simulate "$work/nce.v" "$work/shift.log" || fail "see $work/shift.log"
