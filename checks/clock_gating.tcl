# Share of flops behind a clock gate, command pipe excluded

source checks/open.tcl

set excluded $::env(GATING_EXCLUDE)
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
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        set result "port"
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

set gated 0
set ungated 0
set skipped 0
set sources [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
    }
    if {[string match $excluded [get_full_name $cell]]} {
        incr skipped
        continue
    }
    set source [clock_source [get_nets -of_objects $pin]]
    dict incr sources $source
    if {$source eq "gate"} {
        incr gated
    } else {
        incr ungated
        lappend ungated_flops "[get_full_name $cell] $source"
    }
}

set flops [expr {$gated + $ungated}]
if {$flops == 0} {
    error "clock gating: no flops found"
}
set share [expr {100.0 * $gated / $flops}]
set gates [llength [get_cells -quiet -filter "is_clock_gate" *]]
puts "clock gating: [dict get $sources] by source"
if {[info exists ungated_flops]} {
    set out [open $::env(GATING_DIR)/ungated.txt w]
    puts $out [join [lsort $ungated_flops] \n]
    close $out
}

set figures [dict create \
    gating_flops $flops \
    gating_gated $gated \
    gating_excluded $skipped \
    gating_gates $gates \
    gating_share_pct [format %.2f $share]]
write_figures $::env(GATING_DIR)/clock_gating.figures $figures
dict for {key value} $figures {
    puts "FIGURE $key $value"
}
if {$share < $limit} {
    error "clock gating: [format %.2f $share]% of $flops flops behind a gate, below $limit%"
}
