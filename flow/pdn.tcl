# brx power grid

set stage_input $::env(BUILD)/1_floorplan.odb
source flow/open.tcl

# supply pins
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 stripes are the block's supply pins, which the chip joins from
# TopMetal2 above. Metal5 carries signals too, so its stripes stay narrow.
# VDD and VSS alternate 30 um apart. The offset centres the 74 stripes that
# fit the core, so the outer ones stand 20.28 um from its west and east
# edges.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.28
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring their supplies up as Metal4 bars across their whole height.
# Metal5 stripes cross them every 20 um and meet the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(BUILD)/2_pdn_failed_vias.rpt

# checks
# Every supply pin must be on its net and every grid shape must connect.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(BUILD)/2_pdn_$net.rpt
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr loose
        }
    }
}
if {$loose} {
    error "pdn: $loose supply pins are unconnected"
}

write_db $::env(BUILD)/2_pdn.odb
write_def $::env(BUILD)/2_pdn.def
