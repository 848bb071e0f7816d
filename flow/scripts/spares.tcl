# ==========================================================================
# spares.tcl
# Spare cells for metal-only fixes
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc spare_plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Count and mix
# --------------------------------------------------------------------------
# Logic cells as synthesis counts them, buffers and ties aside. Timing-
# driven global placement has added about 8,800 buffers by now, and the
# floorplan gives each tied pin a tie cell of its own.
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(buf|tie)} [$master getName]]} continue
    incr logic_cells
}

set cluster_cells {}
set cluster_size  0
foreach {kind master_name count} $::env(SPARE_CLUSTER) {
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        error "spare cell $master_name is not in the kit"
    }
    lappend cluster_cells $kind $master_name $count
    incr cluster_size $count
}
set cluster_count [expr {max(1, round($::env(SPARE_SHARE) * $logic_cells / $cluster_size))}]

# The checker reads the count that the plan was made from.
odb::dbIntProperty_create $block spare_base_cells $logic_cells

# --------------------------------------------------------------------------
# Bands between the macro rows
# --------------------------------------------------------------------------
set keep_out [expr {int(40.0 * $dbu)}]
set row_a {}
set row_b {}
set vote_row {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_256x32* $master_name]} {
        if {[$inst getOrient] eq "MX"} {
            lappend row_a [$inst getBBox]
        } else {
            lappend row_b [$inst getBBox]
        }
    } elseif {[string match RM_IHPSG13_2P_256x16* $master_name]} {
        lappend vote_row [$inst getBBox]
    }
}
if {![llength $row_a] || ![llength $row_b] || ![llength $vote_row]} {
    error "macro rows not found: [llength $row_a] in row A, [llength $row_b] in row B, [llength $vote_row] in the vote row"
}
set row_a_top    [tcl::mathfunc::max {*}[lmap box $row_a {$box yMax}]]
set row_b_bottom [tcl::mathfunc::min {*}[lmap box $row_b {$box yMin}]]
set row_b_top    [tcl::mathfunc::max {*}[lmap box $row_b {$box yMax}]]
set vote_bottom  [tcl::mathfunc::min {*}[lmap box $vote_row {$box yMin}]]
set west_end     [expr {[tcl::mathfunc::min {*}[lmap box $row_b {$box xMin}]] - $keep_out}]

set bands [dict create \
    channel [list $west_end [expr {$row_a_top + $keep_out}] [$core xMax] [expr {$row_b_bottom - $keep_out}]] \
    centre  [list $west_end [expr {$row_b_top + $keep_out}] [$core xMax] [expr {$vote_bottom - $keep_out}]] \
    west    [list [$core xMin] [$core yMin] $west_end [$core yMax]]]

# The gap blockages are extended by twice the halo into the bands, so
# that no cluster sits where the wires that pass a row turn.
set mouth_depth [expr {2 * $keep_out}]
set mouths {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend mouths [list [$box xMin] [expr {[$box yMin] - $mouth_depth}] [$box xMax] [expr {[$box yMax] + $mouth_depth}]]
}

# --------------------------------------------------------------------------
# Clusters by unit
# --------------------------------------------------------------------------
# Shares of the clusters, by the units whose logic is most likely to
# change, each in the band that the floorplan gives it. The west block
# gets none, because a spare flop there would need a branch of a stopped
# region's tree into the block, which holds no register of those regions.
set units {
    link      channel 4 {g_link*.u_link_in.*}
    distance  channel 4 {g_link*.u_distance.*}
    pointers  channel 4 {g_queue*.u_queue_bank.head* g_queue*.u_queue_bank.tail*
                         g_queue*.u_queue_bank.window_end* g_queue*.u_queue_bank.kept_end*}
    merge     channel 6 {u_merge.*}
    sequencer centre  2 {u_window_seq.*}
    lanes     centre  6 {g_lane*.u_tangent_lane.*}
    vote      centre  6 {g_vote*.u_vote_bank.*}
}

# Registers by unit and by instance of a generate loop (link, bank or
# lane), placed by global placement
set unit_registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    set name [spare_plain_name $inst]
    foreach {unit band share patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                if {![regexp {^(g_[a-z]+\[\d+\])} $name -> instance]} {
                    set instance $unit
                }
                dict lappend unit_registers [list $unit $instance] [spare_centre $inst]
                break
            }
        }
    }
}

