# brx ECO on the finished database: the last timing and limit violations

set stage_input $::env(BUILD)/6_finish.odb
source flow/open_corners.tcl
read_constraints
read_extraction 7_eco.before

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

# Hold is repaired to 0.1 ns, so that sign-off keeps a margin at the fast
# corner over what its own extraction and derates add.
set repaired 0
if {$setup_before < 0 || $hold_before < 0.1} {
    set before [net_terminals]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.1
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

write_figures 7_eco [dict create \
    clock propagated \
    parasitics extracted \
    spare_cells $spares \
    spare_area_um2 [format %.0f $spare_area] \
    repaired $repaired \
    setup_before_ns [format %.3f $setup_before] \
    hold_before_ns [format %.3f $hold_before] \
    limit_violations_before $limits_before \
    limit_violations [limit_violations] \
    drc_violations $violations \
    antenna_violations $antennas \
    wiring_faults $opens]

write_stage 7_eco
write_verilog -remove_cells {sg13g2_fill_*} $::env(BUILD)/7_eco.v
