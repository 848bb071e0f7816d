# ==========================================================================
# pdn.tcl
# Power grid of tsf
# ==========================================================================

read_db $::env(BUILD_DIR)/floorplan.odb
source flow/scripts/load.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Sizing
# --------------------------------------------------------------------------
# Target: static drop of at most 1.6 % of 1.2 V (19.2 mV) on each rail at
# the full-occupancy power, fed only at five TopMetal2 taps on the
# centreline. Planning power: 50 mW in the macros (12 banks at 26 to 33 pJ
# an access, about half the cycles) and 30 mW in the cells, 80 mW in all,
# or I = 67 mA a rail and J = 67 mA / 3.08 mm2 = 2.2e-5 mA/um2.
#
#   TopMetal2 centreline strap, width w2, sheet 0.0145 ohm:
#     each tap feeds I/5 = 13.3 mA, half to each side over W/10 = 351 um,
#     drawn off evenly: dV = 0.0145 / w2 * 6.7 mA * 351 / 2 = 17 / w2 mV.
#     w2 = 10 um gives 1.7 mV.
#   TopMetal1 straps, width w1 at pitch p1 per rail, sheet 0.021 ohm:
#     each carries J * p1 over H/2 = 439 um from the centreline,
#     dV = 0.021 * J * p1 * 439^2 / (2 * w1) = 0.044 * p1 / w1 mV.
#     w1 = 4 um at p1 = 120 um gives 1.3 mV, and the two rails take about
#     a sixth of the TopMetal1 tracks, the only vertical layer over macros.
#   Metal1 rails, 0.44 um, sheet 0.135 ohm, fed from both sides every p1:
#     dV = 0.31 ohm/um * J * 7.56 um * (p1 / 2)^2 / 2 = 0.1 mV.
#   Via stacks Metal1 to TopMetal1 at each crossing, about 10 ohm, carry
#     J * 7.56 um * p1 = 0.02 mA: 0.2 mV.
# That sums to about 3.3 mV, a sixth of the budget, which leaves room for
# a channel drawing three times the mean density and for the macros'
# Metal5 stripes.
set strap_width   $::env(STRAP_WIDTH)
set strap_pitch   $::env(STRAP_PITCH)
set strap_offset  $::env(STRAP_OFFSET)
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

set power_width   10.0
set power_pitch   110.0
set power_spacing 5.0

set stripe_width  2.0
set stripe_pitch  40.0

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# One TopMetal2 pair straddles the centreline, where the taps are: VSS
# just below it, VDD just above. Offsets give a stripe's centre.
set core        [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / 1000.0}]
set centre      [expr {$core_height / 2}]
set power_offset [expr {fmod($centre - ($power_width + $power_spacing) / 2, $power_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $power_width -pitch $power_pitch \
    -offset $power_offset -spacing $power_spacing -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4; Metal5 stripes cross them
# and rise to the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells $::env(MACROS) -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$stripe_pitch / 4}] -spacing [expr {$stripe_pitch / 2 - $stripe_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# A TopMetal2 strap of each supply must cross the centreline's taps.
foreach net_name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            set low  [expr {([$box yMin] - [$core yMin]) / 1000.0}]
            set high [expr {([$box yMax] - [$core yMin]) / 1000.0}]
            if {$low < $centre + 20 && $high > $centre - 20} {
                set found 1
                puts [format "%s TopMetal2 strap at %.2f to %.2f um from the core edge" $net_name $low $high]
            }
        }
    }
    if {!$found} {
        error "no $net_name strap on TopMetal2 near the centreline"
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

write_db $::env(BUILD_DIR)/pdn.odb
