#!/usr/bin/env bash
# ==========================================================================
# run_xprop.sh
# Four-state reset simulation of the RTL in Icarus
# ==========================================================================
set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "FAIL usage: run_xprop.sh WORK_DIR RTL_FILE..."
    exit 1
fi
work=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# The top module and its defines come from the level's design file
# (DESIGN_JSON, design.json if unset), the RTL files from the caller.
design=${DESIGN_JSON:-design.json}
[[ $design == /* ]] || design=$root/$design

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------
for tool in yosys iverilog vvp jq timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
for name in PDK_ROOT SLOW_LIB MACRO_SLOW; do
    [[ -n ${!name:-} ]] || { echo "FAIL $name is not set"; exit 1; }
done
for file in "$design" "$@"; do
    [[ -s $file ]] || { echo "FAIL missing file: $file"; exit 1; }
done
top=$(jq -r '.top // empty' "$design")
[[ -n $top ]] || { echo "FAIL no top module in $design"; exit 1; }
mapfile -t defines < <(jq -r '(.defines // {}) | to_entries[] | "\(.key)=\(.value)"' "$design")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
)
for file in "${models[@]}"; do
    [[ -s $file ]] || { echo "FAIL missing kit model: $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Elaborate, compile and run
# --------------------------------------------------------------------------
export RTL_FILES="$*"
export XPROP_TOP=$top
export XPROP_DEFINES="${defines[*]}"
export XPROP_NETLIST=$work/${top}_elaborated.v
if ! yosys -q -c "$here/elaborate.tcl" -l "$work/elaborate.log" > /dev/null 2>&1; then
    tail -20 "$work/elaborate.log"
    echo "FAIL elaboration"
    exit 1
fi

echo "Elaborated $top${defines:+ with ${defines[*]}}"

if ! iverilog -g2012 -DFUNCTIONAL -DTSF_TOP="$top" "${defines[@]/#/-D}" -s xprop_tb -o "$work/xprop.vvp" \
        "$here/xprop_tb.sv" "$XPROP_NETLIST" "${models[@]}" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | tail -20
    echo "FAIL compilation"
    exit 1
fi

status=0
timeout 600 vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1 || status=$?
grep -E "^(FAIL|core cycles|XPROP)" "$work/xprop.log" || true
if [[ $status -ne 0 ]]; then
    echo "FAIL simulator exit status $status"
    exit 1
fi
grep -q "^XPROP PASS" "$work/xprop.log"
