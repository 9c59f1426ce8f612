# Spare gates and flops for metal-only ECOs

# group contents
# Two a22oi_1 and one nor2_1 a group, because a22oi_1 was the cell that
# functional changes used most. A nor2_1 can also be made from an a21oi_1
# with one input of its AND pair tied high.
set spare_gates {
    inv_1 2
    nand2_1 2
    nor2_1 1
    a21oi_1 1
    o21ai_1 1
    a22oi_1 2
    xor2_1 1
    xnor2_1 1
    nand3_1 1
    mux2_1 1
    a221oi_1 1
}
set spare_flops 2
set spare_rows 8
set spare_columns 8

# Every input is tied low, and a tie cell takes eight loads at most, the
# kit's fanout limit, so a group needs several sg13g2_tielo. Its one
# sg13g2_tiehi is left without loads for an ECO that needs a high input.
set tie_limit 8

set cells {}
dict for {kind count} $spare_gates {
    for {set n 0} {$n < $count} {incr n} {
        lappend cells [regsub {_1$} $kind ""]_$n sg13g2_$kind
    }
}
for {set n 0} {$n < $spare_flops} {incr n} {
    lappend cells flop_$n sg13g2_sdfrbpq_1
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

# group outline
# Cells go into rows of about 36 um from the group's south-west corner, the
# ties last. Legalization then moves them to free sites nearby.
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set row_width [expr {round(36 * $dbu)}]
set tie_width [[master_of sg13g2_tielo] getWidth]
set layout {}
set x 0
set y 0
set group_width 0
set inputs 0
foreach {name master_name} $cells {
    set master [master_of $master_name]
    if {$x + [$master getWidth] > $row_width} {
        set x 0
        incr y $row_height
    }
    lappend layout $name $master $x $y
    incr x [$master getWidth]
    set group_width [expr {max($group_width, $x)}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
}
set ties [expr {($inputs + $tie_limit - 1) / $tie_limit}]
for {set n 0} {$n < $ties + 1} {incr n} {
    set master [master_of [expr {$n < $ties ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
    if {$x + [$master getWidth] > $row_width} {
        set x 0
        incr y $row_height
    }
    lappend layout [expr {$n < $ties ? "tielo_$n" : "tiehi_0"}] $master $x $y
    incr x [$master getWidth]
    set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {$y + $row_height}]

# grid
# Columns are spread evenly between the two command pipe regions. In each
# column the rows are spread over the free span between the macro rows'
# blockages and halos, which always touch the core's south or north edge.
set core [$block getCoreArea]
set west [[lindex [[$block findRegion command_west] getBoundaries] 0] xMax]
set east [[lindex [[$block findRegion command_east] getBoundaries] 0] xMin]
set pitch_x [expr {($east - $west) / double($spare_columns)}]

proc free_span {left right} {
    set core [$::block getCoreArea]
    set low [$core yMin]
    set high [$core yMax]
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        if {[$box yMin] <= [$core yMin]} {
            set low [expr {max($low, [$box yMax])}]
        } elseif {[$box yMax] >= [$core yMax]} {
            set high [expr {min($high, [$box yMin])}]
        } else {
            error "spare cells: a blockage at [$box xMin] [$box yMin] touches neither core edge"
        }
    }
    return [list $low $high]
}

# one group
# Inputs are tied in the order of the layout, and a new sg13g2_tielo takes
# over whenever the last one has eight loads.
proc add_group {row column origin_x origin_y} {
    set block $::block
    set prefix spare_${row}_${column}
    set instances [dict create]
    foreach {name master x y} $::layout {
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
        $inst setPlacementStatus PLACED
        dict set instances $name $inst
    }

    set tie 0
    set loads $::tie_limit
    foreach {name master x y} $::layout {
        if {[string match tie* $name]} {
            continue
        }
        foreach iterm [[dict get $instances $name] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$loads == $::tie_limit} {
                set net [odb::dbNet_create $block ${prefix}_low_$tie]
                [[dict get $instances tielo_$tie] findITerm L_LO] connect $net
                incr tie
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }
    if {$tie != $::ties} {
        error "spare cells: $prefix used $tie tie cells, $::ties planned"
    }
}

set core_south [$core yMin]
set core_west [$core xMin]
for {set column 0} {$column < $spare_columns} {incr column} {
    set centre_x [expr {$west + ($column + 0.5) * $pitch_x}]
    set left [expr {round($centre_x - $group_width / 2.0)}]
    lassign [free_span $left [expr {$left + $group_width}]] low high
    set pitch_y [expr {($high - $low) / double($spare_rows)}]
    for {set row 0} {$row < $spare_rows} {incr row} {
        set bottom [expr {$low + ($row + 0.5) * $pitch_y - $group_height / 2.0}]
        set origin_x [expr {$core_west + round(($left - $core_west) / double($site)) * $site}]
        set origin_y [expr {$core_south + round(($bottom - $core_south) / double($row_height)) * $row_height}]
        add_group $row $column $origin_x $origin_y
    }
}
global_connect

# legalization of the spares alone
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Repair, the tree builder, buffer removal and later legalization leave
# these cells and their tie nets alone.
set spare_instances [get_cells spare_*]
set_dont_touch $spare_instances
set_dont_touch [get_nets spare_*]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
puts [format "spare cells: %d groups of %d gates, %d flops and %d tie cells, %d cells in all" \
    [expr {$spare_rows * $spare_columns}] [expr {[llength $cells] / 2 - $spare_flops}] $spare_flops [expr {$ties + 1}] \
    [llength $spare_instances]]
