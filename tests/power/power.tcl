# ==========================================================================
# power.tcl
# Power of a netlist under one workload's activity
# ==========================================================================

# --------------------------------------------------------------------------
# Typical corner, as in sign-off's power check
# --------------------------------------------------------------------------
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

read_liberty $::env(TYP_LIB)
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Without a SPEF the nets carry pin capacitance only, because the kit's
# wire-load tables are not applied.
if {$::env(POWER_SPEF) ne "none"} {
    read_spef $::env(POWER_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        puts "FAIL no parasitic annotation count in:\n$annotation"
        exit 1
    }

    # A driver without a load (an unused macro output or input port bit)
    # has no wire, so only loaded drivers must be annotated.
    set lines {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        if {[string match "Found *" $line]} break
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    if {[llength $lines] != $unannotated} {
        puts "FAIL $unannotated unannotated drivers counted, [llength $lines] listed"
        exit 1
    }
    set loaded 0
    foreach line $lines {
        set name [string trim $line]
        set pins [get_pins -quiet $name]
        if {[llength $pins]} {
            set nets [get_nets -quiet -of_objects $pins]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            set nets [get_nets -quiet $name]
        } else {
            puts "FAIL unannotated driver not found: $name"
            exit 1
        }
        # An open output, such as a spare cell's, has no net.
        if {![llength $nets] || $nets eq "NULL"} continue
        set loads [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
        foreach port [get_ports -quiet [get_full_name $nets]] {
            if {[get_property $port direction] eq "output"} {
                incr loads
            }
        }
        if {$loads > 0} {
            puts "FAIL loaded driver without parasitics: $name"
            incr loaded
        }
    }
    if {$loaded > 0} {
        puts "FAIL $loaded loaded drivers have no parasitics in $::env(POWER_SPEF)"
        exit 1
    }
    puts "Parasitics: [expr {$unannotated - $loaded}] drivers without a load and without parasitics"
}

# --------------------------------------------------------------------------
# Functional constraints
# --------------------------------------------------------------------------
# Clocks are propagated only in a netlist with parasitics. Before layout a
# clock gate drives hundreds of registers unbuffered, and the slow clock
# slew that results would inflate their internal power several times.
if {$::env(POWER_SPEF) ne "none"} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set pins      0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated
    }
}
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "Activity from the VCD on %d of %d pins (%.1f %%)" $annotated $pins $annotated_pct]

# A scope that misses the netlist leaves the pins at default activity.
if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
    puts "FAIL only $annotated of $pins pins have activity from $::env(POWER_VCD)"
    exit 1
}

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
report_power -digits 4

set scene    [sta::cmd_scene]
set total_mw [expr {1e3 * [lindex [sta::design_power $scene] 3]}]

set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*"]
if {[llength $macro_cells] != $::env(POWER_MACRO_COUNT)} {
    puts "FAIL [llength $macro_cells] SRAM instances, not $::env(POWER_MACRO_COUNT)"
    exit 1
}
set macro_mw 0.0
foreach cell $macro_cells {
    set macro_mw [expr {$macro_mw + 1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
}
report_power -digits 4 -instances $macro_cells

# --------------------------------------------------------------------------
# Clock-gating regions
# --------------------------------------------------------------------------
# The clock nets are walked from each clock port through buffers, inverters
# and clock gates. A root gate u_gate_* starts its region, and the cells
# between the clk port and the root gates form the trunk. Everything else
# on clk is the ungated branch, leaf gates and their registers included.
proc clock_cell {cell} {
    set ref [get_property $cell ref_name]
    return [expr {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref]
                  || [string match sg13g2_slgcp_* $ref]}]
}

proc output_net {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $pins] != 1} {
        return ""
    }
    return [get_nets -quiet -of_objects $pins]
}

set root_gates {}
set queue {}
foreach port {clk cfg_clk} {
    set net [get_nets -quiet $port]
    if {![llength $net]} {
        puts "FAIL no net on the clock port $port"
        exit 1
    }
    lappend queue [list $net [expr {$port eq "clk" ? "ungated" : "cfg_clk"}] ""]
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net region parent
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[info exists region_of($name)]} continue
        set ref [get_property $cell ref_name]
        if {[string match RM_IHPSG13_* $ref]} continue
        set cell_of($name) $cell
        if {![clock_cell $cell] || ([string match sg13g2_slgcp_* $ref] && [get_property $pin lib_pin_name] ne "CLK")} {
            set region_of($name) $region
            set kind_of($name) register
            continue
        }
        set cell_region $region
        if {$region eq "ungated" && [regexp {^(u_gate_[a-z]+)\.u_gate$} $name -> gate]} {
            set cell_region $gate
            lappend root_gates $name
        }
        set region_of($name) $cell_region
        set kind_of($name) clock
        set parent_of($name) $parent
        set next [output_net $cell]
        if {$next ne ""} {
            lappend queue [list $next $cell_region $name]
        }
    }
}
if {[llength $root_gates] != 6} {
    puts "FAIL [llength $root_gates] root clock gates u_gate_* found below clk, not 6"
    exit 1
}

# The trunk is every clock cell above a root gate.
foreach gate $root_gates {
    set cell $parent_of($gate)
    while {$cell ne ""} {
        set region_of($cell) trunk
        set cell $parent_of($cell)
    }
}

set regions [concat trunk [lsort [lmap gate $root_gates {set region_of($gate)}]] ungated cfg_clk]
foreach region $regions {
    set region_mw($region,clock)    0.0
    set region_mw($region,register) 0.0
}
set clock_mw 0.0
foreach name [array names region_of] {
    set power [expr {1e3 * [lindex [sta::instance_power $cell_of($name) $scene] 3]}]
    set key $region_of($name),$kind_of($name)
    set region_mw($key) [expr {$region_mw($key) + $power}]
    if {$kind_of($name) eq "clock"} {
        set clock_mw [expr {$clock_mw + $power}]
    }
}

set result [open $::env(POWER_RESULT) w]
puts $result [format "total_mw      %.4f" $total_mw]
puts $result [format "macro_mw      %.4f" $macro_mw]
puts $result [format "stdcell_mw    %.4f" [expr {$total_mw - $macro_mw}]]
puts $result [format "clock_mw      %.4f" $clock_mw]
puts $result [format "annotated_pct %.2f" $annotated_pct]
foreach region $regions {
    puts $result [format "region %-12s %.4f %.4f" $region $region_mw($region,clock) $region_mw($region,register)]
}
close $result

# --------------------------------------------------------------------------
# Power of every cell
# --------------------------------------------------------------------------
# For the breakdown, every instance with its region, kind, power (mW) and
# the toggles of its outputs per clk cycle. Logic is every cell that the
# clock walk did not reach.
if {[info exists ::env(POWER_CELLS)]} {
    set period_s [expr {1e-9 * [get_property [get_clocks clk] period]}]
    set cells [open $::env(POWER_CELLS) w]
    puts $cells "# instance master region kind internal_mw switching_mw leakage_mw total_mw toggles_per_cycle"
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set ref  [get_property $cell ref_name]
        if {[string match RM_IHPSG13_* $ref]} {
            set region macro
            set kind   macro
        } elseif {[info exists region_of($name)]} {
            set region $region_of($name)
            set kind   $kind_of($name)
        } else {
            set region none
            set kind   logic
        }
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        set toggles 0.0
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set density [lindex [get_property $pin activity] 0]
            set toggles [expr {$toggles + $density * $period_s}]
        }
        puts $cells [format "%s %s %s %s %.6e %.6e %.6e %.6e %.4f" $name $ref $region $kind \
            [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] $toggles]
    }
    close $cells
}