# Largest remainder, in table order on a tie
set total_share 0
foreach {unit band share patterns} $units {
    incr total_share $share
}
set allotted [dict create]
set remainders {}
set given 0
foreach {unit band share patterns} $units {
    set exact [expr {double($cluster_count) * $share / $total_share}]
    dict set allotted $unit [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $cluster_count} break
    dict incr allotted [lindex $entry 0]
    incr given
}

# A cluster keeps 20 um inside its band, since the legalizer moved cells
# of clusters on a band's edge out of it. It moves along the band in steps
# of 20 um until it is 12 um clear of the gaps' mouths and 60 um from
# every other cluster. Clusters that touched a mouth's edge had cells
# legalized up to 11 um into it.
set half_width  [expr {int(12.0 * $dbu)}]
set half_height [expr {int(6.0 * $dbu)}]
set mouth_clear [expr {int(12.0 * $dbu)}]
set inset       [expr {int(20.0 * $dbu)}]
set step        [expr {int(20.0 * $dbu)}]
set spacing     [expr {int(60.0 * $dbu)}]
set clusters {}

proc spare_cluster_site {unit band x y} {
    global bands mouths clusters half_width half_height mouth_clear inset step spacing dbu
    lassign [dict get $bands $band] band_x0 band_y0 band_x1 band_y1
    set y [expr {min(max($y, $band_y0 + $inset + $half_height), $band_y1 - $inset - $half_height)}]
    for {set attempt 0} {$attempt < 400} {incr attempt} {
        set try_x [expr {$x + ($attempt + 1) / 2 * $step * ($attempt % 2 ? 1 : -1)}]
        if {$try_x - $half_width < $band_x0 + $inset || $try_x + $half_width > $band_x1 - $inset} continue
        set clear 1
        foreach mouth $mouths {
            lassign $mouth x0 y0 x1 y1
            if {$try_x + $half_width + $mouth_clear > $x0 && $try_x - $half_width - $mouth_clear < $x1 &&
                $y + $half_height + $mouth_clear > $y0 && $y - $half_height - $mouth_clear < $y1} {
                set clear 0
                break
            }
        }
        foreach other $clusters {
            if {abs([lindex $other 2] - $try_x) + abs([lindex $other 3] - $y) < $spacing} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend clusters [list $unit $band $try_x $y]
            return
        }
    }
    error "no room in the $band band for a spare cluster of unit $unit near x [expr {double($x) / $dbu}] um"
}

# A unit's clusters are dealt evenly over its instances in order of x.
# Each instance's registers are split by x into as many equal groups as
# it has clusters, and a cluster starts at the median of its group.
foreach {unit band share patterns} $units {
    set count [dict get $allotted $unit]
    if {!$count} continue
    set instances {}
    dict for {key points} $unit_registers {
        if {[lindex $key 0] ne $unit} continue
        set points [lsort -integer -index 0 $points]
        lappend instances [list [lindex $points [expr {[llength $points] / 2}] 0] $points]
    }
    if {![llength $instances]} {
        error "no registers found for spare unit $unit"
    }
    set instances [lsort -integer -index 0 $instances]
    set dealt [dict create]
    for {set k 0} {$k < $count} {incr k} {
        dict incr dealt [expr {int(($k + 0.5) * [llength $instances] / $count)}]
    }
    dict for {index share_count} $dealt {
        set points [lindex $instances $index 1]
        for {set k 0} {$k < $share_count} {incr k} {
            set slice [lrange $points [expr {$k * [llength $points] / $share_count}] \
                                      [expr {($k + 1) * [llength $points] / $share_count - 1}]]
            set middle [expr {[llength $slice] / 2}]
            spare_cluster_site $unit $band [lindex $slice $middle 0] \
                [lindex [lsort -integer -index 1 $slice] $middle 1]
        }
    }
}

# --------------------------------------------------------------------------
# Gated clocks for the spare flops
# --------------------------------------------------------------------------
# Registers behind each root gate that an idle window stops, through leaf
# gates and buffers
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gated_registers [dict create]
set gated_nets      [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    if {![regexp {^u_gate_([a-z]+)\.u_gate$} [spare_plain_name $inst] -> region]} continue
    if {$region ni $::env(SPARE_REGIONS)} continue
    set root_net [[$inst findITerm GCLK] getNet]
    dict set gated_nets $region $root_net
    set queue [list $root_net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load   [$iterm getInst]
            set master [$load getMaster]
            if {$master eq $gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$load findITerm GCLK] getNet]
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
                lappend queue [[$load findITerm X] getNet]
            } elseif {[$master findMTerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend gated_registers $region [spare_centre $load]
            }
        }
    }
}
foreach region $::env(SPARE_REGIONS) {
    if {![dict exists $gated_nets $region]} {
        error "root clock gate u_gate_$region.u_gate not found"
    }
}

