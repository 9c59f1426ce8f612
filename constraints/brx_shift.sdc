# brx scan shift mode

# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Shift mode selects the scan data of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizer, so rst_core_n drives the flops.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.025 [get_ports {cmd_out_data[*] cmd_out_valid}]

# Port delays count from the mean clock arrival at the registers. Every port
# with a path gets a quarter of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset, which reaches every register directly in test mode
set_input_delay {*}$outside -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# functional inputs
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready cmd_in_data[*] cmd_in_valid}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs

# functional outputs
set functional_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tid[*] cmd_out_data[*] cmd_out_valid}]
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
