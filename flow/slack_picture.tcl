# Setup slack of a routed layout at the slow corner, by unit and kind of path

foreach lib $::env(PICTURE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PICTURE_NETLIST)
link_design $::env(TOP)
read_spef $::env(PICTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set out $::env(PICTURE_DIR)
file mkdir $out
set period [get_property [get_clocks clk_core] period]
puts "slack picture: clk_core period $period ns, [llength [get_cells *]] instances"

# names and kinds
# A unit is the first part of an instance name. A path counts as a port path
# when it starts or ends at a port, as an SRAM read when it starts at a
# macro, as an SRAM input when it ends at one, and as a clock-gate enable when
# it ends at a gate's enable.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [get_full_name [$pin instance]]
    regsub {^\\} $name {} name
    return [lindex [split $name ./] 0]
}

proc is_macro_pin {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    string match RM_IHPSG13_* [get_property [$pin instance] ref_name]
}

proc is_gate_enable {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    expr {[string match sg13g2_*lgcp* [get_property [$pin instance] ref_name]]
          && [get_property $pin lib_pin_name] eq "GATE"}
}

proc path_kind {start end} {
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return port
    }
    if {[is_macro_pin $start]} {
        return sram_read
    }
    if {[is_macro_pin $end]} {
        return sram_input
    }
    if {[is_gate_enable $end]} {
        return gate_enable
    }
    return register
}

# every endpoint with negative or small setup slack
# Endpoints within PICTURE_NEAR_NS of failing are counted beside the failing
# ones, since a small change of placement can tip them.
set near $::env(PICTURE_NEAR_NS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near -sort_by_slack]
set table [open $out/endpoints.tsv w]
puts $table "slack_ns\tkind\tstart_unit\tend_unit\tstartpoint\tendpoint"
array set failing {}
array set close {}
array set total {}
array set worst {}
set units {}
set kinds {register sram_read sram_input gate_enable port}
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set kind [path_kind $start $end]
    set unit [unit_of $end]
    if {$unit eq "port"} {
        set unit [unit_of $start]
    }
    puts $table [format "%.3f\t%s\t%s\t%s\t%s\t%s" $slack $kind [unit_of $start] $unit [get_full_name $start] [get_full_name $end]]
    if {$unit ni $units} {
        lappend units $unit
    }
    foreach key [list "$unit,$kind" "$unit,all" "all,$kind" "all,all"] {
        if {![info exists close($key)]} {
            set failing($key) 0
            set close($key) 0
            set total($key) 0.0
            set worst($key) $slack
        }
        if {$slack < 0} {
            incr failing($key)
            set total($key) [expr {$total($key) + $slack}]
        } else {
            incr close($key)
        }
        if {$slack < $worst($key)} {
            set worst($key) $slack
        }
    }
}
close $table

# endpoints by unit and kind
set report [open $out/summary.rpt w]
proc both {text} {
    upvar report report
    puts $text
    puts $report $text
}
both "setup endpoints at $period ns, slow corner: failing / within $near ns / worst slack in ns, and TNS"
set header [format "%-22s" unit]
foreach kind [concat $kinds all] {
    append header [format " %20s" $kind]
}
both "$header [format %8s TNS]"
foreach unit [concat [lsort $units] all] {
    set line [format "%-22s" $unit]
    foreach kind [concat $kinds all] {
        if {[info exists close($unit,$kind)]} {
            append line [format " %3d / %5d / %6.3f" $failing($unit,$kind) $close($unit,$kind) $worst($unit,$kind)]
        } else {
            append line [format " %20s" -]
        }
    }
    if {[info exists total($unit,all)]} {
        append line [format " %8.3f" $total($unit,all)]
    }
    both $line
}
if {[info exists close(all,all)]} {
    both "FIGURE negative_endpoints $failing(all,all)"
    both "FIGURE near_endpoints $close(all,all)"
    both "FIGURE wns_ns [format %.3f $worst(all,all)]"
    both "FIGURE tns_ns [format %.3f $total(all,all)]"
} else {
    both "FIGURE negative_endpoints 0"
    both "FIGURE near_endpoints 0"
}

# worst path ending in each unit, registers and macros alike
# Reset pins are left out here, since their recovery paths all start at the
# reset synchronizer.
set paths $out/unit_paths.rpt
file delete $paths
both ""
both "worst path into each unit"
foreach unit [lsort -unique [lmap cell [get_cells -quiet u_*] { lindex [split [regsub {^\\} [get_full_name $cell] {}] ./] 0 }]] {
    set pins [get_pins -quiet -of_objects [get_cells -quiet "$unit.*"] -filter "direction == input && lib_pin_name != RESET_B"]
    if {![llength $pins]} {
        continue
    }
    set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    both [format "%-22s %7.3f  %-11s %s -> %s" $unit [get_property $path_end slack] [path_kind $start $end] \
        [get_full_name $start] [get_full_name $end]]
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $paths
}

# the two loops of the specification's timing risks
# The state-metric update is one cycle from each recursion's metrics back to
# themselves. The a priori path is timed edge by edge, from the trellis index
# through the permutation table and the extrinsic bank to the branch metric.
both ""
both "loops: worst path delay (data arrival less launch clock) and slack"
proc stage {label from to} {
    upvar report report
    set path_end [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        both [format "  %-44s no path" $label]
        return
    }
    set points [get_property $path_end points]
    set arrival [get_property [lindex $points end] arrival]
    set launch [get_property [lindex $points 0] arrival]
    both [format "  %-44s delay %6.3f  slack %6.3f  %s -> %s" $label [expr {$arrival - $launch}] \
        [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
foreach recursion {forward backward training} {
    set metrics [get_cells -quiet "u_siso_decoder.u_$recursion.metrics*"]
    stage "state metric ($recursion)" $metrics $metrics
}
set index [get_cells -quiet u_turbo_control.apriori_step*]
set table_macro [get_cells -quiet u_permutation_table.u_macro]
set table_data [get_cells -quiet u_permutation_table.read_data*]
set banks [get_cells -quiet u_extrinsic_bank*.u_macro]
set bank_data [get_cells -quiet u_extrinsic_bank*.read_data*]
set branch [get_cells -quiet u_siso_decoder.input_sum*]
stage "a priori 1: trellis index to table" $index $table_macro
stage "a priori 2: table read" $table_macro $table_data
stage "a priori 3: table word to extrinsic bank" $table_data $banks
stage "a priori 4: extrinsic read" $banks $bank_data
stage "a priori 5: extrinsic word to branch metric" $bank_data $branch
stage "branch metric, any start" [all_registers] $branch

# SRAM reads
# The macros' clock-to-output takes most of the period at the slow corner,
# so each read lands in a register of its wrapper; the paths from those
# registers show how much later they could be clocked.
both ""
both "SRAM reads: into the read registers, and onward from them"
foreach macro [get_cells -quiet *.u_macro] {
    set wrapper [lindex [split [get_full_name $macro] .] 0]
    set registers [get_cells -quiet $wrapper.read_data*]
    stage "$wrapper read" $macro $registers
    stage "$wrapper onward" $registers [all_registers]
}
close $report
