# ==========================================================================
# cut_chain.tcl
# Scan netlist with one register bypassed in a chain
# ==========================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain $::env(CUT_CHAIN)

# Registers of the chain, in shift order, from the stitching report
set handle [open $::env(SCAN_REPORT)]
set members {}
set current -1
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) } $line -> number]} {
        set current $number
    } elseif {$current == $chain && [string trim $line] ne ""} {
        lappend members [string trim $line]
    }
}
close $handle
if {[llength $members] < 3} {
    error "chain $chain has [llength $members] registers in the report"
}

set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

# The register after the middle one takes the middle one's scan input,
# which shortens the chain by one.
set middle    [expr {[llength $members] / 2}]
set skipped   [dict get $by_name [lindex $members $middle]]
set following [dict get $by_name [lindex $members [expr {$middle + 1}]]]
set scan_net  [[$skipped findITerm SCD] getNet]
set input     [$following findITerm SCD]
$input disconnect
$input connect $scan_net
puts "Chain $chain: [$following getName] now follows the input of [$skipped getName]"

write_verilog $::env(SCAN_NETLIST)
