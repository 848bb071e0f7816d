# ==========================================================================
# macro_diodes.tcl
# A diode beside each input of a hardened block and beside each gate that
# a hardened block drives
# ==========================================================================
# The router's antenna check sees of an SRAM only the antenna values of
# its LEF, not the SRAM's own wiring and gates, which the merged GDS holds.
# The SRAM's Metal2 alone gives an address pin a cumulative ratio of 82
# (B_ADDR[7]: 16.38 um2 over 0.20 um2 of gate), 41 % of the technology
# LEF's limit of 200, so a net that check_antennas passes can break the
# rule in the GDS. Each input of a hardened block therefore gets an
# sg13g2_antennanp of its own beside its pin, just outside the macro's
# halo, and each gate that a hardened block's output drives gets one
# beside the gate. An input that a tie cell of its own drives from within
# reach of the pin has that cell's output diffusion beside it (sg13g2_tielo
# and sg13g2_tiehi give 0.30 and 0.39 um2 on Metal1), and gets none.
#
# protect_macro_pins adds only the diodes that are missing, so that every
# stage that buffers or moves such nets can call it again before the
# nets are routed. The caller joins the supplies and legalizes.

# A diode counts as beside a macro pin within this distance of the pin,
# which allows for the 40 um halo (floorplan.tcl) and for legalization in
# the full rows along the SRAMs' pin edges, where the address registers
# and the tie cells stand: on tsf's placement, diodes aimed 42 um from
# their pins were legalized up to 104 um from them, and 60 um left 347
# pins without one. A diode counts as beside a gate within the second
# distance.
set ::macro_pin_reach  120.0
set ::macro_gate_reach 40.0

proc macro_diode_dbu {um} {
    return [expr {int(round($um * [[ord::get_db_block] getDefUnits]))}]
}

proc macro_iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The spot outside the macro's nearest edge to the pin, at the halo's
# distance and one row more
proc macro_pin_spot {macro point} {
    lassign $point x y
    set box [$macro getBBox]
    set out [macro_diode_dbu 42.0]
    set edges [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out}]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out}] $y]]
    set nearest [lindex [lsort -integer -index 0 $edges] 0]
    return [lrange $nearest 1 2]
}

proc macro_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Diodes of the net, as centres
proc macro_net_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
            lappend diodes [macro_inst_centre $inst]
        }
    }
    return $diodes
}

proc macro_has_diode_within {net point reach} {
    foreach diode [macro_net_diodes $net] {
        if {[macro_distance $diode $point] <= $reach} {
            return 1
        }
    }
    return 0
}

proc macro_new_diode {net point} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
    while {[$block findInst "macro_diode_$::macro_diode_count"] ne "NULL"} {
        incr ::macro_diode_count
    }
    set inst [odb::dbInst_create $block $master "macro_diode_$::macro_diode_count"]
    incr ::macro_diode_count
    set core [$block getCoreArea]
    set x [expr {[lindex $point 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $point 1] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return $inst
}
set ::macro_diode_count 0

# Adds the missing diodes; returns {inputs tied gates added}: the macro
# inputs on signal nets, the inputs left to their own tie, the gates that
# macros drive, and the diodes added by this call.
proc protect_macro_pins {} {
    set block      [ord::get_db_block]
    set pin_reach  [macro_diode_dbu $::macro_pin_reach]
    set gate_reach [macro_diode_dbu $::macro_gate_reach]
    set inputs 0
    set tied   0
    set gates  0
    set added  0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                set pin [macro_iterm_centre $iterm]
                set driver [macro_net_driver $net]
                if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
                    && [llength [$net getITerms]] == 2
                    && [macro_distance [macro_inst_centre [$driver getInst]] $pin] <= $pin_reach} {
                    incr tied
                    continue
                }
                incr inputs
                if {[macro_has_diode_within $net $pin $pin_reach]} continue
                macro_new_diode $net [macro_pin_spot $macro $pin]
                incr added
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $::env(ANTENNA_DIODE)} continue
                    incr gates
                    set gate [macro_inst_centre $inst]
                    if {[macro_has_diode_within $net $gate $gate_reach]} continue
                    macro_new_diode $net $gate
                    incr added
                }
            }
        }
    }
    puts "Macro pins: $inputs inputs on signal nets, $tied inputs on a tie of their own, $gates gates driven, $added diodes added"
    return [list $inputs $tied $gates $added]
}

# Farthest diode or own tie from a macro input, and farthest diode from a
# gate that a macro drives, in um, with the count of pins that have none
# within reach, for the stage's log after legalization
proc report_macro_diodes {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set far_pin  0
    set far_gate 0
    set bare     {}
    set out [open $file w]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set direction [[$iterm getMTerm] getIoType]
            set name "[$macro getName]/[[$iterm getMTerm] getName]"
            if {$direction eq "INPUT"} {
                set pin [macro_iterm_centre $iterm]
                set spots [macro_net_diodes $net]
                set driver [macro_net_driver $net]
                if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
                    lappend spots [macro_inst_centre [$driver getInst]]
                }
                set nearest ""
                foreach spot $spots {
                    set d [macro_distance $spot $pin]
                    if {$nearest eq "" || $d < $nearest} {
                        set nearest $d
                    }
                }
                if {$nearest eq "" || $nearest > [macro_diode_dbu $::macro_pin_reach]} {
                    lappend bare $name
                }
                if {$nearest ne ""} {
                    set far_pin [expr {max($far_pin, $nearest)}]
                    puts $out [format "input %s %.1f" $name [expr {double($nearest) / $dbu}]]
                } else {
                    puts $out "input $name none"
                }
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $::env(ANTENNA_DIODE)} continue
                    set gate [macro_inst_centre $inst]
                    set nearest ""
                    foreach spot [macro_net_diodes $net] {
                        set d [macro_distance $spot $gate]
                        if {$nearest eq "" || $d < $nearest} {
                            set nearest $d
                        }
                    }
                    set gname "[$inst getName]/[[$load getMTerm] getName]"
                    if {$nearest eq "" || $nearest > [macro_diode_dbu $::macro_gate_reach]} {
                        lappend bare $gname
                    }
                    if {$nearest ne ""} {
                        set far_gate [expr {max($far_gate, $nearest)}]
                        puts $out [format "gate %s %.1f" $gname [expr {double($nearest) / $dbu}]]
                    } else {
                        puts $out "gate $gname none"
                    }
                }
            }
        }
    }
    close $out
    puts [format "Macro diodes: farthest from an input %.1f um, from a gate %.1f um; %d pins without one within reach" \
        [expr {double($far_pin) / $dbu}] [expr {double($far_gate) / $dbu}] [llength $bare]]
    foreach name [lrange $bare 0 19] {
        puts "  without a diode within reach: $name"
    }
    return [llength $bare]
}
