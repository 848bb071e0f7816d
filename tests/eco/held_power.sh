#!/usr/bin/env bash
# ==========================================================================
# held_power.sh
# Power of the held-valid run on a final netlist
# ==========================================================================
set -euo pipefail

if [[ $# -ne 3 ]]; then
    echo "FAIL usage: held_power.sh NETLIST SPEF WORK_DIR"
    exit 1
fi
name=$1
netlist=$(realpath -m "$1")
spef=$(realpath -m "$2")
work=$(realpath -m "$3")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# The level's design file (DESIGN_JSON, design.json if unset) gives the
# top module and the defines of its size, and the size the macro count.
design=${DESIGN_JSON:-design.json}
[[ $design == /* ]] || design=$root/$design

for tool in sta python3 jq timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
for file in "$design" "$netlist" "$spef"; do
    [[ -s $file ]] || { echo "FAIL missing file: $file"; exit 1; }
done
top=$(jq -r '.top // empty' "$design")
[[ -n $top ]] || { echo "FAIL no top module in $design"; exit 1; }
defines=$(jq -r '(.defines // {}) | to_entries | map("\(.key)=\(.value)") | join(" ")' "$design")
wires=$(jq -r '.defines.TSF_WIRES // "64"' "$design")
if [[ ! $wires =~ ^[0-9]+$ || $((wires % 8)) -ne 0 ]]; then
    echo "FAIL $design gives $wires wires, not a multiple of 8"
    exit 1
fi
macro_count=$((wires / 8 + 4))
rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------
# Release 2.0's netlist fails the test on its gate enables alone, and its
# activity is measured all the same. Any other error stops here.
status=0
HELD_DEFINES=$defines HELD_VCD=$work/held.vcd "$root/tests/held/run_held.sh" netlist "$work/run" "$netlist" > "$work/held.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
    if ! grep -q "gate enable high in" "$work/run/held.log" || grep "^ERROR" "$work/run/held.log" | grep -qv "gate enable"; then
        tail -20 "$work/held.log"
        echo "FAIL held-valid run on $name"
        exit 1
    fi
    echo "The held-valid run on $name fails on its gate enables only"
fi
[[ -s $work/held.vcd ]] || { echo "FAIL no VCD written"; exit 1; }

# --------------------------------------------------------------------------
# Power at the typical corner
# --------------------------------------------------------------------------
if ! (cd "$root" && POWER_TOP=$top POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$work/held.vcd POWER_SCOPE=tsf_held_tb/dut \
        POWER_SDC=$root/flow/sdc/tsf_func.sdc POWER_RESULT=$work/held.power.txt POWER_CELLS=$work/held.cells.txt \
        POWER_MIN_ANNOTATED_PCT=95 POWER_MACRO_COUNT=$macro_count \
        timeout 1800 sta -no_init -no_splash -threads 1 -exit "$root/tests/power/power.tcl") > "$work/sta.log" 2>&1 \
        || [[ ! -s $work/held.power.txt ]]; then
    grep -E '^(FAIL|Error)' "$work/sta.log" | head -20 || tail -20 "$work/sta.log"
    echo "FAIL power of the held-valid run"
    exit 1
fi
grep -E "^(total_mw|stdcell_mw|macro_mw) " "$work/held.power.txt"
python3 "$here/link_share.py" "$work/held.cells.txt" "$netlist" | tee "$work/link_share.txt"
