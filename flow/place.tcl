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

# clock gates at the root
# The tree that never stops reaches the command pipe at both edges, so it
# runs from the clock pin north to the middle of the through-bus band and
# along the band. Every gate that the clock pin feeds directly goes where
# that trunk meets the band, so that the always-on tree serves one cluster
# of gates, and each gate's own tree, which stops with it, carries the clock
# to its loads. The band's middle is the command-pipe flops' mean height.
# Later repair would draw the gates back to their loads, so they keep their
# legal places.
set clock_pin [$block findBTerm clk_core]
set pin_box [$clock_pin getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set band_y 0
set stage_flops 0
foreach inst [$block getInsts] {
    if {[string match u_command_pipe.* [$inst getName]]} {
        set band_y [expr {$band_y + [[$inst getBBox] yCenter]}]
        incr stage_flops
    }
}
set band_y [expr {$band_y / $stage_flops}]

set root_gates {}
foreach iterm [[$clock_pin getNet] getITerms] {
    set gate [$iterm getInst]
    set master [$gate getMaster]
    if {[$master getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    $gate setLocation [expr {$trunk_x - [$master getWidth] / 2}] [expr {$band_y - [$master getHeight] / 2}]
    lappend root_gates $gate
}
puts [format "place: %d gates at the root, at y = %.1f um" [llength $root_gates] [expr {$band_y / double($dbu)}]]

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
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}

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
