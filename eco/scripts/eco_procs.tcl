# ==========================================================================
# eco_procs.tcl
# Procedures of the functional ECO stage
# ==========================================================================

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------
# The database keeps the brackets of a flattened name escaped.
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Registers keep their synthesized names. Gates and nets of the cones get
# a prefix and the number that synthesis gave them.
proc eco_cell_name {name kind} {
    if {$kind eq "register"} {
        return [eco_db_name $name]
    }
    return "eco_timeout[string trim $name _]"
}

proc eco_net_name {name} {
    if {[regexp {^_(\d+)_$} $name -> number]} {
        return "eco_timeout_net$number"
    }
    return [eco_db_name $name]
}

# --------------------------------------------------------------------------
# Buffer trees
# --------------------------------------------------------------------------
proc eco_is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Loads of a net that count against the fanout limit; antenna diodes are
# not logic.
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Every net that a net's driver reaches through buffers, the net included
proc eco_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [eco_loads [lindex $tree $index]] {
            set inst [$iterm getInst]
            if {![eco_is_buffer $inst]} continue
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend tree [$output getNet]
            }
        }
    }
    return $tree
}

proc eco_in_tree {net tree} {
    return [expr {[lsearch -exact $tree $net] >= 0}]
}

# The ungated part of the clock tree: the nets that the clk port reaches
# through buffers only
proc eco_clock_tree {} {
    if {![info exists ::eco_clock_nets]} {
        set ::eco_clock_nets [eco_tree [[[ord::get_db_block] findBTerm clk] getNet]]
    }
    return $::eco_clock_nets
}

# Points of a net's pins, in microns
proc eco_pin_points {net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set points {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return $points
}

proc eco_distance {point x y} {
    lassign $point px py
    return [expr {abs($px - $x) + abs($py - $y)}]
}

# The net of a tree nearest a point, among those with a load to spare.
# Clock nets are taken only where they already reach a register.
proc eco_nearest_net {tree x y {skip_first 0} {clock 0}} {
    set best ""
    set best_distance 1e12
    foreach net [lrange $tree $skip_first end] {
        set loads [eco_loads $net]
        if {[llength $loads] >= 8} continue
        if {$clock} {
            # Diodes count against a clock net's fanout too.
            set pins 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr pins
                }
            }
            if {$pins >= 8} continue
            set sinks 0
            foreach iterm $loads {
                if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
                    incr sinks
                }
            }
            if {!$sinks} continue
        }
        foreach point [eco_pin_points $net] {
            set distance [eco_distance $point $x $y]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "" && !$clock} {
        set best [eco_split_net [lrange $tree $skip_first end] $x $y]
    }
    if {$best eq ""} {
        error "ECO: no net of the tree of [[lindex $tree 0] getName] has a load to spare"
    }
    return $best
}

# Where every net of a tree has its eight loads, the net nearest the point
# hands the two of its loads with the most setup slack to a new buffer,
# whose net then has a load to spare.
proc eco_split_net {tree x y} {
    set nearest ""
    set best_distance 1e12
    foreach net $tree {
        foreach point [eco_pin_points $net] {
            set distance [eco_distance $point $x $y]
            if {$distance < $best_distance} {
                set nearest $net
                set best_distance $distance
            }
        }
    }
    if {$nearest eq ""} {
        return ""
    }
    set ranked {}
    foreach iterm [eco_loads $nearest] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend ranked [list [get_property $pin slack_max] $pin]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set pins [list [lindex $ranked 0 1] [lindex $ranked 1 1]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$nearest getName] -load_pins $pins \
        -location [list $x $y] -buffer_name eco_timeout_split -net_name eco_timeout_split_net]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set net [[$inst findITerm X] getNet]
    lappend ::eco_rewired [$nearest getName] [$net getName]
    puts [format "ECO: %s split, %s and %s (setup %.3f and %.3f ns) behind %s" [$nearest getName] \
        [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins 1]] \
        [lindex $ranked 0 0] [lindex $ranked 1 0] [$inst getName]]
    return $net
}

