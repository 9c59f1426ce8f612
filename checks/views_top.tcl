# The chip-level wrapper timed from brx's Liberty view at one corner

read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_LIB)
read_verilog tests/views_top.v
link_design views_top

# clock, as in the block's constraints at the grade under check
create_clock -name clk_core -period $::env(CORE_PERIOD_NS) [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

# The view's clock-to-output arcs leave out on-chip variation, which the
# chip applies; its setup and hold checks already hold it.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Without a driving cell the inputs see an ideal ramp, as when the views
# were written.
if {$::env(VIEW_DRIVE) ne ""} {
    set_driving_cell -lib_cell $::env(VIEW_DRIVE) -pin X [all_inputs]
}
set_load 0.015 [all_outputs]
set_load 0.025 [get_ports {cmd_out_data[*] cmd_out_valid}]

# outside delays
# The budgets count from the clock's arrival at the block's reference
# register, which the block's own run reports. As in sign-off's timer, the
# late arrival starts the setup checks and the early one the hold checks,
# on inputs and outputs alike.
set early $::env(REFERENCE_EARLY)
set late $::env(REFERENCE_LATE)
source checks/views_groups.tcl
foreach {name group} $interface_groups {
    lassign $group direction ports budget
    if {$direction eq "in"} {
        set_input_delay -clock clk_core -max [expr {$late + $budget}] [get_ports $ports]
        set_input_delay -clock clk_core -min $early [get_ports $ports]
    } else {
        set_output_delay -clock clk_core -max [expr {$budget - $late}] [get_ports $ports]
        set_output_delay -clock clk_core -min [expr {-$early}] [get_ports $ports]
    }
}

report_interface_groups
