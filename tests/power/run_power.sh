#!/usr/bin/env bash
# ==========================================================================
# run_power.sh
# Power and SRAM enables under the bench workloads
# ==========================================================================
set -euo pipefail

estimate=0
if [[ ${1:-} == --estimate ]]; then
    estimate=1
    shift
fi
if [[ $# -ne 3 ]]; then
    echo "FAIL usage: run_power.sh [--estimate] NETLIST SPEF|none WORK_DIR"
    exit 1
fi
netlist=$(realpath -m "$1")
spef=$2
work=$(realpath -m "$3")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------
idle_limit_pct=15
quarter_limit_pct=40
# Release 2.0's standard-cell power targets at the typical corner (mW), by
# top module. The specification sets none for tsf80, so its figures are
# printed and not judged.
declare -A idle_limit_mw=([tsf]=3.10)
declare -A quarter_limit_mw=([tsf]=8.60)
declare -A full_limit_mw=([tsf]=28.65)
enable_limit_pct=98
test_enable_limit_pct=100
# Stopped regions get no work from a window of EOW words, so in the idle run their gates block every edge
stopped_limit_pct=100
annotated_min_pct=95

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------
for tool in verilator sta python3 jq awk timeout realpath; do
    command -v "$tool" > /dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
if ! verilator --version | grep -q '^Verilator 5\.'; then
    echo "FAIL Verilator 5 is needed, found: $(verilator --version)"
    exit 1
fi
[[ -n ${PDK_ROOT:-} ]] || { echo "FAIL PDK_ROOT is not set"; exit 1; }
[[ -s $netlist ]] || { echo "FAIL missing file: $netlist"; exit 1; }
if [[ $spef != none ]]; then
    spef=$(realpath -m "$spef")
    [[ -s $spef ]] || { echo "FAIL missing file: $spef"; exit 1; }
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

# The level's design file (DESIGN_JSON, design.json if unset) gives the
# top module, the bench and the defines of its size. Each queue bank holds
# eight wires, and there are four vote banks.
design=${DESIGN_JSON:-design.json}
[[ $design == /* ]] || design=$root/$design
[[ -s $design ]] || { echo "FAIL missing design file: $design"; exit 1; }
top=$(jq -r '.top // empty' "$design")
[[ -n $top ]] || { echo "FAIL no top module in $design"; exit 1; }
mapfile -t defines < <(jq -r '(.defines // {}) | to_entries[] | "\(.key)=\(.value)"' "$design")
wires=$(jq -r '.defines.TSF_WIRES // "64"' "$design")
if [[ ! $wires =~ ^[0-9]+$ || $((wires % 8)) -ne 0 ]]; then
    echo "FAIL $design gives $wires wires, not a multiple of 8"
    exit 1
fi
macro_count=$((wires / 8 + 4))
if ! grep -qE "^module [\\]?$top[ (]" "$netlist"; then
    echo "FAIL $netlist holds no module $top"
    exit 1
fi
bench_top=$(jq -r '.bench.top' "$design")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design" | sed "s|^|$root/|")
for file in "${bench_files[@]}"; do
    [[ -s $file ]] || { echo "FAIL missing bench file: $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Enable counter on a bad case
# --------------------------------------------------------------------------
held_high=(
    --clock tsf_tb/dut/clk --start-ns 0 --end-ns 100 --limit-pct "$enable_limit_pct"
    --signal "tsf_tb/dut/g_queue[0].u_queue_bank.u_sram.u_sram/A_MEN"
    --signal "tsf_tb/dut/g_queue[0].u_queue_bank.u_sram.u_sram/B_MEN"
    --signal "tsf_tb/dut/g_vote[0].u_vote_bank.u_sram.u_sram/A_MEN"
    --signal "tsf_tb/dut/g_vote[0].u_vote_bank.u_sram.u_sram/B_MEN"
)
held_high_vcd=$root/tests/cases/sram_enable_held_high.vcd
if python3 "$here/enable_share.py" "$held_high_vcd" "${held_high[@]}" > "$work/held_high.log" 2>&1 ||
        ! grep -qF "FAIL every SRAM enable low on at least 0.00 % of 10 cycles, lowest tsf_tb/dut/g_vote[0]" \
        "$work/held_high.log"; then
    cat "$work/held_high.log"
    echo "FAIL the enable counter did not fail an enable held high"
    exit 1
fi
if python3 "$here/enable_share.py" "$held_high_vcd" "${held_high[@]}" --signal tsf_tb/dut/absent/A_MEN \
        > "$work/absent.log" 2>&1 || ! grep -qF "FAIL tsf_tb/dut/absent/A_MEN is not in the VCD" "$work/absent.log"; then
    cat "$work/absent.log"
    echo "FAIL the enable counter did not fail an enable missing from the VCD"
    exit 1
fi

# --------------------------------------------------------------------------
# Root gate counter on a bad case
# --------------------------------------------------------------------------
root_regions=(input queue merge lanes vote output)
stopped_regions=(queue merge lanes vote output)
test_enables=()
for region in "${root_regions[@]}"; do
    test_enables+=(--signal "tsf_tb/dut/u_gate_$region.u_gate/SCE")
done
stopped_gates=()
for region in "${stopped_regions[@]}"; do
    stopped_gates+=(--signal "tsf_tb/dut/u_gate_$region.u_gate/GATE")
done

gate_case=$root/tests/cases/root_gate_held_high.vcd
gate_case_window=(--clock tsf_tb/dut/clk --start-ns 0 --end-ns 100)
if python3 "$here/enable_share.py" "$gate_case" "${gate_case_window[@]}" --limit-pct "$test_enable_limit_pct" \
        --label "every root gate test enable" "${test_enables[@]}" > "$work/test_enable_held_high.log" 2>&1 ||
        ! grep -qF "FAIL every root gate test enable low on at least 0.00 % of 10 cycles, lowest tsf_tb/dut/u_gate_input.u_gate/SCE" \
        "$work/test_enable_held_high.log"; then
    cat "$work/test_enable_held_high.log"
    echo "FAIL the enable counter did not fail a root gate test enable held high"
    exit 1
fi
if python3 "$here/enable_share.py" "$gate_case" "${gate_case_window[@]}" --limit-pct "$stopped_limit_pct" \
        --label "every stopped region's gate enable" "${stopped_gates[@]}" > "$work/gate_held_high.log" 2>&1 ||
        ! grep -qF "FAIL every stopped region's gate enable low on at least 0.00 % of 10 cycles, lowest tsf_tb/dut/u_gate_lanes.u_gate/GATE" \
        "$work/gate_held_high.log"; then
    cat "$work/gate_held_high.log"
    echo "FAIL the enable counter did not fail a stopped region's gate enable held high"
    exit 1
fi

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# Verilator evaluates a sequential UDP as combinational logic, so a register
# behind another on the same edge takes its new value, and it leaves the
# delayed signals of $recrem undriven. Registers and latches therefore
# become always blocks, and the timing checks go.
sed -E \
    -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
    -e '/^\s*wire\s+delayed_/d' \
    -e 's/\bdelayed_(\w+)/\1/g' \
    -e 's/^(\s*)ihp_dff_r \((\w+), \w+, (\w+), (\w+), (\w+), \w+\);/\1reg state;\n\1always @(posedge \3 or posedge \5) if (\5) state <= 1'"'"'b0; else state <= \4;\n\1assign \2 = state;/' \
    -e 's/^(\s*)ihp_dff_sr_1 \((\w+), \w+, (\w+), (\w+), (\w+), (\w+), \w+\);/\1reg state;\n\1always @(posedge \3 or posedge \5 or posedge \6) if (\5) state <= 1'"'"'b1; else if (\6) state <= 1'"'"'b0; else state <= \4;\n\1assign \2 = state;/' \
    -e 's/^(\s*)ihp_latch \((\w+), \w+, (\w+), (\w+)\);/\1reg state;\n\1always @* if (\3) state = \4;\n\1assign \2 = state;/' \
    -e 's/^(\s*)ihp_latch_r \((\w+), \w+, (\w+), (\w+), (\w+)\);/\1reg state;\n\1always @* if (\5) state = 1'"'"'b0; else if (\3) state = \4;\n\1assign \2 = state;/' \
    "$cells" > "$work/sg13g2_stdcell_behavioral.v"

storage=$(grep -cE '^\s*ihp_(dff|latch)' "$cells" || true)
rewritten=$(grep -c '^\s*reg state;' "$work/sg13g2_stdcell_behavioral.v" || true)
left=$(grep -cE '^\s*ihp_(dff|latch)|delayed_|specify' "$work/sg13g2_stdcell_behavioral.v" || true)
if [[ $storage -lt 1 || $rewritten -ne $storage || $left -ne 0 ]]; then
    echo "FAIL cell models: $rewritten of $storage registers and latches rewritten, $left lines left over"
    exit 1
fi

# --------------------------------------------------------------------------
# SRAM enables
# --------------------------------------------------------------------------
mapfile -t srams < <(grep -oE '^\s*RM_IHPSG13_2P_\w+\s+\\?\S+' "$netlist" | awk '{sub(/^\\/, "", $2); print $2}')
if [[ ${#srams[@]} -ne $macro_count ]]; then
    echo "FAIL the netlist holds ${#srams[@]} SRAM instances, not $macro_count"
    exit 1
fi
enables=()
for sram in "${srams[@]}"; do
    enables+=(--signal "tsf_tb/dut/$sram/A_MEN" --signal "tsf_tb/dut/$sram/B_MEN")
done

# --------------------------------------------------------------------------
# Root clock gates
# --------------------------------------------------------------------------
# The VCD names each gate by its escaped instance name, less the backslash.
mapfile -t gates < <(awk '$1 == "sg13g2_slgcp_1" && $2 ~ /^\\u_gate_[a-z]+\.u_gate$/ { print substr($2, 2) }' "$netlist")
for region in "${root_regions[@]}"; do
    if [[ " ${gates[*]} " != *" u_gate_$region.u_gate "* ]]; then
        echo "FAIL the netlist holds no sg13g2_slgcp_1 named u_gate_$region.u_gate"
        exit 1
    fi
done

# --------------------------------------------------------------------------
# Gate-level bench
# --------------------------------------------------------------------------
cat > "$work/power_dump.sv" << 'EOF'
`timescale 1ns / 1ps

module power_dump;

    real   start_ns;
    string vcd_file;

    initial begin
        if ($value$plusargs("vcd=%s", vcd_file) && $value$plusargs("vcd_start_ns=%f", start_ns)) begin
            $dumpfile(vcd_file);
            #(start_ns);
            $dumpvars(0, tsf_tb.dut);
        end
    end

endmodule

bind tsf_tb power_dump u_power_dump ();
EOF

# The bench compiles to one very large C++ function, which takes over ten
# minutes to optimize. The model is built without optimization, since each
# run then takes seconds.
started=$SECONDS
if ! (cd "$work" && timeout 3600 verilator --binary --timing -j 3 --build-jobs 3 \
        -Wno-fatal -Wno-lint -Wno-style --trace --trace-underscore \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -DFUNCTIONAL "${defines[@]/#/-D}" --top-module "$bench_top" -Mdir build -o tsf_gate \
        "${bench_files[@]}" power_dump.sv "${models[0]}" sg13g2_stdcell_behavioral.v "${models[@]:1}" \
        "$netlist") > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -20 || tail -20 "$work/build.log"
    echo "FAIL gate-level bench build"
    exit 1
fi
build_seconds=$((SECONDS - started))
echo "Bench built on the netlist in $build_seconds s"

# The last bench line must be BENCH PASS, ahead of the simulator's report.
bench_passed() {
    local log=$1
    local last
    last=$(grep -v '^- ' "$log" | tail -1)
    [[ $last == "BENCH PASS" ]] && ! grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log"
}

figure() {
    local log=$1
    local name=$2
    local values
    values=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
    [[ $(wc -w <<< "$values") -eq 1 && $values =~ ^[0-9]+$ ]] || return 1
    echo "$values"
}

# --------------------------------------------------------------------------
# Workloads
# --------------------------------------------------------------------------
# Each run goes twice: once to find its steady window, then again with the
# VCD from the window start. The tail after the window end is cut off.
declare -A start_ns end_ns total_mw macro_mw stdcell_mw clock_mw annotated_pct seconds region_mw
regions=()
workloads=(workload quarter idle)
for name in "${workloads[@]}"; do
    for pass in window vcd; do
        started=$SECONDS
        log=$work/$name.$pass.log
        arguments=("+test=$name")
        if [[ $pass == vcd ]]; then
            arguments+=("+vcd=$work/$name.full.vcd" "+vcd_start_ns=${start_ns[$name]}")
        fi
        status=0
        timeout 900 "$work/build/tsf_gate" "${arguments[@]}" > "$log" 2>&1 || status=$?
        if [[ $status -ne 0 ]] || ! bench_passed "$log"; then
            grep -E '^(ERROR|BENCH|%Error)' "$log" | head -20 || true
            echo "FAIL $name bench run on the netlist (exit status $status), see $log"
            exit 1
        fi
        if ! first=$(figure "$log" steady_start_ns) || ! last=$(figure "$log" steady_end_ns); then
            echo "FAIL $name printed no single steady window, see $log"
            exit 1
        fi
        if [[ $pass == window ]]; then
            start_ns[$name]=$first
            end_ns[$name]=$last
        elif [[ $first != "${start_ns[$name]}" || $last != "${end_ns[$name]}" ]]; then
            echo "FAIL $name steady window moved from ${start_ns[$name]}..${end_ns[$name]} to $first..$last ns"
            exit 1
        fi
        seconds[$name,$pass]=$((SECONDS - started))
    done

    vcd=$work/$name.vcd
    full=$work/$name.full.vcd
    if ! grep -m1 -q '^\$timescale 1ps \$end' "$full"; then
        echo "FAIL $full is not in picoseconds"
        exit 1
    fi
    # Real-valued lines are dropped, because the timer reads their values
    # as bit changes.
    awk -v end="$((end_ns[$name] * 1000))" \
        '/^#[0-9]+$/ { if (substr($0, 2) + 0 >= end) { print "#" end; exit } } !/^r/ { print }' \
        "$full" > "$vcd"
    rm -f "$full"
    opening=$(grep -m1 '^#' "$vcd" || true)
    closing=$(tail -1 "$vcd")
    if [[ $opening != "#$((start_ns[$name] * 1000))" || $closing != "#$((end_ns[$name] * 1000))" ]]; then
        echo "FAIL $vcd runs from '$opening' to '$closing', not over the steady window"
        exit 1
    fi

    started=$SECONDS
    result=$work/$name.power.txt
    if ! (cd "$root" && POWER_TOP=$top POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$vcd POWER_SCOPE=tsf_tb/dut \
            POWER_SDC=$root/flow/sdc/tsf_func.sdc POWER_RESULT=$result POWER_CELLS=$work/$name.cells.txt \
            POWER_MIN_ANNOTATED_PCT=$annotated_min_pct POWER_MACRO_COUNT=$macro_count \
            timeout 1800 sta -no_init -no_splash -threads 1 -exit "$here/power.tcl") \
            > "$work/$name.sta.log" 2>&1 || [[ ! -s $result ]]; then
        grep -E '^(FAIL|Error)' "$work/$name.sta.log" | head -20 || tail -20 "$work/$name.sta.log"
        echo "FAIL $name power analysis, see $work/$name.sta.log"
        exit 1
    fi
    seconds[$name,power]=$((SECONDS - started))

    for key in total_mw macro_mw stdcell_mw clock_mw annotated_pct; do
        value=$(awk -v key="$key" '$1 == key {print $2}' "$result")
        if [[ ! $value =~ ^-?[0-9]+\.[0-9]+$ ]]; then
            echo "FAIL $result gives no $key"
            exit 1
        fi
        declare -n column=$key
        column[$name]=$value
        unset -n column
    done

    # Every line of the result must be read, and the regions must not
    # change between workloads.
    found=()
    while read -r key rest; do
        case $key in
            total_mw | macro_mw | stdcell_mw | clock_mw | annotated_pct)
                ;;
            region)
                read -r region clock register extra <<< "$rest"
                if [[ -z $region || -n $extra || ! $clock =~ ^-?[0-9]+\.[0-9]+$ || ! $register =~ ^-?[0-9]+\.[0-9]+$ ]]; then
                    echo "FAIL unparsed line in $result: $key $rest"
                    exit 1
                fi
                found+=("$region")
                region_mw[$name,$region]=$(awk -v a="$clock" -v b="$register" 'BEGIN { printf "%.4f", a + b }')
                region_mw[$name,$region,clock]=$clock
                ;;
            *)
                echo "FAIL unparsed line in $result: $key $rest"
                exit 1
                ;;
        esac
    done < "$result"
    if [[ ${#found[@]} -lt 8 ]]; then
        echo "FAIL $result gives ${#found[@]} clock-gating regions"
        exit 1
    fi
    if [[ ${#regions[@]} -eq 0 ]]; then
        regions=("${found[@]}")
    elif [[ ${regions[*]} != "${found[*]}" ]]; then
        echo "FAIL the regions of $name differ from those of ${workloads[0]}"
        exit 1
    fi
    echo "$name: ${stdcell_mw[$name]} mW of standard cells"
done

# --------------------------------------------------------------------------
# Enable counts
# --------------------------------------------------------------------------
# The counter's verdict line goes to counted. A run without one, or one
# that fails without a FAIL line, stops the script.
enable_count() {
    local log=$1
    local name=$2
    shift 2
    local status=0
    python3 "$here/enable_share.py" "$work/$name.vcd" --clock tsf_tb/dut/clk \
        --start-ns "${start_ns[$name]}" --end-ns "${end_ns[$name]}" "$@" > "$log" 2>&1 || status=$?
    counted=$(grep -E '^(PASS|FAIL) every ' "$log" || true)
    if [[ -z $counted || ($status -ne 0 && $counted != FAIL*) ]]; then
        cat "$log"
        echo "FAIL enable count on $work/$name.vcd"
        exit 1
    fi
}

# SRAM enables in the idle run
enable_count "$work/enable_share.txt" idle --limit-pct "$enable_limit_pct" "${enables[@]}"
enable_verdict=$counted

# Root gate test enables in every run
declare -A test_enable_verdict
for name in "${workloads[@]}"; do
    enable_count "$work/$name.test_enable.txt" "$name" --limit-pct "$test_enable_limit_pct" \
        --label "every root gate test enable in the $name run" "${test_enables[@]}"
    test_enable_verdict[$name]=$counted
done

# Stopped regions in the idle run
enable_count "$work/stopped_gates.txt" idle --limit-pct "$stopped_limit_pct" \
    --label "every stopped region's gate enable in the idle run" "${stopped_gates[@]}"
stopped_verdict=$counted

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
ratio() {
    awk -v part="$1" -v full="$2" 'BEGIN { if (full <= 0) exit 1; printf "%.1f", 100.0 * part / full }'
}

verdict() {
    awk -v part="$1" -v full="$2" -v limit="$3" 'BEGIN { print (100.0 * part <= limit * full) ? "PASS" : "FAIL" }'
}

full=${stdcell_mw[workload]}
quarter_pct=$(ratio "${stdcell_mw[quarter]}" "$full") || { echo "FAIL full-load standard-cell power is $full mW"; exit 1; }
idle_pct=$(ratio "${stdcell_mw[idle]}" "$full")

if [[ $spef == none ]]; then
    parasitics="none, so nets carry pin capacitance only (pre-layout estimate)"
    clocks="ideal, since the netlist has no parasitics"
elif [[ $estimate -eq 1 ]]; then
    parasitics="$spef, estimated from the placement"
    clocks="propagated"
else
    parasitics=$spef
    clocks="propagated"
fi

# Results from estimated parasitics are marked on every verdict line.
if [[ $spef == none || $estimate -eq 1 ]]; then
    title="Power of $top at $wires wires under the bench workloads (ESTIMATE, before routing)"
    mark=" (estimate)"
else
    title="Power of $top at $wires wires under the bench workloads"
    mark=""
fi

region_label() {
    case $1 in
        trunk)   echo "clock trunk" ;;
        ungated) echo "ungated branch" ;;
        cfg_clk) echo "cfg_clk domain" ;;
        *)       echo "$1" ;;
    esac
}

at_most() {
    awk -v value="$1" -v limit="$2" 'BEGIN { print (value <= limit) ? "PASS" : "FAIL" }'
}

# A level without mW targets gets INFO lines for its mW figures.
milliwatts() {
    local label=$1
    local value=$2
    local limit=$3
    if [[ -n $limit ]]; then
        echo "$(at_most "$value" "$limit") $label standard-cell power $value mW (limit $limit mW)$mark"
    else
        echo "INFO $label standard-cell power $value mW (no target for $top)$mark"
    fi
}

if [[ -n ${full_limit_mw[$top]:-} ]]; then
    judged="the ratios, the enables and release 2.0's mW targets"
else
    judged="the ratios and the enables, since the specification sets no mW target for $top"
fi

verdicts=(
    "$(verdict "${stdcell_mw[idle]}" "$full" "$idle_limit_pct") idle standard-cell power $idle_pct % of full load (limit $idle_limit_pct %)$mark"
    "$(verdict "${stdcell_mw[quarter]}" "$full" "$quarter_limit_pct") quarter-occupancy standard-cell power $quarter_pct % of full load (limit $quarter_limit_pct %)$mark"
    "$(milliwatts idle "${stdcell_mw[idle]}" "${idle_limit_mw[$top]:-}")"
    "$(milliwatts quarter-occupancy "${stdcell_mw[quarter]}" "${quarter_limit_mw[$top]:-}")"
    "$(milliwatts full-load "$full" "${full_limit_mw[$top]:-}")"
    "$enable_verdict$mark"
)
for name in "${workloads[@]}"; do
    verdicts+=("${test_enable_verdict[$name]}$mark")
done
verdicts+=("$stopped_verdict$mark")

report=$work/power_report.txt
{
    echo "$title"
    echo
    printf "%-12s %s\n" "Netlist"    "$netlist"
    printf "%-12s %s\n" "Parasitics" "$parasitics"
    printf "%-12s %s\n" "Corner"     "typical, 1.20 V, 25 C, as in sign-off's power check"
    printf "%-12s %s\n" "Clocks"     "$clocks"
    printf "%-12s %s\n" "Activity"   "zero-delay two-state simulation of the netlist ($(verilator --version | awk '{print $1, $2}'))"
    printf "%-12s %s\n" ""           "over the steady window of each run, so glitches are not counted"
    printf "%-12s %s\n" "SRAM power" "from the kit's Liberty model of the macros, an estimate"
    printf "%-12s %s\n" "Judged"     "$judged"
    echo
    printf "%-9s  %-15s  %10s  %10s  %13s  %10s  %7s  %10s\n" \
        "Workload" "Window (ns)" "Total (mW)" "Macro (mW)" "Std cell (mW)" "Clock (mW)" "Ratio" "Annotated"
    for name in "${workloads[@]}"; do
        printf "%-9s  %-15s  %10.3f  %10.3f  %13.3f  %10.3f  %5.1f %%  %8.1f %%\n" "$name" \
            "${start_ns[$name]}-${end_ns[$name]}" "${total_mw[$name]}" "${macro_mw[$name]}" \
            "${stdcell_mw[$name]}" "${clock_mw[$name]}" "$(ratio "${stdcell_mw[$name]}" "$full")" \
            "${annotated_pct[$name]}"
    done
    echo
    echo "Ratio is standard-cell power over that of the full-occupancy run (test=workload)."
    echo "Clock is the clock network: trunk, root and leaf gates, and clock buffers."
    echo
    echo "Standard-cell power by clock-gating region (mW): the region's clock cells and the"
    echo "registers that they clock. The ungated branch holds everything on clk outside the"
    echo "root gates, leaf gates and their registers included. Logic is every other standard cell."
    echo
    printf "%-16s" "Region"
    for name in "${workloads[@]}"; do
        printf "  %9s  %9s" "$name" "of clock"
    done
    echo
    for region in "${regions[@]}"; do
        printf "%-16s" "$(region_label "$region")"
        for name in "${workloads[@]}"; do
            printf "  %9.3f  %9.3f" "${region_mw[$name,$region]}" "${region_mw[$name,$region,clock]}"
        done
        echo
    done
    printf "%-16s" "logic"
    for name in "${workloads[@]}"; do
        logic_mw=${stdcell_mw[$name]}
        for region in "${regions[@]}"; do
            logic_mw=$(awk -v a="$logic_mw" -v b="${region_mw[$name,$region]}" 'BEGIN { printf "%.4f", a - b }')
        done
        printf "  %9.3f  %9s" "$logic_mw" ""
    done
    echo
    echo
    echo "Wall times in seconds, after $build_seconds s to build the bench on the netlist"
    echo
    printf "%-9s  %11s  %11s  %11s\n" "Workload" "Window run" "VCD run" "Power"
    for name in "${workloads[@]}"; do
        printf "%-9s  %11d  %11d  %11d\n" "$name" "${seconds[$name,window]}" "${seconds[$name,vcd]}" \
            "${seconds[$name,power]}"
    done
    echo
    echo "SRAM enables in the idle run, sampled at each rising edge of clk"
    echo
    grep -vE '^(PASS|FAIL)' "$work/enable_share.txt"
    for name in "${workloads[@]}"; do
        echo
        echo "Root gate test enables (SCE) in the $name run, sampled at each rising edge of clk"
        echo
        grep -vE '^(PASS|FAIL)' "$work/$name.test_enable.txt"
    done
    echo
    echo "Root gate enables (GATE) of the regions stopped in an idle window, in the idle run"
    echo
    grep -vE '^(PASS|FAIL)' "$work/stopped_gates.txt"
    echo
    printf "%s\n" "${verdicts[@]}"
} > "$report"

echo "Judged at $top: $judged"
printf "%s\n" "${verdicts[@]}"
if printf "%s\n" "${verdicts[@]}" | grep -q '^FAIL'; then
    exit 1
fi