# A cluster's flop takes the gate whose nearest register is closest, so
# that it joins a branch of the tree that already reaches that place.
proc spare_clock_region {x y} {
    global gated_registers
    set best ""
    set best_distance 0
    dict for {region points} $gated_registers {
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $region
                set best_distance $distance
            }
        }
    }
    return $best
}

# --------------------------------------------------------------------------
# Cells and tie-offs
# --------------------------------------------------------------------------
# Every input but the flop's clock and scan pins is tied, eight loads at
# most to a tie cell. The flops' scan pins are stitched with the chains.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr {int(24.0 * $dbu)}]
set fence [$block findGroup west_block]
set numbers [dict create channel 0 centre 0 west 0]
set spare_sites [dict create]
set untouchable {}
set spare_flops 0
set tie_cells 0
set clock_use [dict create]

foreach cluster $clusters {
    lassign $cluster unit band x y
    set region    [spare_clock_region $x $y]
    set clock_net [dict get $gated_nets $region]
    dict incr clock_use $region

    set members {}
    set low  {}
    set high {}
    foreach {kind master_name count} $cluster_cells {
        set master [[ord::get_db] findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            dict incr numbers $band
            set name "spare_${band}_[dict get $numbers $band]_$kind"
            set inst [odb::dbInst_create $block $master $name]
            lappend members $inst
            if {[$master findMTerm CLK] ne "NULL"} {
                [$inst findITerm CLK] connect $clock_net
                lappend low  [$inst findITerm D]
                lappend high [$inst findITerm RESET_B]
                incr spare_flops
                continue
            }
            lappend untouchable $name
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend low [$inst findITerm [$mterm getName]]
                }
            }
        }
    }

    foreach {loads tie_name} [list $low tielo $high tiehi] {
        set tie_master [[ord::get_db] findMaster sg13g2_$tie_name]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            dict incr numbers $band
            set name "spare_${band}_[dict get $numbers $band]_$tie_name"
            set tie  [odb::dbInst_create $block $tie_master $name]
            set net  [odb::dbNet_create $block ${name}_net]
            foreach mterm [$tie_master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                    [$tie findITerm [$mterm getName]] connect $net
                }
            }
            foreach iterm [lrange $loads $first [expr {$first + 7}]] {
                $iterm connect $net
            }
            lappend members $tie
            lappend untouchable $name
            incr tie_cells
        }
    }

    # Rows of about 24 um, centred on the cluster, on the site grid
    set rows [expr {int(ceil([tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]] / double($cluster_width)))}]
    set left   [expr {$x - $cluster_width / 2}]
    set cell_x $left
    set cell_y [expr {$y - $rows * $row_height / 2}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$cell_x + $width > $left + $cluster_width && $cell_x > $left} {
            set cell_x $left
            set cell_y [expr {$cell_y + $row_height}]
        }
        set site_x [expr {[$core xMin] + ($cell_x - [$core xMin]) / $site_width * $site_width}]
        set site_y [expr {[$core yMin] + ($cell_y - [$core yMin]) / $row_height * $row_height}]
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus PLACED
        dict set spare_sites $inst [list $site_x $site_y]
        if {$band eq "west"} {
            if {$fence eq "NULL"} {
                error "spare cluster in the west block, which has no fence group"
            }
            $fence addInst $inst
        }
        set cell_x [expr {$cell_x + $width}]
    }
    puts [format "Spare cluster %-9s %-7s at x %7.1f y %5.1f um, flop behind u_gate_%s" \
        $unit $band [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region]
}

# Global connection skips cells marked dont_touch, so the supplies are
# joined first.
connect_supplies
set_dont_touch [get_cells $untouchable]

puts "Spare cells: [expr {[llength $clusters] * $cluster_size}] in [llength $clusters] clusters of $cluster_size\
 for $logic_cells cells ([join [lmap band {channel centre west} {format "%s %d" $band [llength [lsearch -all -index 1 $clusters $band]]}] ", "]),\
 $spare_flops flops ([join [lmap {region count} $clock_use {format "%s %d" $region $count}] ", "]), $tie_cells tie cells"
