# Interface groups of the views check and their worst slacks

# direction, ports and outside delay (ns), as in the functional constraints
set interface_groups {
    sample_data   {in  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser} 4.5}
    sample_ready  {out {s_axis_tready} 4.5}
    decoded_data  {out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tid[*]} 4.0}
    decoded_ready {in  {m_axis_tready} 4.0}
    through_in    {in  {cmd_in_data[*] cmd_in_valid} 5.0}
    through_out   {out {cmd_out_data[*] cmd_out_valid} 5.0}
    scan_in       {in  {scan_in[*]} 4.5}
    scan_out      {out {scan_out[*]} 4.0}
}

# The worst slack of the paths from or to the ports
proc worst_slack_of {direction ports delay_type} {
    set way [expr {$direction eq "in" ? "-from" : "-to"}]
    set command [list report_checks $way [get_ports $ports] -path_delay $delay_type -group_path_count 1 -digits 4]
    with_output_to_variable report $command
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report]
    if {![llength $slacks]} {
        error "views check: no $delay_type path $way $ports"
    }
    return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

# one line a group: worst setup and hold slack in ns
proc report_interface_groups {} {
    foreach {name group} $::interface_groups {
        lassign $group direction ports
        puts "GROUP $name setup [worst_slack_of $direction $ports max] hold [worst_slack_of $direction $ports min]"
    }
}

# The reset input has no hold check in functional mode.
proc report_reset_group {} {
    set setup [worst_slack_of in rst_core_n max]
    set hold none
    if {[llength [find_timing_paths -from [get_ports rst_core_n] -path_delay min]]} {
        set hold [worst_slack_of in rst_core_n min]
    }
    puts "GROUP reset setup $setup hold $hold"
}
