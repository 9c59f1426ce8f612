# brx placement

set stage_input $::env(BUILD)/2_pdn.odb
source flow/open.tcl
source flow/scan.tcl

# Signals route on Metal2 to Metal5, with Metal1 for pin access only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# global placement
# Timing-driven against ideal clocks. The density leaves room in the band for
# the repair buffers of the through-bus and the scan enable tree.
global_placement -timing_driven -density 0.65

# scan chains
set chain_lengths [stitch_scan_chains]

# ports and electrical repair
# Ports under case analysis get their buffer by hand, since buffer_ports
# leaves them out; scan_en and test_mode switch in test.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net [$block findNet $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# spare cells
# They are placed once the logic is legal and take free sites around their
# grid points, so that the logic's placement and the clock tree built on it
# stay as they would be without them. The spare flops stay off the chains.
source flow/spare_cells.tcl
check_placement -verbose

# constraints
# Every endpoint must be timed and every clock must reach its registers; the
# make recipe also fails on SDC objects that match nothing.
set problems [with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
# The spare flops' clock pins are tied low, so they are the only unclocked
# register pins that may be listed, and their count must match.
set listed {}
set spare_clocks 0
foreach line [split $report \n] {
    if {[regexp {^\s*spare_[0-9]+_[0-9]+_flop_[0-9]+/CLK$} $line]} {
        incr spare_clocks
    } else {
        lappend listed $line
    }
}
set listed [lsearch -all -inline -exact -not $listed "Warning: There are $spare_clocks unclocked register/latch pins."]
if {[string trim [join $listed \n]] ne ""} {
    puts $report
    error "place: check_setup found unconstrained or unclocked parts"
}

# placed timing
# Slow corner, functional constraints with 5% derates, ideal clocks, wires
# estimated from the placement.
estimate_parasitics -placement
set reports $::env(BUILD)/3_place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports.hold.rpt
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    }
}
set figures [dict create \
    stage place \
    setup_wns_ns [format %.3f [worst_slack -max]] \
    setup_tns_ns [format %.3f [total_negative_slack -max]] \
    hold_wns_ns [format %.3f [worst_slack -min]] \
    instances $cells \
    area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.1f [expr {100 * $cell_area / $core_area}]] \
    spare_cells $spares \
    spare_area_um2 [format %.0f $spare_area] \
    utilization_without_spares_pct [format %.1f [expr {100 * ($cell_area - $spare_area) / $core_area}]] \
    scan_chains [join $chain_lengths ,] \
    clock ideal]
puts "place: $figures"
set out [open $reports.figures w]
dict for {key value} $figures {
    puts $out "$key $value"
}
close $out

write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
write_verilog $::env(BUILD)/3_place.v
