# brx's own interface timing at one corner, for the views check
# OpenSTA times it as sign-off does, from the routed netlist and the corner's
# parasitics. The layout tool reads an output delay with a reference pin
# otherwise (setup against the reference's early arrival, hold against its
# late one), which put the output groups about 0.14 ns lower here.

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(TOP)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The budgets count from the clock arrival at one register, the one nearest
# the mean. The chip-level run gives its outside delays the same start.
set reference [lindex [at_mean_arrival clk_core] end]
with_output_to_variable report [list report_arrival -digits 6 $reference]
if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "views check: no rising clock arrival at [get_full_name $reference]"
}
puts "REFERENCE [get_full_name $reference] early $early late $late"

source checks/views_groups.tcl
report_interface_groups
report_reset_group
