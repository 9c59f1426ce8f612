# Share of flops behind a clock gate, and the command pipe's flops on the bare clock

source checks/open.tcl

set excluded $::env(GATING_EXCLUDE)
set excluded_port $::env(GATING_EXCLUDE_PORT)
set excluded_expected $::env(GATING_EXCLUDE_FLOPS)
set spare $::env(GATING_SPARE)
set limit $::env(GATING_TARGET)

# Walk from a clock pin back through buffers and inverters to its source. A
# net is walked once and its answer kept, since thousands of flops share one.
proc clock_source {net} {
    global source_of
    set name [get_full_name $net]
    if {[info exists source_of($name)]} {
        return $source_of($name)
    }
    set result "none"
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
        set result "port [get_full_name [lindex $ports 0]]"
    } else {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] == 1} {
            set cell [get_cells -of_objects $drivers]
            if {[get_property $cell is_clock_gate]} {
                set result "gate"
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set input [get_pins -of_objects $cell -filter "direction==input"]
                set result [clock_source [get_nets -of_objects $input]]
            } else {
                set result "logic [get_property $cell ref_name]"
            }
        }
    }
    set source_of($name) $result
    return $result
}

# Excluded flops are left out of the share, but each must be clocked from
# the port through buffers and inverters alone. Spare flops are counted
# apart, and each must have its clock pin on a tie cell, off the tree.
set gated 0
set ungated 0
set skipped 0
set skipped_on_port 0
set spares 0
set sources [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
    }
    # an open clock pin gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    set source "unconnected"
    if {[llength $net] == 1 && $net ne "NULL"} {
        set source [clock_source $net]
    }
    if {[string match $spare [get_full_name $cell]]} {
        incr spares
        if {![string match "logic sg13g2_tie*" $source]} {
            lappend clocked_spares "[get_full_name $cell] $source"
        }
        continue
    }
    if {[string match $excluded [get_full_name $cell]]} {
        incr skipped
        if {$source eq "port $excluded_port"} {
            incr skipped_on_port
        } else {
            lappend misclocked_flops "[get_full_name $cell] $source"
        }
        continue
    }
    dict incr sources $source
    if {$source eq "gate"} {
        incr gated
    } else {
        incr ungated
        lappend ungated_flops "[get_full_name $cell] $source"
    }
}

# flops counted apart from the clock pins
set sequential 0
foreach cell [get_cells -quiet -filter "is_sequential" *] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
        incr sequential
    }
}

set flops [expr {$gated + $ungated}]
if {$flops == 0} {
    error "clock gating: no flops found"
}
set share [expr {100.0 * $gated / $flops}]
set share_with_spares [expr {100.0 * $gated / ($flops + $spares)}]
set gates [llength [get_cells -quiet -filter "is_clock_gate" *]]
dict for {source count} $sources {
    puts "clock gating: $count flops, source $source"
}
if {[info exists ungated_flops]} {
    set out [open $::env(GATING_DIR)/ungated.txt w]
    puts $out [join [lsort $ungated_flops] \n]
    close $out
}

set figures [dict create \
    gating_flops $flops \
    gating_gated $gated \
    gating_excluded $skipped \
    gating_excluded_on_port $skipped_on_port \
    gating_spare_flops $spares \
    gating_sequential $sequential \
    gating_gates $gates \
    gating_share_pct [format %.2f $share] \
    gating_share_with_spares_pct [format %.2f $share_with_spares]]
write_figures $::env(GATING_DIR)/clock_gating.figures $figures
dict for {key value} $figures {
    puts "FIGURE $key $value"
}

set faults {}
if {[info exists misclocked_flops]} {
    foreach flop [lrange [lsort $misclocked_flops] 0 9] {
        puts "clock gating: excluded flop not clocked from $excluded_port alone: $flop"
    }
    lappend faults "[llength $misclocked_flops] excluded flops not clocked from $excluded_port through buffers and inverters"
}
if {$skipped != $excluded_expected} {
    lappend faults "$skipped flops match $excluded, $excluded_expected expected"
}
if {[info exists clocked_spares]} {
    foreach flop [lrange [lsort $clocked_spares] 0 9] {
        puts "clock gating: spare flop not tied off: $flop"
    }
    lappend faults "[llength $clocked_spares] spare flops with a clock"
}
if {$flops + $skipped + $spares != $sequential} {
    lappend faults "[expr {$sequential - $flops - $skipped - $spares}] of $sequential flops neither counted, excluded nor spare"
}
if {$share < $limit} {
    lappend faults "[format %.2f $share]% of $flops flops behind a gate, below $limit%"
}
if {[llength $faults] > 0} {
    error "clock gating: [join $faults {, }]"
}
