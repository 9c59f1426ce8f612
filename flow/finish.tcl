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
set leads {}
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    foreach pin [get_pins *.u_macro/A_CLK] {
        set lead [expr {$mean - [clock_arrival $pin $corner]}]
        lappend clock_lines [format "%s %s SRAM clock %.3f ns ahead of the mean %.3f ns" \
            $corner [get_full_name $pin] $lead $mean]
        if {$corner eq "slow"} {
            lappend leads $lead
        }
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

# The ECO stage holds these leads to 0.4 to 0.5 ns at the slow corner.
set lead_min [tcl::mathfunc::min {*}$leads]
set lead_max [tcl::mathfunc::max {*}$leads]

# spare cells
# Each must still be locked where placement put it, with every input and
# each sg13g2_tielo output on its group's tie nets and no other output
# connected.
set spares 0
set spare_area 0.0
set spare_faults {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+_} [$inst getName] group]} {
        continue
    }
    incr spares
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set intact [expr {[$inst getPlacementStatus] eq "LOCKED"}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] || [$master getName] eq "sg13g2_tielo"} {
            if {$net eq "NULL" || ![string match ${group}low_* [$net getName]]} {
                set intact 0
            }
        } elseif {$net ne "NULL"} {
            set intact 0
        }
    }
    if {!$intact} {
        lappend spare_faults [$inst getName]
    }
}
if {[llength $spare_faults]} {
    error "finish: [llength $spare_faults] spare cells moved or connected: [lrange $spare_faults 0 9]"
}

write_figures 6_finish [dict create \
    clock propagated \
    parasitics extracted \
    spare_cells $spares \
    spare_area_um2 [format %.0f $spare_area] \
    sram_lead_min_ns [format %.3f $lead_min] \
    sram_lead_max_ns [format %.3f $lead_max] \
    drc_violations $violations \
    antenna_violations $antennas \
    wiring_faults $opens]

write_stage 6_finish
write_verilog -remove_cells {sg13g2_fill_*} $::env(BUILD)/6_finish.v
