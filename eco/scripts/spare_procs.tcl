# ==========================================================================
# spare_procs.tcl
# Queries and edits of the spare cells
# ==========================================================================

# The database keeps the escapes of bus brackets in instance names.
proc spare_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

# The input port that drives a net through buffers only, or an empty
# string
proc spare_source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A load other than the scan input of the next register in a chain or a
# scan output port, also behind the hold buffers of the chain
proc spare_loaded {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
            set output [lindex [lmap pin [$load getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
            if {![spare_loaded [$output getNet]]} continue
        }
        return 1
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    return 0
}

# A spare is free while every signal input is on a tie net and its outputs
# drive nothing. A spare flop's clock and scan pins do not count.
proc spare_free {kind} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\[a-z\]+_\\d+_$kind\$" [$inst getName]]} continue
        set idle 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set pin [$mterm getName]
            if {$pin in {CLK SCD SCE}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {[spare_loaded $net]} {
                    set idle 0
                }
            } elseif {![spare_tied $net]} {
                set idle 0
            }
        }
        if {$idle} {
            lappend free $inst
        }
    }
    return $free
}

# The free spare of a kind nearest a point, by Manhattan distance, with
# the name as a tie-break
proc spare_nearest {kind x y} {
    set best ""
    set best_distance 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_free $kind]] {
        lassign [spare_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind"
    }
    return $best
}

# Takes a spare's signal inputs off their tie nets and returns those nets.
# The placement stage marks spares dont_touch, which a used spare no longer
# needs and which forbids any change of its connections.
proc spare_release {inst} {
    $inst setDoNotTouch 0
    set nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        if {![spare_tied $net]} {
            error "[$inst getName]/[$mterm getName] is not tied"
        }
        $iterm disconnect
        lappend nets $net
    }
    return $nets
}
