# brx timed from its hand-off files alone, for the views check
# Netlist, one corner's parasitics and that corner's constraints, with no
# helper loaded, as the chip would time the block.

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[llength [info commands at_mean_arrival]]} {
    error "views check: $::env(CHECK_SDC) loads the clock arrival helper"
}

source checks/views_groups.tcl
report_interface_groups
report_reset_group
