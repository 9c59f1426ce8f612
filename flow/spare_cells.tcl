# Spare gates and flops for metal-only ECOs

source flow/spare_group.tcl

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
