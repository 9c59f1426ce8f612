# Kind and unit of every instance, for the power breakdown

source checks/open.tcl

set clock_port $::env(KINDS_CLOCK_PORT)
set spare $::env(KINDS_SPARE)

# unit from the instance name
proc name_unit {name} {
    if {[string first . $name] < 0} {
        return top
    }
    return [lindex [split $name .] 0]
}

# Library cell properties are read once a cell type.
proc cell_role {cell} {
    global role_of
    set ref [get_property $cell ref_name]
    if {![info exists role_of($ref)]} {
        if {[get_property $cell is_clock_gate]} {
            set role gate
        } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            set role macro
        } elseif {[get_property $cell is_sequential]} {
            set role flop
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set role buffer
        } else {
            set role logic
        }
        set role_of($ref) $role
    }
    return $role_of($ref)
}

proc output_net {cell} {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[llength $outputs] != 1} {
        return ""
    }
    set net [get_nets -quiet -of_objects $outputs]
    if {[llength $net] != 1 || $net eq "NULL"} {
        return ""
    }
    return $net
}

# clock network
# The walk goes forward from the port through buffers, inverters and the
# gates' CLK pins. A gate or a buffer behind a gate carries the unit of the
# nearest gate above it.
set pending [list [list [get_nets -of_objects [get_ports $clock_port]] ""]]
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net gate_unit
    set net_name [get_full_name $net]
    if {[info exists walked($net_name)]} {
        error "power kinds: clock net $net_name reached twice"
    }
    set walked($net_name) 1

    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set pin_name [get_property $pin lib_pin_name]
        if {[string match $spare $name]} {
            error "power kinds: the clock reaches spare cell $name/$pin_name"
        }
        switch [cell_role $cell] {
            gate {
                if {$pin_name ne "CLK"} {
                    error "power kinds: the clock reaches $name/$pin_name, not a gate's CLK"
                }
                set kind($name) [expr {$gate_unit eq "" ? "gate_root" : "gate_nested"}]
                set unit($name) [name_unit $name]
                set next [output_net $cell]
                if {$next eq ""} {
                    error "power kinds: clock gate $name drives no net"
                }
                lappend pending [list $next $unit($name)]
            }
            buffer {
                if {$gate_unit eq ""} {
                    set kind($name) clock_always_on
                    set unit($name) clock_root
                } else {
                    set kind($name) clock_gated
                    set unit($name) $gate_unit
                }
                set next [output_net $cell]
                if {$next eq ""} {
                    error "power kinds: clock buffer $name drives no net"
                }
                lappend pending [list $next $gate_unit]
            }
            flop - macro {
                if {![get_property $pin is_register_clock]} {
                    error "power kinds: the clock reaches $name/$pin_name, not a clock pin"
                }
                if {[cell_role $cell] eq "macro"} {
                    set kind($name) macro
                } else {
                    set kind($name) [expr {$gate_unit eq "" ? "flop_bare" : "flop_gated"}]
                }
                set unit($name) [name_unit $name]
            }
            default {
                error "power kinds: the clock reaches logic $name/$pin_name ([get_property $cell ref_name])"
            }
        }
    }
}

# Every register clock pin and every gate's CLK pin must lie on the network
# walked above, except the spare flops, whose clocks are tied off.
set clock_pins [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]]
foreach cell [get_cells -quiet -filter "is_clock_gate" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend clock_pins $pin
        }
    }
}
set unreached {}
foreach pin $clock_pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![string match $spare $name] && ![info exists kind($name)]} {
        lappend unreached [get_full_name $pin]
    }
}
if {[llength $unreached] > 0} {
    error "power kinds: [llength $unreached] clock pins not reached from $clock_port: [lrange [lsort $unreached] 0 9]"
}

# physical cells
# Tie cells count as physical, since they have no activity.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set master_type([$master getName]) [$master getType]
    }
}
set physical_types {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|CORE_TIEHIGH|CORE_TIELOW|ENDCAP)}
set physical_cells {^sg13g2_(fill|decap|antenna|tie)}

