# ==========================================================================
# picture.tcl
# Small picture of the placed design
# ==========================================================================

read_db $::env(BUILD_DIR)/place.odb

# Cells and macros without the grid, which would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
    lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden $::env(PICTURE)
