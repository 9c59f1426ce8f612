# Reset assertion paths through the register clears

set ::clock_tree_built 1
source checks/open.tcl
set_propagated_clock [all_clocks]

# The timer leaves paths through clear and preset arcs out unless told, so
# a clear that moves an SRAM pin would go untimed.
set sta_preset_clear_arcs_enabled 1

proc worst_path {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set worst_end ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_end [get_full_name [get_property $path endpoint]]
        }
    }
    return [list [llength $paths] $worst $worst_end]
}

set figures [dict create corner $::env(CHECK_CORNER) parasitics "\"$parasitics\""]
set failed 0

# raw reset
# rst_core_n may reach nothing but the synchronizer's first flop, and the
# test-mode input of its bypass mux, whose arc case analysis cuts.
set raw [find_timing_paths -from [get_ports rst_core_n] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
set raw_ends [lsort -unique [lmap path $raw {get_full_name [get_property $path endpoint]}]]
set raw_other {}
foreach end $raw_ends {
    if {![string match u_reset_sync.stage1*/D $end] && $end ne "u_reset_sync.u_bypass/A1"} {
        lappend raw_other $end
        puts "reset paths: rst_core_n reaches $end without a clock edge"
    }
}
dict set figures raw_reset_endpoints [llength $raw_ends]
dict set figures raw_reset_other_endpoints [llength $raw_other]
incr failed [llength $raw_other]
if {[lsearch -glob $raw_ends u_reset_sync.stage1*/D] < 0} {
    puts "reset paths: rst_core_n does not reach the synchronizer"
    incr failed
}

# endpoints
# The internal reset gates the port flags, each SRAM's enable and its clock
# gate's enable, so those must not move while it is low. The other SRAM
# pins move when the clears arrive, and must hold through their hold window
# and settle before the next edge. The unit and row clock gates are only
# reported: they clock registers that the same reset clears, or whose
# contents reset discards.
set source [get_pins u_reset_sync.stage2*/CLK]
if {[llength $source] != 1} {
    error "reset paths: expected one clock pin of the synchronizer's last stage"
}
set held_pins [get_ports {s_axis_tready m_axis_tvalid m_axis_tuser m_axis_tlast cmd_out_valid}]
set macro_pins {}
foreach cell [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[string match */A_MEN $name]} {
            lappend held_pins $pin
        } elseif {![string match */A_CLK $name]} {
            lappend macro_pins $pin
        }
    }
}
set macro_gates [get_pins -hierarchical *u_macro_gate*/GATE]
set held_pins [concat $held_pins $macro_gates]
set other_gates {}
foreach pin [get_pins -hierarchical */GATE] {
    if {![string match *u_macro_gate* [get_full_name $pin]]} {
        lappend other_gates $pin
    }
}
if {[llength $held_pins] != 5 + 6 + 6} {
    error "reset paths: expected five port flags and six SRAM enables and gates, found [llength $held_pins]"
}

# SRAM pins and other gates
foreach {group pins judged} [list macro $macro_pins 1 other_gate $other_gates 0] {
    if {[llength $pins] == 0} {
        error "reset paths: no $group endpoints found"
    }
    foreach delay {max min} kind {setup hold} {
        lassign [worst_path $source $pins $delay] count worst worst_end
        dict set figures ${group}_${kind}_paths $count
        if {$worst eq ""} {
            puts "reset paths: no $kind path from the synchronizer to the $group endpoints"
            incr failed $judged
            continue
        }
        dict set figures ${group}_${kind}_slack_ns [format %.3f $worst]
        puts [format "reset paths: %s %s worst %.3f ns at %s over %d endpoints" \
            $group $kind $worst $worst_end $count]
        if {$judged && $worst < 0} {
            incr failed
        }
    }
}

# held pins
# Their fall is the ordinary path from the synchronizer, which the
# functional timing covers. With the internal reset held low by case
# analysis, no path may reach them.
lassign [worst_path $source $held_pins max] count worst worst_end
dict set figures held_paths_free $count
if {$count != [llength $held_pins]} {
    puts "reset paths: only $count of [llength $held_pins] held pins are reached from the synchronizer"
    incr failed
}
set_case_analysis 0 [get_pins u_reset_sync.u_bypass/X]
set moving [find_timing_paths -to $held_pins -path_delay min_max -group_path_count 1000 \
    -endpoint_path_count 1 -unconstrained]
dict set figures held_paths_in_reset [llength $moving]
foreach path $moving {
    puts "reset paths: [get_full_name [get_property $path endpoint]] can move while the internal reset is low"
    incr failed
}

dict for {key value} $figures {
    puts "FIGURE $key $value"
}
write_figures $::env(RESET_PATHS_FIGURES) $figures
if {$failed > 0} {
    error "reset paths: $failed failures"
}
puts "reset paths: pass"
