# brx floorplan

set stage_input netlist
source flow/open.tcl
source flow/scan.tcl

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# macros by master and wrapper instance
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc find_macro {wrapper} {
    set found [lsearch -all -inline -glob [lmap inst $::macros {$inst getName}] "$wrapper.*"]
    if {[llength $found] != 1} {
        error "floorplan: expected one macro inside $wrapper, found [llength $found]"
    }
    return [$::block findInst [lindex $found 0]]
}

# outline
# Release 3.0's outline, sized from release 2.0's netlist as the
# specification's floorplan section derives it: cells after the scan swap,
# the spare cells and the six macros at 53% utilization, 370 rows high for
# an aspect of 1.6, and wide enough in whole sites for the area. It is
# frozen with the pin table, so that no later netlist moves the block under
# the chip's floorplan.
set site_width 0.48
set row_height 3.78
set core_width 2230.56
set core_height 1398.60

# A margin of whole sites and rows between die and core leaves room for the
# pins' wires.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# utilization of the outline
# Standard cells are counted as they will be after the scan swap, and the
# spare cells that placement adds are counted from their group, so the
# figure holds for the design that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

source flow/spare_group.tcl
set spare_area 0.0
foreach {name master x y} $layout {
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set spare_area [expr {$spare_area * $spare_rows * $spare_columns}]

puts [format "floorplan: cells %.0f um2 after scan, spare cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $spare_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]

# routing tracks on the cells' grid, and the kit's own above Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro rows
# Both rows stand flush with the core edges with their pins towards the
# central band. South row (mirrored, pins up) from the west: feedback bank,
# capture bank 0, the gap for the south pins and the clock, capture bank 1.
# North row (pins down) from the west: permutation table and the two
# extrinsic banks, so that the north pins sit east of them.
set west $margin_x
set east [expr {$margin_x + $core_width}]
set south $margin_y
set north [expr {$margin_y + $core_height}]
set spacing 40.0
set halo 10.0

set feedback [find_macro u_feedback_bank]
set capture0 [find_macro u_capture_bank0]
set capture1 [find_macro u_capture_bank1]
set permutation [find_macro u_permutation_table]
set extrinsic0 [find_macro u_extrinsic_bank0]
set extrinsic1 [find_macro u_extrinsic_bank1]

set wide [um [[$feedback getMaster] getWidth]]
set narrow [um [[$permutation getMaster] getWidth]]
set macro_height [um [[$feedback getMaster] getHeight]]
set north_row [expr {$north - $macro_height}]

place_macro -macro_name [$feedback getName] -location [list $west $south] -orientation MX -exact
place_macro -macro_name [$capture0 getName] -location [list [expr {$west + $wide + $spacing}] $south] -orientation MX -exact
place_macro -macro_name [$capture1 getName] -location [list [expr {$east - $wide}] $south] -orientation MX -exact
place_macro -macro_name [$permutation getName] -location [list $west $north_row] -orientation R0 -exact
place_macro -macro_name [$extrinsic0 getName] -location [list [expr {$west + $narrow + $spacing}] $north_row] -orientation R0 -exact
place_macro -macro_name [$extrinsic1 getName] -location [list [expr {$west + 2 * ($narrow + $spacing)}] $north_row] -orientation R0 -exact

set pin_gap_west [expr {$west + 2 * $wide + $spacing + $halo}]
set pin_gap_east [expr {$east - $wide - $halo}]
if {$pin_gap_east - $pin_gap_west < 100} {
    error "floorplan: the south pin gap is only [expr {$pin_gap_east - $pin_gap_west}] um wide"
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# halos and channels
# Each macro keeps a hard ring of 10 um. The channels between neighbours get
# soft blockages, so that buffers may still go there but logic does not
# gather at the macro pins' mouths.
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

foreach {left right} [list $feedback $capture0 $permutation $extrinsic0 $extrinsic0 $extrinsic1] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set channel [odb::dbBlockage_create $block \
        [expr {[$left_box xMax] + [dbu $halo]}] [$left_box yMin] \
        [expr {[$right_box xMin] - [dbu $halo]}] [$left_box yMax]]
    $channel setSoft
}

# pins
# The band between the macro rows carries the through-bus, so its pins face
# each other across it. South pins sit in the gap between the capture banks
# with the clock at its centre, north pins east of the north row. The
# positions were chosen by the pin placer for release 1.0 and are frozen in
# the pin table since, so that no later netlist moves a pin under the chip's
# floorplan.
set band_south [expr {$south + $macro_height + $halo}]
set band_north [expr {$north_row - $halo}]

set pin_rows [dict create]
set table [open flow/brx_pins.csv]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
        continue
    }
    lassign [split $line ","] port layer edge x y width height
    dict set pin_rows $port [list $layer $x $y $width $height]
}
close $table

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_rows [$bterm getName]]} {
        error "floorplan: port [$bterm getName] is missing from the pin table"
    }
}
dict for {port row} $pin_rows {
    if {[$block findBTerm $port] eq "NULL"} {
        error "floorplan: the pin table names $port, which the netlist lacks"
    }
    lassign $row layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# command pipe regions
# The first stage sits at the west edge and the second at the east edge, so
# the whole period is spent on the crossing and each port sees one short
# wire to its flop.
set region_width 40.0
foreach {side stage left} [list west west_ $west east east_ [expr {$east - $region_width}]] {
    set region [odb::dbRegion_create $block command_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $band_south] [dbu [expr {$left + $region_width}]] [dbu $band_north]
    set group [odb::dbGroup_create $region command_$side]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_command_pipe.$stage*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 73} {
        error "floorplan: $members command pipe flops of the $side stage, expected 73"
    }
}

# scan flops
swap_scan_flops

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
