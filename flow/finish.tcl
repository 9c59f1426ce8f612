# brx finish: routed checks, extracted timing and the files for sign-off

set stage_input $::env(BUILD)/5_route.odb
source flow/open_corners.tcl
read_constraints
global_connect

# checks
set reports $::env(BUILD)/6_finish
check_placement -verbose
set violations [route_violations $reports.drc.rpt]
set antennas [check_antennas -report_file $reports.antenna.rpt]
set opens [wiring_faults]

# extracted timing
read_extraction 6_finish
write_timing_reports 6_finish
report_clock_skew > $reports.skew.rpt

# clock plan as built
# SRAM clock pins against the mean register arrival, and the through-bus
# stages at the west and east edges.
proc clock_arrival {pin corner} {
    set text [with_output_to_variable report {report_arrival -scene $corner -digits 6 $pin}]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "finish: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}
set clock_lines {}
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    foreach pin [get_pins *.u_macro/A_CLK] {
        lappend clock_lines [format "%s %s SRAM clock %.3f ns ahead of the mean %.3f ns" \
            $corner [get_full_name $pin] [expr {$mean - [clock_arrival $pin $corner]}] $mean]
    }
    foreach stage {west east} {
        set arrivals [lmap pin [get_pins u_command_pipe.${stage}_*/CLK] {clock_arrival $pin $corner}]
        lappend clock_lines [format "%s command pipe %s stage %.3f to %.3f ns against the mean" $corner $stage \
            [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
    }
}
set out [open $reports.clock.rpt w]
puts $out [join $clock_lines \n]
close $out
puts [join $clock_lines \n]

write_figures 6_finish [dict create \
    clock propagated \
    parasitics extracted \
    drc_violations $violations \
    antenna_violations $antennas \
    wiring_faults $opens]

write_stage 6_finish
write_verilog -remove_cells {sg13g2_fill_*} $::env(BUILD)/6_finish.v
