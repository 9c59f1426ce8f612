# Contents and outline of one spare-cell group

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
