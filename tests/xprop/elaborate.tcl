# ==========================================================================
# elaborate.tcl
# RTL elaborated to plain Verilog for Icarus
# ==========================================================================

yosys -import

# Kit cells and macros stay instances, for their simulation models.
read_liberty -lib $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW) {
    read_liberty -lib $lib
}

set top $::env(XPROP_TOP)
set options {}
foreach define $::env(XPROP_DEFINES) {
    lappend options -D $define
}
read_slang --top $top {*}$options {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove

# Processes only, without optimization, so that no register gets an
# initial value and no unknown is folded away.
yosys proc
bwmuxmap
opt_clean
check -assert

write_verilog -noattr $::env(XPROP_NETLIST)