# --------------------------------------------------------------------------
# References of the cone table
# --------------------------------------------------------------------------
proc eco_root_net {reference} {
    set block [ord::get_db_block]
    switch -- [lindex $reference 0] {
        reg {
            set inst [$block findInst [eco_db_name [lindex $reference 1]]]
            if {$inst eq "NULL"} {
                error "ECO: register [lindex $reference 1] is not in the database"
            }
            return [[$inst findITerm [lindex $reference 2]] getNet]
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "ECO: port [lindex $reference 1] is not in the database"
            }
            return [$bterm getNet]
        }
        reset {
            # The reset of the changed register, and its buffer tree from the
            # root of that tree
            set inst [$block findInst [eco_db_name [lindex [lindex $::eco_endpoints 0] 0]]]
            set net [[$inst findITerm RESET_B] getNet]
            while {[set driver [eco_driver $net]] ne "" && [eco_is_buffer [$driver getInst]]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            return $net
        }
    }
    error "ECO: no root net for $reference"
}

proc eco_reference_net {reference nets x y {pin ""}} {
    if {$pin eq "CLK" && [lindex $reference 0] eq "reg"} {
        # A gated clock: the leaf of the gate's tree nearest the register
        return [eco_nearest_net [eco_tree [eco_root_net $reference]] $x $y 0 1]
    }
    switch -- [lindex $reference 0] {
        net {
            return [dict get $nets [lindex $reference 1]]
        }
        clock {
            return [eco_nearest_net [eco_clock_tree] $x $y 0 1]
        }
        const {
            return [eco_tie_net [lindex $reference 1] $x $y]
        }
        port {
            return [eco_tap [eco_nearest_net [eco_tree [eco_root_net $reference]] $x $y 1] $x $y]
        }
        default {
            return [eco_tap [eco_nearest_net [eco_tree [eco_root_net $reference]] $x $y] $x $y]
        }
    }
}

# A start net that a new cell reads from afar gets a new buffer beside its
# nearest pin, so that the start net keeps a short stub and the long wire is
# a new net, which the repair may buffer. The start nets are kept from the
# repair, and three register outputs of link 2's skid register, read from
# 0.8 mm away without such a buffer, broke the slew limit at 1.16 ns
# (trial E4). Cells that read one start net share its buffer.
proc eco_tap {net x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    set nearest ""
    set best 1e12
    foreach point [eco_pin_points $net] {
        set distance [eco_distance $point $x $y]
        if {$distance < $best} {
            set nearest $point
            set best $distance
        }
    }
    if {$best <= $::env(ECO_TAP_DISTANCE)} {
        return $net
    }
    if {[dict exists $::eco_taps $net]} {
        return [dict get $::eco_taps $net]
    }
    set block [ord::get_db_block]
    set index [dict size $::eco_taps]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_TAP_BUFFER)] eco_timeout_tap$index]
    set tap_net [odb::dbNet_create $block eco_timeout_tap_net$index]
    $tap_net setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap_net
    lassign $nearest px py
    $buffer setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set ::eco_taps $net $tap_net
    lappend ::eco_tap_nets $tap_net
    puts [format "ECO: %s read %.0f um away, through %s" [$net getName] $best [$buffer getName]]
    return $tap_net
}
set ::eco_taps {}
set ::eco_tap_nets {}

