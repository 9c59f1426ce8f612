# Libraries, design and constraints of a layout stage

foreach lib [list $::env(LIB_SLOW) {*}$::env(SRAM_LIB_SLOW)] {
    read_liberty $lib
}

if {$stage_input eq "netlist"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEF) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $stage_input
}

read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
