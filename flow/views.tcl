# brx hand-off views: one corner per session
# With both corners loaded, a timing model takes the slow clock-to-output
# into the fast view, which would hide hold misses at the chip level.

set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
    set libs [list $::env(LIB_SLOW) {*}$::env(SRAM_LIB_SLOW)]
} else {
    set libs [list $::env(LIB_FAST) {*}$::env(SRAM_LIB_FAST)]
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(BUILD)/final/$::env(TOP).odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# The constraints here have no driving cells, which the chip gives instead.
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/$::env(TOP)_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEWS)/$::env(TOP)_$corner.lib

# abstract and parasitics once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(TOP).lef
    write_spef $::env(VIEWS)/$::env(TOP).spef
}
