# ==========================================================================
# check_regions.tcl
# Registers of each unit against its floorplan band
# ==========================================================================

read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set failures 0
set halo_dbu 40000

proc judge {ok message} {
    global failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Macro rows, by master and orientation
set row_a {}
set row_b {}
set vote_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set entry [list [[$inst getBBox] xMin] $inst]
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        if {[$inst getOrient] eq "MX"} {
            lappend row_a $entry
        } else {
            lappend row_b $entry
        }
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
        lappend vote_banks $entry
    }
}
if {[llength $row_a] == 0 || [llength $row_b] == 0 || [llength $vote_banks] != 4} {
    puts "FAIL  macro rows not found"
    exit 1
}
set row_a      [lmap entry [lsort -integer -index 0 $row_a] {lindex $entry 1}]
set row_b      [lmap entry [lsort -integer -index 0 $row_b] {lindex $entry 1}]
set vote_banks [lmap entry [lsort -integer -index 0 $vote_banks] {lindex $entry 1}]

# --------------------------------------------------------------------------
# Unit regions
# --------------------------------------------------------------------------
# Each unit's registers lie in its band of the floorplan: the west block
# west of the macro rows, the channel between queue rows A and B, and the
# centre band with the vote row north of row B. Only registers keep their unit's name in the flat
# netlist. The merge unit's output registers are named after the lane
# inputs that they drive and belong to the channel.
set region_share_min 95.0

set west_end     [expr {[[[lindex $row_a 0] getBBox] xMin] - $halo_dbu}]
set channel_low  [[[lindex $row_a 0] getBBox] yMax]
set channel_high [[[lindex $row_b 0] getBBox] yMin]
set centre_low   [[[lindex $row_b 0] getBBox] yMax]

proc in_region {region x y} {
    global west_end channel_low channel_high centre_low
    switch $region {
        west    { return [expr {$x < $west_end}] }
        channel { return [expr {$x >= $west_end && $y >= $channel_low && $y < $channel_high}] }
        centre  { return [expr {$x >= $west_end && $y >= $centre_low}] }
    }
}

set units {
    link_ingress       channel {g_link*.u_link_in.*}
    distance           channel {g_link*.u_distance.*}
    queue_xbar         channel {u_queue_xbar.*}
    queue_banks        channel {g_queue*.u_queue_bank.*}
    merge              channel {u_merge.* g_lane*.u_tangent_lane.pair_*}
    tangent_lanes      centre  {g_lane*.u_tangent_lane.*}
    vote_xbar          centre  {u_vote_xbar.*}
    vote_banks         centre  {g_vote*.u_vote_bank.*}
    window_sequencer   centre  {u_window_seq.*}
    candidates         centre  {u_candidates.*}
    segment_output     centre  {u_seg_out.* seg_data* seg_valid*}
    control            west    {u_cfg_port.* u_regs.* u_core_reset.* u_cfg_reset.*}
}
foreach {unit region patterns} $units {
    set total($unit)  0
    set inside($unit) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    set name [plain_name $inst]
    set box  [$inst getBBox]
    foreach {unit region patterns} $units {
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found 1
                break
            }
        }
        if {!$found} continue
        incr total($unit)
        if {[in_region $region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
            incr inside($unit)
        }
        break
    }
}
foreach {unit region patterns} $units {
    if {$total($unit) == 0} {
        judge 0 "unit $unit has no registers"
        continue
    }
    set share [expr {100.0 * $inside($unit) / $total($unit)}]
    judge [expr {$share >= $region_share_min}] [format "unit %s: %.1f %% of %d registers in the %s region, at least %.0f %%" \
        $unit $share $total($unit) $region $region_share_min]
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures} {
    puts "check_regions: $failures FAIL"
    exit 1
}
puts "check_regions: PASS"
