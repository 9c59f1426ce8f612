# Libraries, layout and constraints for the own checks

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FUNC)

# Extracted parasitics where the layout has them, else estimates from the
# placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

proc write_figures {path figures} {
    set out [open $path w]
    dict for {key value} $figures {
        puts $out "$key $value"
    }
    close $out
}
