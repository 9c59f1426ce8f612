# brx clock tree

set stage_input $::env(BUILD)/3_place.odb
source flow/open_corners.tcl
read_sdc $::env(SDC_FUNC)

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Arrival of the clock's rising edge at a pin, midway between early and late.
proc clock_arrival {pin corner} {
    set text [with_output_to_variable report {report_arrival -scene $corner -digits 6 $pin}]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "cts: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Driver instance of a net, or "" for a port.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# SRAM clock pin behind a macro gate and the buffer that the gate may drive
proc sram_clock_pin {gate} {
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return [get_pins [$inst getName]/A_CLK]
            }
            set net [[$inst findITerm X] getNet]
        }
    }
}

# clock gates by what they drive
# A macro gate drives one SRAM clock pin and nothing else.
set macro_gates {}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    lappend gates $inst
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_gates $inst
        }
    }
}
puts "cts: [llength $gates] clock gates, [llength $macro_gates] of them in front of SRAMs"

# tree
# The root is the clk_core pin at the centre of the south edge. Leaves hold
# eight sinks at most, the kit's fanout limit. Buffers only, so that every
# net of the tree has the clock's polarity and a gate can hang on any of them.
# The skew bound keeps port registers near the mean arrival.
set max_skew 0.15
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -max_skew $max_skew \
    -no_inverters \
    -apply_ndr none

# root buffer at the clock pin
# The builder puts the root at the middle of its first branches, 490 um from
# the pin in release 2.0's placement, and the chip's clock driver then saw
# that wire. The Liberty view follows such a wire poorly for a driven clock
# (hold 10 to 16 ps off in the views check), so the root moves to the pin and
# the port drives one buffer input. Legalization comes with the repair below.
set clock_port [$block findBTerm clk_core]
set roots [lmap iterm [[$clock_port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
}]
if {[llength $roots] != 1} {
    error "cts: clk_core drives [llength $roots] cells, expected the root buffer alone"
}
set root [lindex $roots 0]
set pin_box [$clock_port getBBox]
set core_box [$block getCoreArea]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}] [$core_box yMin]
$root setOrient R0
puts "cts: root [$root getName] moved to the clk_core pin"

# Gated nets that the builder left unbuffered (ten sinks or fewer) get one
# buffer, so that every register and macro hangs below a built tree.
set lone 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name [$gate getName]_leaf -net_name [$net getName]_leaf
        incr lone
    }
}
puts "cts: $lone small gated nets buffered"

estimate_parasitics -placement
read_constraints
set mean [mean_clock_arrival clk_core slow]
puts [format "cts: mean register clock arrival %.3f ns at the slow corner" $mean]

# SRAM clocks early
# The SRAM clock pins run 0.4 to 0.5 ns ahead of the mean register arrival
# at the slow corner. The lead adds to the read window and to the hold
# margin at the macros' inputs, and we stay in the upper part of the plan's
# 0.3 to 0.5 ns because the lead shrinks to less than half at the fast
# corner, where hold into the SRAMs binds. A gate moves in coarse steps:
# one level up its branch (0.1 to 0.4 ns, more near the root) or a buffer in
# front, sized from sg13g2_buf_1 to sg13g2_buf_8 for the lead nearest
# 0.45 ns (about 0.07 to 0.12 ns). A gate outside the window steps towards
# it. Inside the window a gate steps only if the step brings its lead nearer
# 0.45 ns, the window's middle, and stays once no step does. The prediction
# for a move up is the arrival difference between the gate's clock pin and
# its driver's input. Routing moved single leads by up to 0.06 ns from
# these placement estimates in release 3.1's trials, so the ECO stage holds
# the routed leads to the window. Buffers left without loads go.
proc move_up {gate} {
    set input [$gate findITerm CLK]
    set old [$input getNet]
    set driver [net_driver $old]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [net_driver $old]
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}

# The step up that a gate would take, or "" at the root.
proc step_up {gate} {
    set driver [net_driver [[$gate findITerm CLK] getNet]]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        return ""
    }
    return [expr {[clock_arrival [get_pins [$gate getName]/CLK] slow] - [clock_arrival [get_pins [$driver getName]/A] slow]}]
}

set lead_min 0.4
set lead_max 0.5
set lead_aim 0.45
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
for {set pass 1} {$pass <= 12} {incr pass} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk_core slow]
    set moves 0
    foreach gate $macro_gates {
        set lead [expr {$mean - [clock_arrival [sram_clock_pin $gate] slow]}]
        set miss [expr {abs($lead - $lead_aim)}]
        set up [step_up $gate]
        puts [format "cts: pass %d, %s lead %.3f ns, step up %s" $pass [$gate getName] $lead \
            [expr {$up eq "" ? "none" : [format "%.3f ns" $up]}]]
        set inside [expr {$lead >= $lead_min && $lead <= $lead_max}]
        if {$lead < $lead_aim && $up ne "" && (!$inside || abs($lead + $up - $lead_aim) < $miss)} {
            move_up $gate
            incr moves
        } elseif {$lead > $lead_aim} {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$gate getName]/CLK] \
                -buffer_name [$gate getName]_delay -net_name [$gate getName]_delay
            set delay [net_driver [[$gate findITerm CLK] getNet]]
            set best_cell ""
            set best_miss [expr {$inside ? $miss : 1e9}]
            foreach cell $delay_cells {
                replace_cell [$delay getName] $cell
                estimate_parasitics -placement
                set trial_miss [expr {abs([mean_clock_arrival clk_core slow] - [clock_arrival [sram_clock_pin $gate] slow] - $lead_aim)}]
                if {$trial_miss < $best_miss} {
                    set best_cell $cell
                    set best_miss $trial_miss
                }
            }
            if {$best_cell eq ""} {
                move_up $gate
            } else {
                replace_cell [$delay getName] $best_cell
                incr moves
            }
        }
    }
    if {!$moves} {
        break
    }
}

