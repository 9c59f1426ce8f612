# Both corners, design and constraints of a stage from the clock tree on

define_corners slow fast
foreach lib [list $::env(LIB_SLOW) {*}$::env(SRAM_LIB_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [list $::env(LIB_FAST) {*}$::env(SRAM_LIB_FAST)] {
    read_liberty -corner fast $lib
}

read_db $stage_input
source $::env(PLATFORM_DIR)/setRC.tcl

# router clean-up and wiring check of the layout tool
source $::env(LAYOUT_HOOKS)

# The platform's wire values stand, but its vias are ten times below the
# kit's 20 ohm a cut, which sign-off extracts with. Clock latency then read
# a third short after routing, so the kit's values are put back.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Signals and clocks route on Metal2 to Metal5; Metal1 is for pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock gates and latches come from synthesis only, and repairs use no
# tristate cells.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf*}

# Once the tree stands, port budgets follow it, so the constraints are read
# after the clocks are propagated.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# extracted parasitics
# The kit's extraction rules are nominal. As sign-off does, the slow corner
# takes 12% more wire capacitance and the fast one 12% less, by the SPEF's
# capacitance unit. The timer sees the extraction only once the SPEF is read
# back, one file a corner.
proc read_extraction {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(BUILD)/$stage.spef
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $nominal]
        set out [open $::env(BUILD)/$stage.$corner.spef w]
        while {[gets $in line] >= 0 && $line ne "*C_UNIT 1 PF"} {
            puts $out $line
        }
        if {[eof $in]} {
            error "$stage: no capacitance unit of 1 PF in $nominal"
        }
        puts $out "*C_UNIT $scale PF"
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $::env(BUILD)/$stage.$corner.spef
    }
}

# stage figures
# Setup at the slow corner and hold at the fast one, as sign-off reads them.
proc write_figures {stage extra} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    set figures [dict create \
        stage $stage \
        setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
        setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
        hold_wns_ns [format %.3f [worst_slack -min -corner fast]] \
        hold_wns_slow_ns [format %.3f [worst_slack -min -corner slow]] \
        hold_tns_ns [format %.3f [total_negative_slack -min -corner fast]] \
        instances $cells \
        area_um2 [format %.0f $cell_area] \
        utilization_pct [format %.1f [expr {100 * $cell_area / $core_area}]]]
    set figures [dict merge $figures $extra]
    puts "$stage: $figures"
    set out [open $::env(BUILD)/$stage.figures w]
    dict for {key value} $figures {
        puts $out "$key $value"
    }
    close $out
}

# timing reports at both corners
proc write_timing_reports {stage} {
    set reports $::env(BUILD)/$stage
    report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $reports.hold.rpt
    report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 > $reports.hold_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
    report_design_area > $reports.area.rpt
}

# router markers: a routed database rechecked, counted from the report
proc route_violations {report} {
    detailed_route -check_only -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $report
    set count 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp -nocase {^\s*violation type} $line]} {
            incr count
        }
    }
    close $in
    return $count
}

# slew, capacitance and fanout limits broken
proc limit_violations {} {
    set text [with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
    return [regexp -all {\(VIOLATED\)} $report]
}

proc write_stage {stage} {
    write_db $::env(BUILD)/$stage.odb
    write_def $::env(BUILD)/$stage.def
}