proc eco_tie_net {value x y} {
    error "ECO: the cones need a constant $value, which this stage does not place"
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# --------------------------------------------------------------------------
# Initial places
# --------------------------------------------------------------------------
proc eco_anchor {reference} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    switch -- [lindex $reference 0] {
        reg {
            set inst [$block findInst [eco_db_name [lindex $reference 1]]]
            lassign [$inst getLocation] x y
            return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        port {
            # The loads that the port reaches beyond its buffers
            set xs {}
            set ys {}
            foreach net [lrange [eco_tree [eco_root_net $reference]] 1 end] {
                foreach iterm [eco_loads $net] {
                    if {[eco_is_buffer [$iterm getInst]]} continue
                    lassign [[$iterm getInst] getLocation] x y
                    lappend xs [expr {double($x) / $dbu}]
                    lappend ys [expr {double($y) / $dbu}]
                }
            }
            if {![llength $xs]} {
                error "ECO: port [lindex $reference 1] reaches no load"
            }
            return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    return ""
}

proc eco_initial_places {cells nets} {
    set dbu [[ord::get_db_block] getDefUnits]

    # Cells on each cone net, and the changed registers that read one
    set members {}
    dict for {name record} $cells {
        foreach {pin reference} [lindex $record 2] {
            if {[lindex $reference 0] eq "net"} {
                dict lappend members [lindex $reference 1] $name
            }
        }
    }
    set fixed {}
    foreach entry $::eco_endpoints {
        lassign $entry register pin reference
        if {[lindex $reference 0] ne "net"} continue
        set inst [[ord::get_db_block] findInst [eco_db_name $register]]
        lassign [$inst getLocation] x y
        dict lappend fixed [lindex $reference 1] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    # Anchors of each cell, and a start at the mean of the changed registers
    set anchors {}
    set start {0.0 0.0}
    set count 0
    dict for {net points} $fixed {
        foreach point $points {
            set start [list [expr {[lindex $start 0] + [lindex $point 0]}] [expr {[lindex $start 1] + [lindex $point 1]}]]
            incr count
        }
    }
    set start [list [expr {[lindex $start 0] / $count}] [expr {[lindex $start 1] / $count}]]
    set places {}
    set held {}
    dict for {name record} $cells {
        lassign $record inst kind connections beside
        if {$kind eq "register"} {
            set other [[ord::get_db_block] findInst [eco_db_name $beside]]
            if {$other eq "NULL"} {
                error "ECO: $beside, beside which $name goes, is not in the database"
            }
            lassign [$other getLocation] x y
            dict set places $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            dict set held $name 1
            continue
        }
        set points {}
        foreach {pin reference} [lindex $record 2] {
            set point [eco_anchor $reference]
            if {$point ne ""} {
                lappend points $point
            }
            if {[lindex $reference 0] eq "net" && [dict exists $fixed [lindex $reference 1]]} {
                lappend points {*}[dict get $fixed [lindex $reference 1]]
            }
        }
        dict set anchors $name $points
        dict set places $name $start
    }

    for {set round 0} {$round < 20} {incr round} {
        set next $places
        dict for {name record} $cells {
            if {[dict exists $held $name]} continue
            set points [dict get $anchors $name]
            foreach {pin reference} [lindex $record 2] {
                if {[lindex $reference 0] ne "net"} continue
                foreach other [dict get $members [lindex $reference 1]] {
                    if {$other ne $name} {
                        lappend points [dict get $places $other]
                    }
                }
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set places $next
    }
    return $places
}

# --------------------------------------------------------------------------
# Dead gates
# --------------------------------------------------------------------------
# A net that drives nothing is removed with its driver, if that is a gate,
# and so on back through the driver's inputs. Registers, clock gates,
# macros, ports and the clock tree stay.
proc eco_sweep {net} {
    set removed {}
    set work [list $net]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[llength [eco_loads $net]] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm GCLK] ne "NULL"
            || [string match sg13g2_tie* [$master getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        # Antenna diodes on the dead net go with it.
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [[$other getMaster] getName] eq $::env(ANTENNA_DIODE)} {
                lappend removed "[$other getName] [[$other getMaster] getName]"
                odb::dbInst_destroy $other
            }
        }
        odb::dbInst_destroy $inst
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        foreach input $inputs {
            lappend ::eco_rewired [$input getName]
            lappend work $input
        }
    }
    return $removed
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
# Places by instance name, since a removed cell's handle can come back on
# a new one
proc eco_placements {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $result
}

# Only cells that are new or changed since the start move.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_fences
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# --------------------------------------------------------------------------
# Checks and repair
# --------------------------------------------------------------------------
proc eco_report_moves {before} {
    set moved 0
    dict for {name place} [eco_placements] {
        if {[dict exists $before $name] && [dict get $before $name] ne $place} {
            puts "ECO: start cell $name moved"
            incr moved
        }
    }
    puts "ECO start cells moved: $moved"
    if {$moved} {
        error "ECO: legalization moved $moved start cells"
    }
}

# Input pins of the new registers and the changed ones
proc eco_endpoint_pins {cells} {
    set pins {}
    dict for {name record} $cells {
        if {[lindex $record 1] eq "register"} {
            lappend pins [get_pins "[[lindex $record 0] getName]/D"]
        }
    }
    foreach entry $::eco_endpoints {
        lassign $entry register pin reference
        if {$pin ne "CLK"} {
            lappend pins [get_pins "[eco_db_name $register]/$pin"]
        }
    }
    return $pins
}

# Delay cells in front of each endpoint pin under the hold margin, one at
# a time beside the pin, while setup stays over its margin.
proc eco_fix_hold {pins hold_margin setup_margin cell} {
    set block [ord::get_db_block]
    set added {}
    foreach pin $pins {
        set name [get_full_name $pin]
        for {set count 0} {$count < 12} {incr count} {
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            puts [format "ECO endpoint %s: hold %.3f ns, setup %.3f ns" $name $hold $setup]
            if {$hold >= $hold_margin} break
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set net [$iterm getNet]
            lassign [$inst getLocation] x y
            set dbu [$block getDefUnits]
            set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_timeout_hold -net_name eco_timeout_hold_net]
            lappend added [get_full_name $buffer]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_margin} {
                error [format "ECO: %s reaches setup %.3f ns with %d delay cells and hold %.3f ns" \
                    $name $setup [expr {$count + 1}] $hold]
            }
        }
        set hold [get_property $pin slack_min]
        if {$hold < $hold_margin} {
            error [format "ECO: %s keeps hold %.3f ns after 12 delay cells" $name $hold]
        }
    }
    return $added
}

# Wires of the nets whose pins changed or moved, and of the nets that the
# edits rewired, are destroyed and routed again from new guides. The clock
# lines with the double-width rule are routed whole again as well, as in
# every round of release 1.1's ECO: kept, clk_queue_south_west_net30322
# lost 470 um of its Metal5 run to the detailed route with no violation
# reported (trial E3), which left the line open.
proc eco_destroy_changed_wires {before} {
    set touched {}
    set after [eco_placements]
    dict for {name place} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched $net 1
            }
        }
    }
    foreach name $::eco_rewired {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
            dict set touched $net 1
        }
    }
    set ruled 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched $net]} {
            dict set touched $net 1
            incr ruled
        }
    }
    puts "ECO: ruled clock lines routed whole again: $ruled"
    set handle [open $::env(BUILD_DIR)/reports/eco_rerouted.txt w]
    foreach net [dict keys $touched] {
        puts $handle [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    close $handle
    return [list [expr {[dict size $after] - [dict size $before]}] [dict size $touched]]
}

# Every start cell and start net is kept from the repair, so that it buffers
# and sizes only the new nets and cells.
proc eco_keep_start {before nets} {
    set block [ord::get_db_block]
    set new_nets {}
    dict for {name net} $nets {
        dict set new_nets $net 1
    }
    foreach net $::eco_tap_nets {
        dict set new_nets $net 1
    }
    set ::eco_kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::eco_kept $inst
        }
    }
    set cells [llength $::eco_kept]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $new_nets $net] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::eco_kept $net
        }
    }
    puts "ECO: $cells start cells and [expr {[llength $::eco_kept] - $cells}] start nets kept from the repair"
}

proc eco_release_start {} {
    foreach object $::eco_kept {
        $object setDoNotTouch 0
    }
}

# Worst setup and hold of each new endpoint, and of the paths that the new
# registers launch
proc eco_report_new_paths {pins} {
    foreach pin $pins {
        puts [format "ECO endpoint %s: setup %.3f ns, hold %.3f ns" [get_full_name $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
