# ==========================================================================
# clock_line.tcl
# Delay and slew of repeated clock lines by corner
# ==========================================================================
# Run with: CLOCK_CORNER=slow sta -no_init -exit flow/scripts/clock_line.tcl

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set build  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tsf"}]
set work   $build/clock_line
file mkdir $work

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# The Liberty is the copy that sign-off reads. Sign-off scales extracted
# capacitance by 1.12 at slow and 0.88 at fast.
set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {
    slow    sg13g2_stdcell_slow_1p08V_125C.lib 1.12
    typical sg13g2_stdcell_typ_1p20V_25C.lib   1.00
    fast    sg13g2_stdcell_fast_1p32V_m40C.lib 0.88
}
foreach {name library scale} $corners {
    if {$name eq $corner} {
        set liberty $library_dir/$library
        set cap_scale $scale
    }
}
if {![info exists liberty]} {
    error "unknown corner $corner"
}

# --------------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------------
# Resistance in kohm/um, capacitance in pF/um and the via stack at each
# end in kohm. The kit rows are OpenRCX on the kit's rules for a straight
# wire with neighbours at the rule's spacing on both sides (none in
# m5_kit_alone) and the layer below crossing on every second track. The
# wide rule has double width and double spacing.
#
# OpenRCX reads one width a layer from the rules, so it keeps the minimum
# width's resistance for a wide wire (rows ending in _rcx). The other wide
# rows take the rules' sheet resistance and add the area capacitance of the
# extra width. The via stack is one cut a level at the tech LEF's
# resistance, which sign-off also reads. The fitted model of layer_rc.tcl
# counts its vias in its resistance per um.
set wires {
    m5_kit        Metal5     default  4.401e-04  2.639e-04  0.080
    m5_kit_alone  Metal5     default  4.401e-04  0.744e-04  0.080
    m5_fit        Metal5     default  7.665e-04  1.919e-04  0.000
    m5_wide       Metal5     wide     2.201e-04  1.724e-04  0.080
    m5_wide_rcx   Metal5     wide     4.402e-04  1.685e-04  0.080
    tm1_kit       TopMetal1  default  1.099e-05  1.932e-04  0.084
    tm1_wide      TopMetal1  wide     0.550e-05  1.608e-04  0.084
    tm1_wide_rcx  TopMetal1  wide     1.101e-05  1.371e-04  0.084
}
if {[info exists ::env(CLOCK_LINE_WIRES)]} {
    set chosen {}
    foreach {name layer rule resistance capacitance via} $wires {
        if {$name in $::env(CLOCK_LINE_WIRES)} {
            lappend chosen $name $layer $rule $resistance $capacitance $via
        }
    }
    set wires $chosen
}
set buffers  {sg13g2_buf_8 sg13g2_buf_16}
set spacings {250 500 750 1000 1250}
set stages   8
set segments 10
set input_slew 0.10

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
# One chain for each wire, buffer and spacing. Stage k drives the wire to
# stage k+1, and the last stage drives the output port alone.
set chains {}
foreach {wire layer rule resistance capacitance via} $wires {
    foreach buffer $buffers {
        foreach spacing $spacings {
            lappend chains [list $wire $buffer $spacing $resistance $capacitance $via]
        }
    }
}

