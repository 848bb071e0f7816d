# ==========================================================================
# clock_split.tcl
# Clock nets held to the design rules: fanout and load by buffer groups
# ==========================================================================
# The kit's fanout limit of 8 holds on clock nets, and the specification
# (section 13.4) holds every net to 0.30 pF and every clock pin to 0.25 ns
# of slew. The tree builder left root nets with up to 19 loads and H-tree
# nets of up to 0.57 pF over 1.5 mm (run SO5). These procedures split such
# nets into groups of nearby loads, each behind a buffer of its own.

# Every net of the clock network, from the clock ports through buffers
# and clock gates to the register pins, is typed as a clock net, so that
# the estimate prices it with the clock wire model. Nets that the buffer
# command made were left as signal nets and priced at the fitted signal
# model, which read the trunk 0.47 ns slower than extraction (run T5).
proc mark_clock_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk cfg_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^sg13g2_buf_\d+$} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return [dict size $seen]
}

proc estimate_clock_parasitics {} {
    mark_clock_nets
    estimate_parasitics -placement
}

# The loads of a net as {x y iterm}, in microns
proc clock_net_loads {net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
    return $loads
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Halves a list of loads across the wider side of their bounding box
proc clock_halves {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $index $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Groups of at most max_count loads, by repeated halving
proc clock_groups {loads max_count} {
    if {[llength $loads] <= $max_count} {
        return [list $loads]
    }
    set groups {}
    foreach half [clock_halves $loads] {
        lappend groups {*}[clock_groups $half $max_count]
    }
    return $groups
}

# A buffer at the centre of a group of loads of a net; returns the new
# instance. The buffer command appends a number to the names it is given.
proc clock_group_buffer {net group cell} {
    set block [ord::get_db_block]
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $group {
        lassign $load load_x load_y iterm
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $group]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clk_group -net_name clk_group_net]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    return $inst
}

# Splits a net with more than max_count loads into groups behind buffers,
# level by level, until its driver has at most max_count loads. Every load
# then sits one or more buffers deeper, the same number for all of them.
proc split_clock_fanout {net max_count cell} {
    set added 0
    while {[llength [set loads [clock_net_loads $net]]] > $max_count} {
        set groups [clock_groups $loads $max_count]
        foreach group $groups {
            clock_group_buffer $net $group $cell
            incr added
        }
    }
    return $added
}

# Every clock net over the fanout limit, split; returns the buffers added
proc split_clock_fanouts {max_count cell} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[llength [clock_net_loads $net]] > $max_count} {
            lappend nets $net
        }
    }
    set added 0
    foreach net $nets {
        incr added [split_clock_fanout $net $max_count $cell]
    }
    return $added
}

# One step on a clock net whose load is over the limit: its loads are
# halved across their wider side and each half of two or more loads gets
# a buffer at its centre. A net of one load, or of two far apart, gets a
# buffer halfway to its farthest load.
proc lighten_clock_net {net cell} {
    set loads [clock_net_loads $net]
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![llength $loads]} {
        return 0
    }
    set added 0
    if {[llength $loads] >= 4} {
        foreach half [clock_halves $loads] {
            if {[llength $half] >= 2} {
                clock_group_buffer $net $half $cell
                incr added
            }
        }
        if {$added} {
            return $added
        }
    }
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$driver getLocation] driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    set farthest ""
    set distance -1.0
    foreach load $loads {
        set d [expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}]
        if {$d > $distance} {
            set distance $d
            set farthest $load
        }
    }
    lassign $farthest load_x load_y iterm
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pin \
        -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
        -buffer_name clk_repeat -net_name clk_repeat_net]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    return 1
}

# The load that each clock driver may take at slow, on the wire model, so
# that the slew at its loads stays within 0.25 ns at slow and 0.15 ns at
# typical. Run C17's first trial showed sg13g2_buf_8 at 0.18 ns of slew
# with 0.20 pF at slow. The strongest buffer is held to the bar given.
proc clock_load_limit {master cap_limit} {
    switch -glob -- $master {
        sg13g2_buf_16 { return $cap_limit }
        sg13g2_buf_8  { return 0.15 }
        sg13g2_buf_4  { return 0.08 }
        sg13g2_buf_2  { return 0.045 }
        sg13g2_buf_1  { return 0.025 }
        default       { return 0.10 }
    }
}

# Clock nets whose load at slow is over their driver's limit, as
# {net load limit}
proc heavy_clock_nets {cap_limit} {
    set scene [sta::find_scene slow]
    set heavy {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock]} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        set load  [expr {[$sta_net capacitance $scene max] * 1e12}]
        set limit [clock_load_limit [[$driver getMaster] getName] $cap_limit]
        if {$load > $limit} {
            lappend heavy [list $net $load $limit]
            if {[info exists ::env(CTS_DEBUG)] && [llength $heavy] <= 15} {
                puts [format "heavy %s driver %s loads %d load %.3f pF limit %.3f" [$net getName] \
                    [[$driver getMaster] getName] [llength [clock_net_loads $net]] $load $limit]
            }
        }
    }
    return $heavy
}

# The next buffer size that carries a heavy clock net's load, or nothing
proc clock_upsize {net load cap_limit} {
    set master [[[clock_net_driver $net] getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 16} {
        set stronger sg13g2_buf_[expr {$size >= 8 ? 16 : 8}]
        if {$load <= [clock_load_limit $stronger $cap_limit]} {
            return $stronger
        }
    }
    return ""
}

# One step on every heavy clock net: a buffer driver that would carry the
# load one size up is made stronger, and any other net is lightened. The
# buffers go in first, since a resize leaves the estimated parasitics
# stale and the buffer command then stops (EST-0104).
proc mend_clock_nets {heavy cap_limit cell} {
    set resizes {}
    set added 0
    foreach entry $heavy {
        lassign $entry net load
        set stronger [clock_upsize $net $load $cap_limit]
        if {$stronger ne ""} {
            lappend resizes [list [clock_net_driver $net] $stronger]
        } else {
            incr added [lighten_clock_net $net $cell]
        }
    }
    foreach resize $resizes {
        lassign $resize driver stronger
        replace_cell [get_cells [$driver getName]] $stronger
        incr added
    }
    return $added
}