# fanout limit
# A macro gate moved up its branch is one more load on a buffer there. A tree
# net that then drives more than eight pins, the kit's limit, hands that many
# of its other loads to a new buffer, so the SRAM leads stay as they are.
# The gates and every buffer between them and the root stay on their nets,
# or the new buffer would add its delay to an SRAM's clock.
set macro_branch {}
foreach gate $macro_gates {
    dict set macro_branch [$gate getName] 1
    set driver [net_driver [[$gate findITerm CLK] getNet]]
    while {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
        dict set macro_branch [$driver getName] 1
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
}
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    set movable {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        if {![dict exists $macro_branch [[$iterm getInst] getName]]} {
            lappend movable "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set excess [expr {[llength $loads] - 8}]
    if {$excess <= 0} {
        continue
    }
    set moved [lrange $movable 0 $excess]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $moved] \
        -buffer_name [$inst getName]_split -net_name [$net getName]_split
    incr split
}
puts "cts: $split tree nets split to keep eight loads or fewer"

estimate_parasitics -placement
set mean [mean_clock_arrival clk_core slow]
foreach gate $macro_gates {
    set pin [sram_clock_pin $gate]
    set ahead_slow [expr {$mean - [clock_arrival $pin slow]}]
    set ahead_fast [expr {[mean_clock_arrival clk_core fast] - [clock_arrival $pin fast]}]
    puts [format "cts: %s clocked %.3f ns (slow) and %.3f ns (fast) ahead of the registers" [$gate getName] $ahead_slow $ahead_fast]
    if {$ahead_slow < $lead_min || $ahead_slow > $lead_max} {
        error "cts: the SRAM behind [$gate getName] is outside its clock window"
    }
}

# SRAM read registers late
# A macro's clock-to-output takes 7.5 ns of the 8 ns period at the slow
# corner, so its read lands in its wrapper's read_data registers with well
# under 0.1 ns to spare, while their onward paths keep 2.2 ns or more. A
# buffer in front of those registers' clock pins on each leaf net clocks
# them about 0.17 ns later and hands that time to the read. The stitching
# keeps these registers off the chains' ends, which are port registers in
# functional mode and must stay near the mean arrival.
proc at_scan_port {inst} {
    foreach term {SCD Q} {
        set net [[$inst findITerm $term] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            foreach other [[$iterm getInst] getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[llength [$other_net getBTerms]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set read_buffers 0
foreach gate $macro_gates {
    set wrapper [lindex [split [$gate getName] .] 0]
    set clock_pins [get_pins -quiet $wrapper.read_data*/CLK]
    if {![llength $clock_pins]} {
        error "cts: no read registers in $wrapper"
    }
    foreach pin $clock_pins {
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[at_scan_port [$block findInst $register]]} {
            error "cts: the read register $register is at a scan port"
        }
    }
    foreach net_name [lsort -unique [lmap pin $clock_pins {get_full_name [get_nets -of_objects $pin]}]] {
        set loads [lmap pin $clock_pins {
            if {[get_full_name [get_nets -of_objects $pin]] ne $net_name} continue
            set pin
        }]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
            -buffer_name ${wrapper}_read_clock -net_name ${wrapper}_read_clock
        incr read_buffers
    }
}
puts "cts: $read_buffers buffers clock the SRAM read registers late"

# command pipe against the mean
foreach stage {west east} {
    set arrivals [lmap pin [get_pins u_command_pipe.${stage}_*/CLK] {clock_arrival $pin slow}]
    puts [format "cts: command pipe %s stage %.3f to %.3f ns against a mean of %.3f ns" $stage \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# repair
# Setup at the slow corner and hold at both. Routing took release 3.0's
# fast-corner hold from this stage's 0.1 ns to 0.048 ns, so 0.05 ns is kept
# in hand and the ECO stage repairs the rest on the extracted layout. Logic
# keeps its form and pin order, with 2 ns of setup in hand, so that the
# signed-off netlist stays provable against the RTL.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# spare flops
# The tree must have left their clock pins on their tie cells.
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            error "cts: the clock pin of [$inst getName] is no longer tied low"
        }
    }
}

estimate_parasitics -placement
write_timing_reports 4_cts
report_clock_skew > $::env(BUILD)/4_cts.skew.rpt
write_figures 4_cts [dict create clock propagated mean_clock_ns [format %.3f [mean_clock_arrival clk_core slow]]]
write_stage 4_cts