set verilog [open $work/clock_line.v w]
puts $verilog "module clock_line ("
set ports {}
for {set n 0} {$n < [llength $chains]} {incr n} {
    lappend ports "in_$n" "out_$n"
}
puts $verilog "    [join $ports ",\n    "]\n);"
for {set n 0} {$n < [llength $chains]} {incr n} {
    set buffer [lindex $chains $n 1]
    puts $verilog "input in_$n;\noutput out_$n;"
    for {set k 1} {$k <= $stages} {incr k} {
        puts $verilog "wire c${n}_w$k;"
    }
    for {set k 0} {$k <= $stages} {incr k} {
        set in  [expr {$k == 0 ? "in_$n" : "c${n}_w$k"}]
        set out [expr {$k == $stages ? "out_$n" : "c${n}_w[expr {$k + 1}]"}]
        puts $verilog "$buffer c${n}_s$k (.A($in), .X($out));"
    }
}
puts $verilog "endmodule"
close $verilog

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Each stage wire is a ladder of equal pi sections between the two via
# stacks. Capacitance carries the corner's scale.
set spef [open $work/clock_line_$corner.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clock_line\"\n*DATE \"\"\n*VENDOR \"\""
puts $spef "*PROGRAM \"clock_line.tcl\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /"
puts $spef "*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 PF"
puts $spef "*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
for {set n 0} {$n < [llength $chains]} {incr n} {
    lassign [lindex $chains $n] wire buffer spacing resistance capacitance via
    set segment_r [expr {$resistance * $spacing / $segments}]
    set segment_c [expr {$capacitance * $cap_scale * $spacing / $segments}]
    set via_r [expr {max($via, 1e-6)}]
    for {set k 1} {$k <= $stages} {incr k} {
        set net c${n}_w$k
        set driver c${n}_s[expr {$k - 1}]:X
        set load c${n}_s$k:A
        puts $spef "*D_NET $net [expr {$segment_c * $segments}]"
        puts $spef "*CONN\n*I $driver O\n*I $load I"

        puts $spef "*CAP"
        for {set j 0} {$j <= $segments} {incr j} {
            set share [expr {($j == 0 || $j == $segments) ? 0.5 : 1.0}]
            puts $spef "[expr {$j + 1}] $net:$j [expr {$share * $segment_c}]"
        }

        puts $spef "*RES"
        puts $spef "1 $driver $net:0 $via_r"
        for {set j 1} {$j <= $segments} {incr j} {
            puts $spef "[expr {$j + 1}] $net:[expr {$j - 1}] $net:$j $segment_r"
        }
        puts $spef "[expr {$segments + 2}] $net:$segments $load $via_r"
        puts $spef "*END\n"
    }
}
close $spef

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
read_liberty $liberty
read_verilog $work/clock_line.v
link_design clock_line
read_spef $work/clock_line_$corner.spef

create_clock -name clk -period 7.142 [get_ports in_*]
set_propagated_clock [all_clocks]
set_input_transition $input_slew [get_ports in_*]
set_load 0 [get_ports out_*]

# A report updates timing first, because reading an arrival before any
# report crashes this OpenSTA build.
report_tns

# --------------------------------------------------------------------------
# Steady stage
# --------------------------------------------------------------------------
# Stage 6 is read, after the input slew has settled; stage 5 beside it
# shows that it has.
proc stage_delay {n k edge} {
    set from [get_property [get_pins c${n}_s$k/A] arrival_max_$edge]
    set to   [get_property [get_pins c${n}_s[expr {$k + 1}]/A] arrival_max_$edge]
    return [expr {$to - $from}]
}

proc worst_slew {pin} {
    set pin [get_pins $pin]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

puts "Corner $corner, capacitance x $cap_scale, delays of the rising edge"
puts [format "%-13s %-13s %7s %9s %10s %10s %9s %9s %9s %9s" \
    wire buffer spacing stage_ns rise_ns_mm fall_ns_mm settle_ns in_slew out_slew load_pf]
for {set n 0} {$n < [llength $chains]} {incr n} {
    lassign [lindex $chains $n] wire buffer spacing resistance capacitance
    set steady [stage_delay $n 6 rise]
    set settle [expr {$steady - [stage_delay $n 5 rise]}]
    set fall   [stage_delay $n 6 fall]
    set pin_cap [get_property [get_lib_pins */$buffer/A] capacitance]
    set load [expr {$capacitance * $cap_scale * $spacing + $pin_cap}]
    puts [format "%-13s %-13s %7d %9.4f %10.4f %10.4f %9.4f %9.4f %9.4f %9.4f" \
        $wire $buffer $spacing $steady [expr {1000.0 * $steady / $spacing}] \
        [expr {1000.0 * $fall / $spacing}] $settle [worst_slew c${n}_s7/A] \
        [worst_slew c${n}_s6/X] $load]
}
