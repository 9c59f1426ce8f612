# brx ECO on the finished database: the last timing and limit violations

set stage_input $::env(BUILD)/6_finish.odb
source flow/open_corners.tcl
read_constraints
read_extraction 7_eco.before

# SRAM clock leads
# The tree stage sets each SRAM clock 0.4 to 0.5 ns ahead of the mean
# register arrival from placement estimates, in steps of 0.07 to 0.3 ns.
# Routing moved single leads by up to 0.06 ns either way in release 3.1's
# trials, so the leads are held to the window here, on the extracted layout.
# A gate whose lead is short first moves one level up its branch (or loses
# the delay buffer in front of it). Then the buffer in front, none or one of
# four sizes, and the size of the buffer that carries the gated clock to the
# SRAM are chosen together for the lead nearest 0.45 ns; the second one
# gives the finer steps.
# The timer keeps the extracted wires meanwhile, and new short nets go
# without until the layout is extracted again.
proc clock_arrival {pin corner} {
    set text [with_output_to_variable report {report_arrival -scene $corner -digits 6 $pin}]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "eco: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc sram_lead {gate} {
    regsub {u_macro_gate.u_cell$} $gate u_macro/A_CLK pin
    return [expr {[mean_clock_arrival clk_core slow] - [clock_arrival [get_pins $pin] slow]}]
}

proc clock_driver {gate} {
    foreach iterm [[[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: the clock of $gate comes from a port"
}

proc move_up {gate} {
    set input [[[ord::get_db_block] findInst $gate] findITerm CLK]
    set old [$input getNet]
    set driver [clock_driver $gate]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
}

set lead_min 0.4
set lead_max 0.5
set lead_aim 0.45
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# A lead within 0.02 ns of the window's edge is mended too, and the leads
# are measured again after every round of mends and after repair, since a
# mend moves the other leads on its branch. In a 125 MHz trial the mends
# of both extrinsic banks took the permutation table's lead from 0.402 to
# 0.387 ns, and repair and routing then to 0.379 ns.
set lead_guard 0.02
proc leads_to_mend {} {
    set faults {}
    foreach pin [get_pins *.u_macro/A_CLK] {
        regsub {u_macro/A_CLK$} [get_full_name $pin] u_macro_gate.u_cell gate
        set lead [sram_lead $gate]
        puts [format "eco: %s lead %.3f ns" $gate $lead]
        if {$lead < $::lead_min + $::lead_guard || $lead > $::lead_max - $::lead_guard} {
            lappend faults $gate
        }
    }
    return $faults
}
set lead_faults [leads_to_mend]

# One mend: the buffer in front of the gate and the buffer to the SRAM
# that bring the lead nearest the aim
proc mend_lead {gate} {
    set lead [sram_lead $gate]
    if {$lead < $::lead_min + $::lead_guard} {
        move_up $gate
    }
    regsub {u_macro_gate.u_cell$} $gate u_macro/A_CLK macro_pin
    set path_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $macro_pin]] -filter "direction==output"]]
    if {![string match sg13g2_buf* [get_property $path_buffer ref_name]]} {
        error "eco: no buffer between $gate and its SRAM"
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $gate/CLK] -buffer_name ${gate}_delay -net_name ${gate}_delay
    set delay [clock_driver $gate]
    set best {}
    set best_miss 1e9
    foreach delay_cell [concat none $::delay_cells] {
        if {$delay_cell ne "none"} {
            replace_cell [$delay getName] $delay_cell
        }
        foreach path_cell $::delay_cells {
            replace_cell [get_full_name $path_buffer] $path_cell
            if {$delay_cell eq "none"} {
                move_up $gate
            }
            set miss [expr {abs([sram_lead $gate] - $::lead_aim)}]
            if {$miss < $best_miss} {
                set best [list $delay_cell $path_cell]
                set best_miss $miss
            }
            if {$delay_cell eq "none"} {
                insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $gate/CLK] -buffer_name ${gate}_delay -net_name ${gate}_delay
                set delay [clock_driver $gate]
            }
        }
    }
    lassign $best delay_cell path_cell
    replace_cell [get_full_name $path_buffer] $path_cell
    if {$delay_cell eq "none"} {
        move_up $gate
    } else {
        replace_cell [$delay getName] $delay_cell
    }
    puts [format "eco: %s lead %.3f ns, now %.3f ns with %s in front and %s to the SRAM" $gate $lead [sram_lead $gate] $delay_cell $path_cell]
}

