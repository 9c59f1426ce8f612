# Full scan for brx: scan twins and chain stitching

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains 8

proc scan_twin {master} {
    if {[dict exists $::scan_twins $master]} {
        return [dict get $::scan_twins $master]
    }
    return ""
}

# swap after the floorplan and before the power grid, which it crashes on
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        set region [$inst getRegion]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        dict for {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr swapped
    }

    # Gates that synthesis inferred come with their test enable tied low.
    # Shift must pass every gate, so all of them take scan_en.
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set test_enable [$inst findITerm SCE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr gates
        }
    }
    remove_unloaded_ties
    puts "scan: $swapped flops swapped to their scan twins, $gates inferred clock gates now enabled by scan_en"
}

# Tie cells whose every load went to scan_en serve nothing.
proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    remove_dead_logic [$iterm getNet]
                }
            }
        }
    }
}

# A net that nothing reads goes, with its driver and whatever fed only that.
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input [lsort -unique $inputs] {
        remove_dead_logic $input
    }
}

# Stitch after the first global placement. The flops are cut into eight
# columns of equal count from west to east, and each column runs from south
# to north in bands of a few rows, snaking east and west, so that chain i
# comes in at scan_in[i] on the south edge and leaves at scan_out[i] on the
# north edge.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set location [$inst getLocation]
            lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
        }
    }
    set count [llength $flops]
    set flops [lsort -integer -index 1 $flops]
    set band [expr {round(4 * 3.78 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set first [expr {$chain * $count / $::scan_chains}]
        set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
        set ordered {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $inst $row $along]
        }
        set ordered [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {lindex $flop 0}]

        # A chain's first and last flops are port registers in functional
        # mode, so neither may be an SRAM read register, which the tree stage
        # clocks late. Nor may a chain end on a synchronizer's first stage,
        # which would then be observed directly at a port. The nearest flop
        # that may stand there is moved to the end.
        set index 0
        while {![chain_end_allowed [lindex $ordered $index] first]} {
            incr index
        }
        set ordered [linsert [lreplace $ordered $index $index] 0 [lindex $ordered $index]]
        set index [expr {[llength $ordered] - 1}]
        while {![chain_end_allowed [lindex $ordered $index] last]} {
            incr index -1
        }
        set ordered [linsert [lreplace $ordered $index $index] end [lindex $ordered $index]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $ordered {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [flop_output $inst]
        }
        # The port moves onto the last flop's output net.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        $scan_out connect $previous
        remove_dead_logic $tie_net
        lappend lengths [llength $ordered]
    }
    puts "scan: $count flops in $::scan_chains chains of [join $lengths {, }]"
    return $lengths
}

proc chain_end_allowed {inst end} {
    set name [$inst getName]
    if {[string match *.read_data* $name]} {
        return 0
    }
    return [expr {$end eq "first" || ![string match *reset_sync.stage1* $name]}]
}

proc flop_output {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $output connect $net
    }
    return $net
}
