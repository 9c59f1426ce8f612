# Utilization, and clock insertion delay and skew at the port registers

source checks/open.tcl
set_propagated_clock [all_clocks]

# utilization
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set figures [dict create \
    parasitics "\"$parasitics\"" \
    core_area_um2 [format %.0f $core_area] \
    cell_area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    cell_utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]]

# clock tree present
# Before the tree is built a clock gate or the clock port drives hundreds of
# register clock pins on one net, and every latency is zero.
# The spare flops' clock pins are tied low and have no arrival, so they
# stay out of every figure.
set clock_pin_of [dict create]
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell]} {
        continue
    }
    dict set clock_pin_of $cell $pin
    dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
lassign [lsort -stride 2 -index 1 -integer -decreasing $sinks] widest_net widest
dict set figures clock_widest_fanout $widest
if {$widest > $::env(TREE_MAX_FANOUT)} {
    error "clock tree: none built, $widest_net drives $widest register clock pins"
}

# A pin that the clock does not reach reads an infinite arrival, which
# would turn every mean into a meaningless figure.
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock tree: no clock arrival at [get_full_name $pin] ($arrival)"
        }
        lappend values $arrival
    }
    return $values
}

proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

lassign [spread [arrivals [dict values $clock_pin_of]]] all_min all_mean all_max
dict set figures latency_all_min_ns [format %.3f $all_min]
dict set figures latency_all_mean_ns [format %.3f $all_mean]
dict set figures latency_all_max_ns [format %.3f $all_max]

# port registers by interface
set interfaces {
    s_axis_in  in  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}
    s_axis_out out {s_axis_tready}
    m_axis_out out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tid[*]}
    m_axis_in  in  {m_axis_tready}
    cmd_in     in  {cmd_in_data[*] cmd_in_valid}
    cmd_out    out {cmd_out_data[*] cmd_out_valid}
}
foreach {interface direction ports} $interfaces {
    set pins {}
    if {$direction eq "in"} {
        foreach endpoint [get_fanout -from [get_ports $ports] -endpoints_only] {
            set cell [get_full_name [get_cells -of_objects $endpoint]]
            if {[dict exists $clock_pin_of $cell]} {
                lappend pins [dict get $clock_pin_of $cell]
            }
        }
    } else {
        foreach startpoint [get_fanin -to [get_ports $ports] -startpoints_only] {
            if {[get_property $startpoint is_register_clock]} {
                lappend pins $startpoint
            }
        }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
        error "clock tree: no registers found at $interface"
    }
    lassign [spread [arrivals $pins]] low mean high
    dict set figures ${interface}_registers [llength $pins]
    dict set figures ${interface}_latency_mean_ns [format %.3f $mean]
    dict set figures ${interface}_offset_ns [format %.3f [expr {$mean - $all_mean}]]
    dict set figures ${interface}_skew_ns [format %.3f [expr {$high - $low}]]
}

write_figures $::env(TREE_DIR)/clock_tree.figures $figures
dict for {key value} $figures {
    puts "FIGURE $key $value"
}
