# brx functional mode

# clk_core
# Each grade's sign-off configuration and the flow set the period in
# CORE_PERIOD_NS: 10.0 ns for the 100 MHz grade, 8.0 ns for the 125 MHz one.
create_clock -name clk_core -period $::env(CORE_PERIOD_NS) [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Functional mode holds the scan enable and the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.025 [get_ports {cmd_out_data[*] cmd_out_valid}]

# Port delays count from the mean clock arrival at the registers, which the
# helper finds once the clock tree is built (before that it is the clock edge).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# sample input, south edge
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 4.5 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 4.5 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# decoded output, north edge
set decoded_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tid[*]}]
set_output_delay {*}$outside -max 4.0 $decoded_outputs
set_output_delay {*}$outside -min 0.0 $decoded_outputs
set_input_delay {*}$outside -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# command through-bus, west in and east out
set command_inputs [get_ports {cmd_in_data[*] cmd_in_valid}]
set command_outputs [get_ports {cmd_out_data[*] cmd_out_valid}]
set_input_delay {*}$outside -max 5.0 $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs
set_output_delay {*}$outside -max 5.0 $command_outputs
set_output_delay {*}$outside -min 0.0 $command_outputs

# scan ports
# The chains pass functional data too, so their ends get the budgets of their
# edges: scan_in on the south edge, scan_out on the north edge.
set_input_delay {*}$outside -max 4.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_core_n may change at any time and reaches only the first flop of the
# two-flop synchronizer, so only that wire is bounded and it has no hold
# check. The zero input delay gives the pin an arrival for the bound to
# start from; without it the synchronizer's data pin is left unconstrained.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