# Logic that lost its hierarchical name in a netlist optimization (remap*,
# and the top level's own _N_ cells) takes the unit named by its output
# net, else the one unit named by its input nets, else top.
proc net_unit {cell} {
    set net [output_net $cell]
    if {$net ne "" && [string first . [get_full_name $net]] >= 0} {
        return [name_unit [get_full_name $net]]
    }
    set units {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 && $net ne "NULL" && [string first . [get_full_name $net]] >= 0} {
            lappend units [name_unit [get_full_name $net]]
        }
    }
    set units [lsort -unique $units]
    if {[llength $units] == 1} {
        return [lindex $units 0]
    }
    return top
}

# buffers named by the step that inserted them
set buffer_kinds {
    {^hold}                                                      hold
    {^(input|output)[0-9]+$}                                     port_buffer
    {^(scan_en|test_mode)_buffer}                                port_buffer
    {rebuffer|^(fanout|split|wire|max_length|max_cap|load_slew)[0-9]+$}  repair
}

# everything off the clock network
set traced {}
set cells [get_cells *]
foreach cell $cells {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {[string match $spare $name]} {
        set kind($name) spare
        set unit($name) spare
        continue
    }
    if {[info exists kind($name)]} {
        continue
    }
    if {[regexp $physical_cells $ref]
        || ([info exists master_type($ref)] && [regexp $physical_types $master_type($ref)])} {
        set kind($name) physical
        set unit($name) [name_unit $name]
        continue
    }
    set role [cell_role $cell]
    if {$role in {gate flop macro}} {
        error "power kinds: $role $name ($ref) off the clock network"
    }
    set buffer_kind ""
    foreach {pattern candidate} $buffer_kinds {
        if {[regexp $pattern $name]} {
            set buffer_kind $candidate
            break
        }
    }
    if {$buffer_kind ne ""} {
        if {$role ne "buffer"} {
            error "power kinds: $name ($ref) is named as a $buffer_kind buffer but is not one"
        }
        set kind($name) $buffer_kind
        lappend traced $cell
    } elseif {[string first . $name] >= 0} {
        set kind($name) combinational
        set unit($name) [name_unit $name]
    } elseif {[regexp {^(remap[0-9]+|_[0-9]+_)$} $name]} {
        set kind($name) combinational
        set unit($name) [net_unit $cell]
    } else {
        error "power kinds: cannot classify $name ($ref)"
    }
}

# Repair, hold and port buffers take the unit of the first cell that is not
# a buffer or inverter, traced back from their input, or port.
proc driver_unit {cell} {
    global unit
    for {set depth 0} {$depth < 1000} {incr depth} {
        set input [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $input] != 1} {
            error "power kinds: [get_full_name $cell] has [llength $input] inputs"
        }
        set net [get_nets -quiet -of_objects $input]
        if {[llength $net] != 1 || $net eq "NULL"} {
            error "power kinds: [get_full_name $input] is not connected"
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            return port
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            error "power kinds: net [get_full_name $net] has [llength $drivers] drivers"
        }
        set cell [get_cells -of_objects $drivers]
        if {[cell_role $cell] ne "buffer"} {
            return $unit([get_full_name $cell])
        }
    }
    error "power kinds: no driver found behind [get_full_name $cell]"
}
foreach cell $traced {
    set unit([get_full_name $cell]) [driver_unit $cell]
}

# counts, then the table
set counts [dict create]
foreach cell $cells {
    dict incr counts $kind([get_full_name $cell])
}
set total 0
foreach kind_name [lsort [dict keys $counts]] {
    puts "FIGURE kinds_$kind_name [dict get $counts $kind_name]"
    incr total [dict get $counts $kind_name]
}
set instances [llength [[ord::get_db_block] getInsts]]
puts "FIGURE kinds_instances $instances"
if {$total != $instances || [llength $cells] != $instances || [array size kind] != $instances} {
    error "power kinds: $total instances classified, [array size kind] named, $instances in the layout"
}

set table [open $::env(KINDS_TABLE) w]
puts $table "instance\tcell\tkind\tunit"
foreach cell $cells {
    set name [get_full_name $cell]
    puts $table [join [list $name [get_property $cell ref_name] $kind($name) $unit($name)] \t]
}
close $table
