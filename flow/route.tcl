# brx routing

set stage_input $::env(BUILD)/4_cts.odb
source flow/open_corners.tcl
read_constraints

# global route
# Metal2 carries most pin access and Metal3 the through-bus beside the
# macros, so they keep most room in hand, and the upper layers little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# through-bus spacing
# The 73 through-bus wires cross the band side by side and move with every
# command word, so their repeaters and drivers spend most of their power on
# coupling to each other. The wires from each first-stage flop through its
# repeaters to the second-stage flop keep twice the layers' spacing.
create_ndr -name bus_spacing -spacing {Metal2:Metal5 *2}

# Every buffer and inverter branch is followed, so that a repeater beside
# a hold buffer cannot be missed.
set bus_nets 0
foreach flop [get_cells u_command_pipe.west_*] {
    set pending [list [get_nets -of_objects [get_pins [get_full_name $flop]/Q]]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        assign_ndr -ndr bus_spacing -net [get_full_name $net]
        incr bus_nets
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            if {[string match sg13g2_buf* [get_property $cell ref_name]] || [string match sg13g2_inv* [get_property $cell ref_name]]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            }
        }
    }
}
puts "route: $bus_nets through-bus nets at twice the spacing"

set reports $::env(BUILD)/5_route
if {[catch {global_route -congestion_report_file $reports.congestion.rpt -congestion_iterations 50 -verbose} message]} {
    write_db $::env(BUILD)/5_route_failed.odb
    error "route: global route did not converge ($message), see $reports.congestion.rpt"
}

# repair on global routes
# Only a setup or hold miss is repaired here. Hold is then given 0.05 ns in
# hand, about what detailed routing took off it in release 3.1's trials, and
# the ECO stage repairs the rest on the extracted layout.
estimate_parasitics -global_routing
puts [format "route: on global routes setup %.3f ns (slow), hold %.3f ns (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
if {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set setup_global [worst_slack -max -corner slow]
set hold_global [worst_slack -min -corner fast]
puts [format "route: after repair setup %.3f ns (slow), hold %.3f ns (fast)" $setup_global $hold_global]

# Detailed routing starts only on a design that nearly meets timing.
if {$setup_global < -0.3 || $hold_global < -0.1} {
    write_db $::env(BUILD)/5_route_failed.odb
    error "route: timing is too far off for detailed routing"
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose

# fill
# Plain fill cells only, before detailed routing. Decap cells break rule
# M1.b of the kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid and TopMetal2
# belongs to the chip.
set threads $::env(THREADS)
set_thread_count $threads
detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -output_drc $reports.drc.rpt \
    -droute_end_iter 64 \
    -droute_time_limit 3600 \
    -verbose 1
route_cleanup
set violations [route_violations $reports.drc_check.rpt]
set antennas [check_antennas -report_file $reports.antenna.rpt]
set opens [wiring_faults]

# Timing here is still read on global-route estimates; the finish stage
# extracts.
write_timing_reports 5_route
# Global routing stops with an error on overflow, so a stage that gets here
# has none.
write_figures 5_route [dict create \
    clock propagated \
    parasitics global_route \
    global_overflow 0 \
    setup_global_route_ns [format %.3f $setup_global] \
    hold_global_route_ns [format %.3f $hold_global] \
    drc_violations $violations \
    antenna_violations $antennas \
    wiring_faults $opens]
write_stage 5_route