proc mend_leads {faults} {
    for {set round 1} {$round <= 3 && [llength $faults]} {incr round} {
        foreach gate $faults {
            mend_lead $gate
        }
        set faults [leads_to_mend]
    }
    if {[llength $faults]} {
        error "eco: SRAM leads still to mend after three rounds: $faults"
    }
}

set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set limits_before [limit_violations]
puts [format "eco: before setup %.3f ns (slow), hold %.3f ns (fast)" $setup_before $hold_before]

# Pins and places of every net's terminals, to find the nets that the
# repair touches.
proc net_terminals {} {
    set terminals {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set terminals [$net getName] [lsort $pins]
    }
    return $terminals
}

# Hold is repaired to 0.01 ns at the fast corner. On release 3.0's layout
# the router's timer and sign-off read 0.130 and 0.129 ns, so a larger aim
# bought no correlation, only 1,241 hold buffers.
set repaired 0
if {$setup_before < 0 || $hold_before < 0.01 || [llength $lead_faults] > 0} {
    set before [net_terminals]
    remove_fillers
    global_route -start_incremental

    mend_leads $lead_faults
    repair_design
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap
    repair_timing -hold -hold_margin 0.01
    mend_leads [leads_to_mend]
    detailed_placement
    set after [net_terminals]

    # Wires of nets whose pins changed or moved are routed again.
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: $touched nets touched"
    global_route -end_incremental
    set_thread_count $::env(THREADS)
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $::env(BUILD)/7_eco.drc_route.rpt -droute_time_limit 2400 -verbose 1
    route_cleanup
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set repaired 1
}

set reports $::env(BUILD)/7_eco
check_placement -verbose
set violations [route_violations $reports.drc.rpt]
set antennas [check_antennas -report_file $reports.antenna.rpt]
set opens [wiring_faults]
read_extraction 7_eco
write_timing_reports 7_eco

# clock plan as signed off
# The same lines as the finish stage's report, after the ECO's changes.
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
    error "eco: [llength $spare_faults] spare cells moved or connected: [lrange $spare_faults 0 9]"
}

set leads [lmap pin [get_pins *.u_macro/A_CLK] {
    expr {[mean_clock_arrival clk_core slow] - [clock_arrival $pin slow]}
}]
set lead_low [tcl::mathfunc::min {*}$leads]
set lead_high [tcl::mathfunc::max {*}$leads]
if {$lead_low < $lead_min || $lead_high > $lead_max} {
    error [format "eco: SRAM clock leads %.3f to %.3f ns, outside 0.4 to 0.5 ns" $lead_low $lead_high]
}

write_figures 7_eco [dict create \
    clock propagated \
    parasitics extracted \
    spare_cells $spares \
    spare_area_um2 [format %.0f $spare_area] \
    repaired $repaired \
    sram_lead_min_ns [format %.3f $lead_low] \
    sram_lead_max_ns [format %.3f $lead_high] \
    setup_before_ns [format %.3f $setup_before] \
    hold_before_ns [format %.3f $hold_before] \
    limit_violations_before $limits_before \
    limit_violations [limit_violations] \
    drc_violations $violations \
    antenna_violations $antennas \
    wiring_faults $opens]

write_stage 7_eco
write_verilog -remove_cells {sg13g2_fill_*} $::env(BUILD)/7_eco.v
