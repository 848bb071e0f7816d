#!/usr/bin/env bash
# ==========================================================================
# run_scan_shift.sh
# Scan shift simulation of a stitched netlist in Icarus
# ==========================================================================
set -euo pipefail

# UNSCANNED names registers that join no chain, one a line, such as those
# that an ECO adds without scan. The top module is read from the level's
# design file (DESIGN_JSON, design.json if unset).
if [[ $# -ne 3 && $# -ne 4 ]]; then
    echo "FAIL usage: run_scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR [UNSCANNED]"
    exit 1
fi
netlist=$1
report=$2
work=$3
unscanned_file=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${DESIGN_JSON:-design.json}
[[ $design == /* ]] || design=$root/$design

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------
for tool in iverilog vvp jq timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "FAIL PDK_ROOT is not set"; exit 1; }
for file in "$design" "$netlist" "$report" ${unscanned_file:+"$unscanned_file"}; do
    [[ -s $file ]] || { echo "FAIL missing file: $file"; exit 1; }
done
top=$(jq -r '.top // empty' "$design")
[[ -n $top ]] || { echo "FAIL no top module in $design"; exit 1; }
if ! grep -qE "^module [\\]?$top[ (]" "$netlist"; then
    echo "FAIL $netlist holds no module $top"
    exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
)
for file in "$cells" "${models[@]}"; do
    [[ -s $file ]] || { echo "FAIL missing kit model: $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
chains=$(grep -c '^chain ' "$report" || true)
if [[ $chains -ne 8 ]]; then
    echo "FAIL $report lists $chains chains, not 8"
    exit 1
fi
lengths=$(awk '/^chain / {printf "+length%s=%s ", $2, $6}' "$report")
listed=$(awk '/^chain / {total += $6} END {print total}' "$report")
registers=$(grep -cE '^ *sg13g2_s?df[a-z0-9_]* ' "$netlist" || true)

# Each register named as unscanned must be a register of the netlist
# without a scan input.
unscanned=0
if [[ -n $unscanned_file ]]; then
    while read -r name _; do
        [[ -z $name || $name == \#* ]] && continue
        if ! awk -v name="$name" '$1 ~ /^sg13g2_df/ && ($2 == name || $2 == "\\" name) { found = 1 } END { exit !found }' "$netlist"; then
            echo "FAIL $name is not a register without scan in $netlist"
            exit 1
        fi
        unscanned=$((unscanned + 1))
    done < "$unscanned_file"
fi

# Registers that neither the chain report nor the unscanned list names
# are printed, every spare flop among them by name.
{
    sed -n 's/^  \([^ ]*\)$/\1/p' "$report"
    if [[ -n $unscanned_file ]]; then
        awk '$1 !~ /^#/ && NF {print $1}' "$unscanned_file"
    fi
} | LC_ALL=C sort -u > "$work/named.txt"
awk '$1 ~ /^sg13g2_s?df/ {name = $2; sub(/^\\/, "", name); print name}' "$netlist" | LC_ALL=C sort -u > "$work/registers.txt"
LC_ALL=C comm -23 "$work/registers.txt" "$work/named.txt" > "$work/unchained.txt"
if [[ -s $work/unchained.txt ]]; then
    grep '^spare_' "$work/unchained.txt" | sed 's/^/FAIL spare flop outside the chains: /' || true
    grep -v '^spare_' "$work/unchained.txt" | head -20 | sed 's/^/FAIL register outside the chains: /' || true
    echo "FAIL $(wc -l < "$work/unchained.txt") registers of $netlist join no chain"
    exit 1
fi
if [[ $registers -ne $((listed + unscanned)) ]]; then
    echo "FAIL the netlist holds $registers registers and the chains $listed, with $unscanned named as unscanned"
    exit 1
fi
echo "Chains: $lengths($registers registers, $unscanned of them unscanned)"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# Every register output gets 0.1 ns, because with zero delays Icarus lets a
# register behind a deeper clock path take its neighbour's new value.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells" > "$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_delayed.v" || true)
if [[ $delayed -lt 2 ]]; then
    echo "FAIL no register output delay was added to the cell models"
    exit 1
fi

# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------
if ! iverilog -g2012 -DFUNCTIONAL -DTSF_TOP="$top" -s scan_shift_tb -o "$work/scan_shift.vvp" \
        "$here/scan_shift_tb.sv" "${models[@]}" "$work/sg13g2_stdcell_delayed.v" \
        "$netlist" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | tail -20
    echo "FAIL compilation"
    exit 1
fi

status=0
timeout 900 vvp -n "$work/scan_shift.vvp" $lengths > "$work/scan_shift.log" 2>&1 || status=$?
grep -E "^(FAIL|chain|SCAN)" "$work/scan_shift.log" || true
if [[ $status -ne 0 ]]; then
    echo "FAIL simulator exit status $status"
    exit 1
fi
grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"
