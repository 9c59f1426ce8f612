# brx synthesis

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries: the kit's slow corner first (it sets the units), the SRAM macros last
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIB_SLOW) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}

# cells left to later steps
# Scan flops come from the layout's scan swap, and every flop there needs a
# twin. The test-enabled gate is the only clock gate, so that scan can hold
# gates open. Latches other than the gate's own have no place in this design.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sighold}

# design
read_rtl -top $top -parameter LANES=$::env(LANES) -language 1364-2005 {*}$::env(RTL_FILES)

# Units stay grouped, with logic optimised across their borders, so the flat
# netlist names every cell after its unit.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating
# Register enables become gates of the kit's test-enabled cell. The command
# pipe carries the through-bus and stays ungated.
set_clock_gating -cells sg13g2_slgcp_1 -except {u_command_pipe/*}

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
write_hints $out/hints
