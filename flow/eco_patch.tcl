# brx functional ECO on the routed database of a release
# The edit script gives the changed registers the cones of the patched
# synthesis and adds its new flops. Only the new cells are placed; every
# other cell stays locked where it was, and only the nets whose terminals
# changed are routed again.

set stage_input $::env(ECO_START)
source flow/open_corners.tcl
read_constraints

# Pins and places of every net's terminals, to find the nets to route again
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

proc lock_placed {{free {}}} {
    set moving [dict create]
    foreach name $free {
        dict set moving $name 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A new cell starts at the mean place of the placed cells that it shares
# nets with; cells that only meet other new cells follow in later passes.
proc place_near_neighbours {cells} {
    set waiting $cells
    for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
        set left {}
        foreach inst $waiting {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [$neighbour isPlaced]} {
                        lassign [$neighbour getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] == 0} {
                lappend left $inst
                continue
            }
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
        set waiting $left
    }
    if {[llength $waiting]} {
        error "eco: [llength $waiting] new cells have no placed neighbour"
    }

    # Relaxation: each new cell moves to the mean of its nets' centres,
    # the old cells holding still, which shortens chains of new cells.
    for {set pass 0} {$pass < 40} {incr pass} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                    continue
                }
                set net_x 0.0
                set net_y 0.0
                set count 0
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst} {
                        lassign [$neighbour getLocation] x y
                        set net_x [expr {$net_x + $x}]
                        set net_y [expr {$net_y + $y}]
                        incr count
                    }
                }
                if {$count} {
                    lappend xs [expr {$net_x / $count}]
                    lappend ys [expr {$net_y / $count}]
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            }
        }
    }
}

# Clock leaves for the new flops
# Every leaf of the tree already drives eight sinks, the kit's fanout
# limit, so the new flops get leaves of their own: groups of up to eight
# near each other, each on a new buffer of the leaves' own cell, hung on a
# net of the leaves' parent level that has room, so that the new leaves
# sit as deep in the tree as the old ones.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc buffer_input_net {inst} {
    return [[$inst findITerm A] getNet]
}

proc level_nets {root depth} {
    set nets [list $root]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $nets
}

proc buffer_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc new_clock_leaves {flops} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set added {}
    set leaf_count 0
    dict for {leaf members} $groups {
        set leaf_buffer [[net_driver $leaf] getInst]
        set master [$leaf_buffer getMaster]
        set parent [buffer_input_net $leaf_buffer]
        set depth 0
        set root $parent
        while {1} {
            set driver [net_driver $root]
            if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set root [buffer_input_net [$driver getInst]]
            incr depth
        }
        set parents [level_nets $root $depth]

        # groups of up to eight, in rows across the new flops' span
        set sorted [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay == $by ? $ax - $bx : $ay - $by}
        }}} $members]
        for {set first 0} {$first < [llength $sorted]} {incr first 8} {
            set group [lrange $sorted $first [expr {$first + 7}]]
            set xs {}
            set ys {}
            foreach flop $group {
                lassign [$flop getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

            set best "NULL"
            set best_distance 0
            foreach net $parents {
                if {[buffer_loads $net] >= 8} {
                    continue
                }
                lassign [[[net_driver $net] getInst] getLocation] px py
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                error "eco: no parent net of [$leaf getName] has room for another leaf"
            }
            set name eco_clkbuf_$leaf_count
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block eco_clknet_$leaf_count]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $best
            [$buffer findITerm X] connect $net
            foreach flop $group {
                set clock [$flop findITerm CLK]
                $clock disconnect
                $clock connect $net
            }
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            lappend added $buffer
            incr leaf_count
        }
    }
    puts "eco: [llength $flops] new flops on $leaf_count new clock leaves"
    return $added
}

set before [net_terminals]
set instances_before [llength [$block getInsts]]
remove_fillers
global_route -start_incremental

# edits
# The edits may reconnect a spare cell but must not remove one, since the
# sweep of cells without loads does not know them.
proc spare_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}
set spares_before [spare_count]
source $::env(ECO_EDITS)
if {[spare_count] != $spares_before} {
    error "eco: the edits removed [expr {$spares_before - [spare_count]}] spare cells"
}
global_connect
place_near_neighbours $eco_added
set eco_flops {}
foreach inst $eco_added {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend eco_flops $inst
    }
}
lappend eco_added {*}[new_clock_leaves $eco_flops]
set eco_names [lmap inst $eco_added {$inst getName}]
set locked [lock_placed $eco_names]
detailed_placement
unlock $locked

# Timing of the new logic on placement estimates. Repair may size and move
# the new cells only, since the rest met with margin on its extraction.
estimate_parasitics -placement
set setup_placed [worst_slack -max -corner slow]
set hold_placed [worst_slack -min -corner fast]
puts [format "eco: placed, setup %.3f ns (slow), hold %.3f ns (fast) on estimates" $setup_placed $hold_placed]
if {$setup_placed < 0.5} {
    set locked [lock_placed $eco_names]
    repair_timing -setup -setup_margin 0.5
    detailed_placement
    unlock $locked
}

# Wires of nets whose pins changed or moved are routed again.
set after [net_terminals]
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
    -output_drc $::env(BUILD)/eco_patch.drc_route.rpt -droute_time_limit 2400 -verbose 1
route_cleanup
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Setup and hold on the extraction. Only failing paths are repaired, with
# the margins that the release's own paths had, so that repair stays on the
# ECO's paths: the release met hold by 0.104 ns and its macro outputs break
# their zero capacitance limit, which a general design repair would buffer.
read_extraction eco_patch.before
set setup_routed [worst_slack -max -corner slow]
set hold_routed [worst_slack -min -corner fast]
puts [format "eco: routed, setup %.3f ns (slow), hold %.3f ns (fast)" $setup_routed $hold_routed]
set repaired 0
if {$setup_routed < 0.1 || $hold_routed < 0.05} {
    set before [net_terminals]
    remove_fillers
    global_route -start_incremental
    set locked [lock_placed $eco_names]
    repair_timing -setup -setup_margin 0.1
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    unlock $locked
    set after [net_terminals]
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $::env(BUILD)/eco_patch.drc_repair.rpt -droute_time_limit 2400 -verbose 1
    route_cleanup
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set repaired 1
}

# checks and files
set reports $::env(BUILD)/eco_patch
check_placement -verbose
set violations [route_violations $reports.drc.rpt]
set antennas [check_antennas -report_file $reports.antenna.rpt]
set opens [wiring_faults]
read_extraction eco_patch
write_timing_reports eco_patch
write_figures eco_patch [dict create \
    clock propagated \
    parasitics extracted \
    cells_added [llength $eco_names] \
    cells_removed $eco_removed \
    nets_touched $touched \
    repaired $repaired \
    setup_placed_ns [format %.3f $setup_placed] \
    setup_routed_ns [format %.3f $setup_routed] \
    hold_routed_ns [format %.3f $hold_routed] \
    limit_violations [limit_violations] \
    drc_violations $violations \
    antenna_violations $antennas \
    wiring_faults $opens]

write_stage eco_patch
write_verilog -remove_cells {sg13g2_fill_*} $::env(BUILD)/eco_patch.v
